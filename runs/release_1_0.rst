Release 1.0
===========

Release 1.0 adds three things to the layout signed off at commit 159d21b:
every array read of the RTL in range (commit 330853b), 58 spare groups
inserted after global placement (commit 4649924, tie nets renamed in
48aa98e), and the outline held as a goal of the limits (at most
18,697.2 um2). Each step had its own run on the working build before the
release runs below.

Runs
----

1. Rebuild. A clean clone of commit 0375ddd with ``build/`` empty ran
   ``make signoff THREADS=8``. Synthesis, floorplan, placement, the tree,
   routing, the ECO stage (nothing to repair) and the views were rebuilt,
   and the own checks passed on the final database in about 11 minutes. Its
   final DEF is bit for bit the one of the working build (md5
   2ceec137...). The sign-off command then refused ``--release --record``
   in one run, because a release compares with the record::

       SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

2. Record. ``signoff run signoff/gdc.toml -j 8 --record`` in the same clone
   renewed ``runs/signoff.csv`` (commit ef3ca11)::

       SIGNOFF PASS gdc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   The clone has no locked limits beside it, so the lock check was not
   applicable there. It ran in the release run.

3. Release. ``signoff run signoff/gdc.toml -j 8 --release`` on the same
   layout in the working tree at commit ef3ca11, where the lock is compared::

       PASS  lock         2 of 2 items passed, 0 s
       PASS  goals        2 of 2 items passed, 0 s
       PASS  record       19 of 19 items passed, 0 s
       SIGNOFF PASS gdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   It took 25 minutes at eight jobs, and its figures equal those of the
   record run.

Lines worth keeping
-------------------

From the record run::

    PASS  rtl          7 of 7 items passed, 1166 s
            note: not a full proof: 403 of 33388 compare points rest on 20000 random cycles (g_lane[0].u_lane.chroma_bottom[10], ...)
    PASS  drc          3 of 3 items passed, 1080 s
            note: the deck ran on 40 of the die's 198 windows; --seed draws others
            note: 32765 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1207 s
            note: survivor 96 (control): rtl/leaf_queue.sv:159: u_curve_check.u_queue.stall stuck at 0 in '!stall', ...
            note: survivor 107 (control): rtl/cache_window.sv:40: 'req_tag[i] == r_tag' stuck at 0, ...
    PASS  goals        2 of 2 items passed, 0 s
    PASS  ir           2 of 2 items passed, 1390 s

The 403 compare points that the sign-off's RTL comparison leaves to random
cycles are proved by the project's own equivalence job, which proves every
compare point of the placed netlist against the RTL in its strict setting
(``runs/equivalence.rst``).

Before and after
----------------

==================================  ========================  ========================
figure                              159d21b                   release 1.0
==================================  ========================  ========================
setup, func, SS                     +36.2 ps                  +25.1 ps (a CORDIC step
                                                              of ``u_proj_eval``)
hold, worst corner                  +9.0 ps (FF)              +8.8 ps (TT), +9.3 ps (FF)
setup, shift, SS                    +726 ps                   +689 ps
output setup, func, SS              +129 ps                   +123 ps
port skew, clk, SS                  12.5 ps                   20.5 ps (at most 47 ps)
clock skew, slew                    33.1 ps, 28.4 ps          41.4 ps, 28.5 ps
clock pins                          (not recorded)            10,705 (58 spare flops)
placed cells                        49,136                    50,176
logic cells (sign-off's count)      43,803                    43,851
spare and tie cells                 none                      464 and 58
synthesized cells                   (not recorded)            44,002
placed utilization                  62.0%                     62.5%
wire length                         404,736 um                424,726 um
global-route overflow               25 tracks                 198 tracks
die area (goal)                     18,697.1 um2              18,697.1 um2, goal passed
power, workload at TT               56.9 mW                   57.0 mW
static drop, VDD and VSS            1.77%, 1.67%              1.83%, 1.65%
coverage, lines and branches        99.2%, 98.5%              99.2%, 98.5%
mutants                             30 of 30, 18 of 20        30 of 30, 18 of 20
router violations, DRC              0, 0                      0, 0
==================================  ========================  ========================

Wire length and overflow
------------------------

Wire length rose by 4.9% and the global-route overflow from 25 to 198
tracks. To see how much of that the spare cells cost, the same RTL was run
to global route with the spare stage left out (``nospare`` in
``runs/runs.csv``). Global routing then measured 530,059 um of wire and 126
tracks of overflow, against 534,459 um and 198 with the spares, so the
spares cost about 0.8% of wire length and the rest comes with the new
synthesis of the RTL. Every overflowing edge of the grid still has free
tracks, at most 2 are missing on any edge, and detailed routing ended with
no violation.

Not run or not judged
---------------------

The DRC deck ran on 40 of the 198 windows, as in every run, and the 32,765
markers of 14 rules that stock blocks also break were not judged. The scan
mode beyond its timing is covered by the own scan shift simulation, not by
the sign-off. The spare cells have no functional test, because they serve
no function. Their count, make-up, ties, clocks and spread are held by the
floorplan check, which failed as it should on a copy of the placed DEF with
the west column's groups taken out::

    FAIL  every window of the 8 x 5 grid with cell area holds a spare group (empty: 0,0 0,1 0,2 0,3 0,4)

Each of the other spare targets was also seen to fail by hand on a broken
copy of the placed DEF: an inverter of another drive, every odd group taken
out (0.49% of the logic cells), and the second group of every control window
taken out (18 groups in 18 control windows against 22 in 22). A spare NAND2
with its B input cut from the tie net first passed, because the check only
looked at connected pins. It now lists the inputs of every kind and fails on
an open one (``spare_g01_nand2/B is open``), and the release layout still
meets every target.
