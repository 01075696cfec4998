The 1.2 GHz grade
=================

These runs took the release 1.1 function to 833 ps in the outline, pins and
memories of release 1.0, as release 2.0 (``gdc_1200``). The plan and its
derivations are in *Mousehole-GDC specification*, 1.2 GHz grade (release
2.0). Slack is at SS in ps, from the flow's own timer and parasitics unless
a line says sign-off. All runs used four threads for layout.

1.0 at 833 ps
-------------

``make g1200-classes-1-0`` (``scripts/timing_classes.tcl``) read the routed 1.0 database (DEF md5
2ceec137, rebuilt at the start of this work) with its SPEF and the grade's
constraints. It found 961 failing setup endpoints, worst -90.9 ps, total
-48.3 ns, and ``scripts/timing_classes.py`` sorted them into the classes of
the plan:

================================  ====  ======  ======  =====  ======  ======  =======
class                             < 0   < -30   < -60   worst  median  levels  fan-out
================================  ====  ======  ======  =====  ======  ======  =======
evaluator CORDIC steps            202   175     124     -90.9  -64.5   32      44
tile setup from the leaf queue    48    48      43      -90.1  -70.1   25      29
footprint checks                  78    78      67      -89.1  -66.2   23      13
lane stages                       108   88      62      -89.1  -61.5   23      19
evaluator multipliers             197   155     92      -88.7  -56.8   29      52
tile setup, own registers         99    39      29      -88.2  -22.8   27      45
curvature check sums              34    28      14      -87.6  -50.2   21      22
lane filter from the line cache   26    21      7       -86.3  -49.7   22      34
front end from the crossing       3     2       2       -80.8  -78.5   23      9
lane broadcast from tile setup    25    10      4       -77.1  -27.0   27      45
west inputs into the fill         50    42      16      -73.3  -56.3   13      15
fill, own registers               28    12      3       -66.7  -24.7   16      27
evaluator, other registers        44    6       2       -63.0  -8.9    24      43
curvature check, other registers  7     0       0       -27.4  -26.9   21      22
line cache lookup from the lanes  5     0       0       -15.8  -1.2    16      18
line cache, own registers         6     0       0       -7.2   -1.5    16      23
================================  ====  ======  ======  =====  ======  ======  =======

The same session at 941 ps gives +17.1 ps for the block and
+34.7 ps for the west input path, which misses by 73.3 ps at 833 ps, so the
difference is the period alone. The stall report at 833 ps on the same
database gave the skid replicas +90 ps or more, and the tile-setup broadcast
-77 ps over all its registers.

Synthesis and the pins placed anew (g1200-a to g1200-f)
-------------------------------------------------------

Synthesis of the patched RTL at 833 ps gave -176 ps by its own estimate with
1.0's script, against -158 ps at 941 ps for 1.0's RTL, so the estimate was
only a first sign. Five builds were taken into the layout flow. These runs
used ``flow/pins.tcl`` as 1.0 did, so the pin placer placed the pins for each
netlist.

========  ======  =====  ===========  ==========  ============  =====  ======  ======  ========
run       effort  leak   utilization  SLVT after  SLVT after    tree   global  routed  overflow
                  price               the tree    global route         route
========  ======  =====  ===========  ==========  ============  =====  ======  ======  ========
g1200-a   medium  0.2    54.68%       21.1%       21.6%         +14.5  +12.7   +16.0   15
g1200-b   medium  0.04   54.50%       24.2%                     +12.6
g1200-c   high    0.2    54.31%       19.1%       23.2%         -0.8   +9.1    +16.9   27
g1200-d   high    0.04   54.01%       22.1%       24.5%         +5.5   +13.0   +18.6   13
g1200-f   high    0.1    54.44%       20.6%       22.8%         -13.9  -24.1   -13.5   168
========  ======  =====  ===========  ==========  ============  =====  ======  ======  ========

Run g1200-a passed every check of a whole sign-off but the record (setup
+26.5 ps, hold +8.4 ps at FF), but its netlist filled the core to 54.68%,
outside the floorplan's 54% +- 0.5%, so the project's utilization check
failed. High effort (g1200-c) kept 1.0's leakage price and met it, and its
sign-off also passed all but the record (setup +18.6 ps, hold +9.0 ps). Run
g1200-f was left to run to the end, although it missed by 24 ps at global
route. Its spread against g1200-c is the draw of the synthesis search.

The abstract of g1200-c then differed from 1.0's (``scripts/lef_same.py``):
the pin placer had moved the APB, source and output pins for the new
netlist. These runs therefore judge the synthesis alone.

1.0's pins (g1200-p)
--------------------

``scripts/pin_table.py`` wrote 1.0's 356 signal pins as a table, and
``flow/gdc_1200/floorplan_pins.tcl`` places them from it. The abstract then
equals 1.0's. With the same netlist as g1200-c the layout got worse:

====================  ========  ========
figure                g1200-c   g1200-p
====================  ========  ========
placed                -7.8      -35.8
after the tree        -0.8      -10.4
global route          +9.1      -7.3
overflow              27        1,221
routed                +16.9     -8.8
after the ECO stage   +16.9     -0.2
====================  ========  ========

After routing one class failed, the west inputs, all other classes had
+10 ps or more::

    -10.0  src_beat_valid  u_fill.beat_row[8]$_DFFE_PP_/D   12 levels
      1.7  src_beat_valid  u_fill.beat_word[0]$_DFFE_PP_/D  12 levels

The path report showed the cause. ``src_beat_valid`` enters at (0, 39.1) um
and the fill's beat registers lay at x = 127 to 131 um, beside the line
cache, with the rest of the fill's request and beat control (``owed``,
``beat_ready``, the unit entries). 1.0 had them there too (x = 119 to 134 um).
The path crossed the die through an AND2x4 and two INVx8 before its logic.
With the pins placed anew (g1200-c) the source pins had moved to where the
placer wanted the fill, which hid this.

