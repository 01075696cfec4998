Power recovery
==============

These runs took release 2.0's function from 65.2 mW to under 40 mW on the
workload, as release 2.1 (``gdc_1200_lp``), at 833 ps in 2.0's outline,
pins, memories and grid. The plan is in *Mousehole-GDC specification*, Power
recovery (release 2.1). Power is the sign-off's power check (``signoff run
... --only power,slack``) on the routed database, at TT on the workload;
setup is at SS and hold at FF from the same run unless a line says flow.
All layout runs used four threads.

The power check needs the routed netlist and its parasitics, so every idea
was taken to a routed database before it was judged. The flow runs through
routing and the ECO stage in about four minutes here, and the power check
takes five to eight, so this cost less than a placement-stage estimate of
our own would have, and every figure below is the sign-off's own.

2.0's power
-----------

The release sign-off of ``gdc_1200`` at commit 997b2f0 gave 65.2 mW. Summed
from its ``power/instances.tsv`` by unit (mW):

=====================  ======  ======  =====  =====  =====
unit                   memory  regs    clock  logic  total
=====================  ======  ======  =====  =====  =====
line cache             30.20   1.88    0.07   1.18   33.34
evaluator              .       1.68    0.01   4.91   6.60
clock tree             .       .       3.47   .      3.47
lanes (two)            .       0.96    0.02   1.52   2.50
repair buffers         .       0.08    .      1.92   2.01
other units            0.29    1.39    0.07   0.15   1.90
assumed macro power    15.40   .       .      .      15.40
total                  45.89   5.99    3.64   9.68   65.19
=====================  ======  ======  =====  =====  =====

The per-pin activity of the same run showed the two causes. Each cache macro's
``wclk`` toggles at the clock rate (2.40e9 transitions a second) against a
write enable that is high in 9.4 to 9.6% of the cycles, and the view charges
1.345 pJ an edge, 3.23 mW a macro. The evaluator's multipliers and CORDICs
are clocked in every cycle, while ``node_valid[0]`` is high in 16% of the
rounds.

Layout runs
-----------

=====  ==============================================  =======  =======  ======  ========  ========
run    change                                          power    setup    hold    overflow  area um2
=====  ==============================================  =======  =======  ======  ========  ========
2.0    release build g1200-r                           65.19    +20.8    +9.3    79        11,391
lp-a   write clock gates (P1), 2.0's flow              41.78    +20.4    +8.7    49        11,458
lp-b   lp-a and the evaluator's data gate              39.56    +18.3    +9.5    71        11,416
lp-c   lp-b and tree cells sized by load               39.44    +19.5    +9.1    99        11,450
lp-d   lp-c and the evaluator's operand copies         37.23    +19.1    +8.5    71        11,464
=====  ==============================================  =======  =======  ======  ========  ========

(power in mW at TT, sign-off setup at SS and hold at FF in ps, overflow as
the global router's count of congested gcell edges, area from the global
route stage's report.) Every run routed with no router violation, and the
ECO stage found nothing to repair in any of them.

P1 alone (lp-a) gave 41.8 mW, which is 2.0's figure less the 23.4 mW that
the arithmetic of the plan gives. The memories fell from 45.9 to 22.5 mW.

The evaluator's data gate (lp-b) took 2.2 mW, about half of what the plan's
first version expected. The instance table showed why: the evaluator's
registers fell from 1.68 to 0.63 mW, but its logic only from 4.91 to 4.08 mW,
and the repair buffers on its paths not at all (2.04 mW). With the registers
held, the phase ring still moved the operand selects and the step counters
the CORDIC shifts, so the multipliers and CORDICs computed in every cycle.
The review of the plan (finding Q2) showed the same case by hand.

The tree with cells sized by load (lp-c) drew 2.92 mW in the clock group
against 3.23 mW, with 260.7 ps of insertion, 31.1 ps of skew and 10.5 ps of
port skew at SS, and 24.5 ps of clock slew at TT. The logic drew 0.2 mW more
in this run, so the total fell by only 0.1 mW, but the tree stays, because
its own figure fell and its timing is within the targets.

The operand copies (lp-d) took the evaluator's logic to 2.48 mW and the
repair buffers to 1.56 mW, 37.23 mW in all:

===============  =====  =====  =====  =====
figure (mW)      2.0    lp-a   lp-b   lp-d
===============  =====  =====  =====  =====
memories         45.89  22.49  22.51  22.50
logic            9.68   9.80   8.91   6.86
registers        5.99   5.98   4.92   4.89
clock network    3.64   3.52   3.23   2.99
total            65.19  41.78  39.56  37.23
===============  =====  =====  =====  =====

Release build
-------------

``make g1200lp-eco`` from the committed files (commit 69371dd) gave the
database of lp-d bit for bit (DEF md5 cd5e5f4e). Flow timer at SS:

=====================  ======
stage                  setup
=====================  ======
placed                 +9.1
after the tree         +16.3
global route           +9.4
routed                 +15.2
hold at FF, routed     +8.8
=====================  ======

The ECO stage found nothing to repair.

The project's own checks on this database (``make g1200lp-own-checks
CHECKS_AFTER=eco``) passed::

    PASS scan shift: 9 chains, 10650 flops, every bit as expected
    PASS reset synthesized: every control output known for 200 core cycles after reset
    PASS reset layout: every control output known for 200 core cycles after reset
    utilization at the floorplan         54.37%    54% +- 0.5%  ok
    SLVT share of placed cells           24.76%         <= 25%  ok
    PASS latency: 9 unstalled cycles at most, limit 9
    memory enables reached by the skid cause: 10 of 10
    memory write gate enables, exempt from the stall, reached by a stall cause: 0
    memory write gate enables reached by the cache write registers: 8 of 8