Region for the fill's west port paths (g1200-r)
-----------------------------------------------

``flow/gdc_1200/floorplan_port_region.tcl`` walks the netlist from
``src_beat_valid`` and ``src_req_ready`` through the fill's logic to the first
registers and clock gates, and holds the 233 cells it finds (66 registers)
in an inclusive region at x = 1.08 to 19 um, y = 28 to 54 um. The whole fill
moved west (its cells' median from x = 118 to 35 um), and the evaluator
east:

====================  ========  ========
figure                g1200-p   g1200-r
====================  ========  ========
placed                -35.8     +2.4
after the tree        -10.4     +17.4
global route          -7.3      +8.9
overflow              1,221     79
routed                -8.8      +15.1
hold at FF, routed    +9.0      +9.3
SLVT, final           22.8%     22.9%
====================  ========  ========

The ECO stage found nothing to repair. After routing the classes read (slack
below 60 ps)::

    lane stages                      16 ends  worst 15.1
    evaluator CORDIC steps          149       16.4
    east and other ports              2       17.6  (pix_ready to the output gates)
    west inputs into the fill        40       17.7
    lane filter from the line cache  21       18.7

The tree spans 230.3 to 260.9 ps (30.6 ps of skew), ``pclk`` 187.3 to
194.7 ps. ``make g1200-eco`` from the committed files rebuilt this database
bit for bit (DEF md5 ca096101).

Sign-off runs
-------------

Whole runs of ``signoff run signoff/gdc_1200.toml`` before the record:

=========  =========================================  =======  ======  ======  =====  ======
layout     verdict                                    setup    hold    power   IR     cells
=========  =========================================  =======  ======  ======  =====  ======
g1200-a    FAIL: 28 passed, record not yet written    +26.5    +8.4    65.4
g1200-c    FAIL: 28 passed, record not yet written    +18.6    +9.0    65.5    2.26%  50,422
g1200-r    FAIL: 28 passed, record not yet written    +20.8    +9.3    65.2    2.07%  50,445
=========  =========================================  =======  ======  ======  =====  ======

(setup at SS and hold at FF in ps, power in mW on the workload at TT, the
worst rail's static drop.) In g1200-r the clock latency is 257 ps, the
clock skew 35.4 ps, the port skew 14.0 ps and the clock slew 33.4 ps; DRC
found no fault beyond the stock markers, and the rtl check compared 414 of
33,394 points by 20,000 random cycles only (the lane datapath registers, as
in 1.0); ``make g1200-equivalence`` proved the placed netlist against the
patched RTL in full (EQUIVALENT, exit 0).

A clean clone of commit 4f7b121, with ``build/`` empty, then ran ``make
signoff SIGNOFF_ARGS=--record`` in 43.6 minutes. It rebuilt 1.0 (DEF md5
2ceec137), 1.1 (5c578ebf) and 2.0 (ca096101, the database above) and passed
the own checks on all three::

    SIGNOFF PASS gdc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gdc_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gdc_1200: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The record added the ``gdc_1200`` rows to ``runs/signoff.csv`` and left the
rows of 1.0 and 1.1 as they were. The release run at commit 997b2f0, on the
same database in the working copy, held the grade to that record::

    $ signoff run signoff/gdc_1200.toml --release
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  record       19 of 19 items passed
    figures: ... power_mw=65.195 period_ns=0.833 setup_slack_ns=0.020819 hold_slack_ns=0.009335 ...
    SIGNOFF PASS gdc_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release runs of 1.0 and 1.1 were repeated on the working copy's
databases after these records: ``gdc`` passed at commit 4d7894e (29 passed).
The first run of ``gdc_eco1`` failed gatesim, size, equiv and record,
because the working copy had no synthesized 1.1 netlist (``make
eco1-synth`` had not been run there; the clean clone's ``make signoff``
builds it). With the netlist built, bit for bit the clean clone's, the run at
commit 4d85b24 ended ``SIGNOFF PASS gdc_eco1: 30 passed``.

The project's own checks on g1200-r (``make g1200-own-checks``) passed:

::

    u_apb_regs.overflow_seen is on chain 8 (u_apb_regs.overflow_seen$_DFF_P_)
    u_apb_regs.idle_last is on chain 8 (u_apb_regs.idle_last$_DFF_P_)
    PASS scan shift: 9 chains, 10633 flops, every bit as expected
    PASS reset synthesized: every control output known for 200 core cycles after reset
    PASS reset layout: every control output known for 200 core cycles after reset
    utilization at the floorplan         54.31%    54% +- 0.5%  ok
    SLVT share of placed cells           22.94%         <= 25%  ok
    PASS latency: 9 unstalled cycles at most, limit 9
    PASS stall report written to build/gdc_1200/checks/stall_report.txt

``make g1200-check-floorplan`` held the placed design to the floorplan and
scan targets, and ``make g1200-lef-same`` found the abstract equal to 1.0's
(358 pins).

Not run or not settled
----------------------

* The region was added after the plan's first review. A second review of
  the new parts found five faults in the plan's text (V1 to V5 in
  *Mousehole-GDC design review*), which the plan now answers; the memory
  paths it asked for were timed in the flow's timer on the release build
  (node macro writes +237 ps, cache write address +456 ps, hold at memory
  inputs +58 ps or more), all estimates on the memories' typical view.
* The builds a to f placed their own pins, so their slack does not carry
  over to the grade. Only the choice of synthesis settings rests on them.
* No RTL change was made, so the reserve change on the beat handshake was
  neither written nor tested.