The skid cause now reaches 88 ends in the west (87 in 2.0), the new data gate
among them, with +180 ps of setup at SS, and the write registers reach the
eight write gates with +290 ps. ``make g1200lp-check-faults`` saw every check
fail on its broken input, the write gate check among them ("the cache write
enables reach 7 write gates at the slow corner, not 8"). ``make
g1200lp-equivalence`` proved the placed netlist against the patched RTL
(EQUIVALENT, exit 0), ``make g1200lp-lef-same`` found the abstract equal to
1.0's (358 pins), and the picture is ``doc/layout_2_1.png``.

The SLVT share differs from run to run with the repair's choices (19.2% in
lp-b, 21.5% in lp-c, 24.8% in lp-d) and lies 0.24 points, about 125 cells,
under the bar in the release build. Vt recovery on paths with slack would
widen that, and was not run.

Sign-off runs
-------------

``signoff run signoff/gdc_1200_lp.toml --record`` on the release build,
started at commit 69371dd (the commits made while it ran touched no input of
the database)::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        3 of 3 items passed
    figures: ... power_mw=37.229 period_ns=0.833 setup_slack_ns=0.019122 hold_slack_ns=0.008525 ...
    SIGNOFF PASS gdc_1200_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

===========================  =========  =========
figure                       2.0        2.1
===========================  =========  =========
power, workload at TT        65.2 mW    37.2 mW
setup at SS                  +20.8 ps   +19.1 ps
hold at FF / TT              +9.3 ps    +8.5 / +15.4 ps
clock latency, skew at SS    257, 35.4  260.0, 23.3
port skew at SS              14.0 ps    9.8 ps
clock slew at TT             33.4 ps    28.3 ps
static drop, worst rail      2.07%      1.08%
placed cells                 50,445     51,591
coverage, lines / branches   99.2/98.5  99.5/98.9
===========================  =========  =========

The goal ``power_mw`` passed at 37.229 mW against 40.0. The record wrote the
``gdc_1200_lp`` rows of ``runs/signoff.csv``.

The release run at commit 04e815d, on the same database, held the release to
that record::

    $ signoff run signoff/gdc_1200_lp.toml --release
    PASS  lock         2 of 2 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS gdc_1200_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults


A clean clone of commit 72616b5 with ``build/`` empty first ran ``make
signoff`` and stopped in 1.0's own checks after 13 minutes: the stall report
could not parse its new ``cache_write`` row on 1.0's database. It had taken
the fill's write-data gate, also named ``u_gate_write``, for a memory write
gate, and printed empty fields where that gate's enable was reached by
nothing. Commit 86cf178 finds the write gates by the line-cache banks' names
and prints ``-`` for such fields; the stall report then passed on 1.0, 1.1,
2.0 and 2.1, and the write gate fault case still failed as it must. A clean
clone of 86cf178 then ran ``make signoff`` in 60.1 minutes, rebuilt all four
databases bit for bit (DEF md5 2ceec137, 5c578ebf, ca096101 and cd5e5f4e)
and passed the own checks on each::

    SIGNOFF PASS gdc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gdc_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS gdc_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gdc_1200_lp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

(The clone has no locked copy beside it, so the lock check does not apply
there; the release run above ran it.)

The routed netlist was also proved against the patched RTL with the same
equivalence job as ``make g1200lp-equivalence`` (``tools/eqcheck.sh`` on
``build/gdc_1200_lp/final/gdc.v``, run by hand): EQUIVALENT, exit 0.

Not run or not settled
----------------------

* The power check needs the routed netlist, so no idea was judged by power
  at placement or after the tree. Each run went to routing, which here costs
  four minutes.
* Sizing and Vt recovery on paths with slack were kept in reserve and not
  run, so the SLVT share's 0.24 points of room stay as the repair left them.
* Synthesis clock gating of the 621 enable flops was tried in synthesis only
  (211 gates, 1.4% less cell area) and not laid out, because its netlist
  leaves the 54% utilization band.
* The evaluator's data gate rests on the argument that an evaluation reads
  only what it wrote. The unit bench compares the patched and unpatched
  evaluators over 100,000 cycles and the testbench passes; no formal proof
  of the two evaluators' equality was run.
* The memories' power is that of their typical views and of the limits'
  assumed powers, so every memory figure here is an estimate.
