Four-lane part
==============

These runs built release 2.1's function with four lanes, as release 4.0
(``gdc_1200_x4``), at 833 ps in 2.1's outline of 172.26 x 108.54 um and with
its pins, so that the SoC can place either part in one slot. The plan and its
review are in *Mousehole-GDC specification*, Four-lane part (release 4.0),
and *Design review*, Four-lane part (release 4.0). Layout runs used four
threads. Setup is at SS and hold at FF, from the flow timer unless a line says
sign-off.

Function at four lanes
----------------------

One patch after 2.1's sets ``LANES = 4`` (``eco/gdc_1200_x4_rtl.patch``);
nothing else in the RTL changes. The sign-off's function groups on the
patched copy (``signoff run signoff/gdc_1200_x4.toml --only
lock,design,bench,coverage,mutants``) passed, with 0.8695 pixels a lane a
cycle and 18,842 cycles on the workload against the bench's bound of 18,848.
``make gx4-unit`` ran the 16 four-lane runs of the east and line cache unit
benches on the patched RTL, and all passed. The latency check on the
four-lane RTL gave 8 unstalled cycles at most, exactly the lane count's
figure; on 2.1's two-lane RTL it gives 9 and fails the check's ``--expect 8``,
which is its fault case.

Synthesis gave 54,201 cells and 11,726 registers, 61.51% of 2.1's core with
the macros (2.1: 44,353 and 54.37%), and 7.6% SLVT.

Runs gx4-a and gx4-b: the line cache's region
---------------------------------------------

The reviewed plan held the line cache's cells in a region over the cache
block and a strip east of it (``flow/gdc_1200_x4/place_line_cache_region.tcl``,
from the first placement hook). Run *gx4-a* used it; run *gx4-b*, placed
beside it, left it out. The region first failed at the floorplan, where the
macros are not yet placed, and was moved to the placement's first hook.

=====================  ===============  ===============
stage                  gx4-a (region)   gx4-b (none)
=====================  ===============  ===============
placed, setup          -38.0 (TNS       +17.2
                       -405.4)
after the tree         +20.6            not kept
global route, setup    +3.9             +7.6
congested edges        1,921 (M6        71 (3 H / 0 V
                       1,407)           at most)
global route usage     40.3%            35.7%
design area at GRT     13,097 um2       12,834 um2
=====================  ===============  ===============

(flow timer, ps.) In *gx4-a* the line cache filled the block's whole band
from the south to the north edge, and everything else that crossed the die
between the west units and the lanes then ran over the cache rows, where
only M6 carries east-west wires: M6 reached 56.8% and 1,407 congested edges.
Without the region the placer put the line cache's bank-side logic in the
corridor's east half and its lane-side logic east of the block (59% of its
cell area), beside the lanes, and let the curve check into the corridor's
west half (15% of its area). That is the spread that cost 3.0 some stall
reach, and which the plan's rule would have answered with the region, but
here the stall and broadcast report gives every replica +129 ps or more at
SS (below), so the evidence of the global route decided: 4.0 goes on without
the region. The script stays for the record; the layout settings say why it
is left out.

Both placements split each lane: the coordinate and tap stages sit near
tile setup in the south-west, which broadcasts into them, and the filter
stages east of the cache block near the output packer (``doc/layout_4_0.png``,
each lane in its own colour). The lane-internal paths that cross the die
are the "lane stages" class, which closed.

Run gx4-c: the release build
----------------------------

``make gx4-eco`` from the committed settings without the region (commit
8457b11) gave *gx4-b*'s figures at placement and global route again and went
on (the folder of *gx4-b* was emptied when its settings file changed, so its
tree report is not kept):

=====================  ========  ==========================================
stage                  setup     note
=====================  ========  ==========================================
placed                 +17.2     68.4% placed (band 66 to 71.5%)
after the tree         +8.4
global route           +7.6      71 congested edges
routed                 +12.1     0 router violations; hold +6.3 at FF
ECO                    +12.1     hold repaired to +11.6 at FF
=====================  ========  ==========================================

The routed DEF has md5 ebc62e40. The placed windows clear of macros stand at
61 to 71% (``doc/density_4_0.png``, table of ``make gx4-density-picture``),
against 3.0's 61 to 76% and 2.1's 53 to 64%.

Sign-off
--------

``signoff run signoff/gdc_1200_x4.toml --record`` on this database (the files
of commit ef9e8cc) ended ``SIGNOFF PASS gdc_1200_x4: 28 passed`` and wrote
the release's rows of ``runs/signoff.csv``.

=======================  =============  =============  ==============
figure                   2.1 (release)  4.0 (record)   target
=======================  =============  =============  ==============
lanes                    2              4
throughput (px/lane/cy)  0.9665         0.8695         0.82
throughput (Gpixel/s)    2.32           4.17
workload cycles          33,903         18,842         18,848 (bench)
setup at SS (ps)         +19.1          +14.3          0
hold at FF (ps)          +8.5           +11.5          0
hold at TT (ps)          +15.4          +18.1          0
power at TT (mW)         37.23          48.96          67.0
static drop              1.08%          1.40%          3%
clock insertion (ps)     260            263            278
clock skew (ps)          23.3           39.4           60
port skew (ps)           9.8            13.1
clock slew at TT (ps)    28.3           24.7           60
SLVT share               24.76%         21.09%         25%
synthesized cells        44,343         54,191
placed cells             51,591         62,048
cell and macro area      11,463.5       12,867.5
utilization (own, flp)   54.37%         61.51%         59 to 63.5%
die area (um2)           18,697.1       18,697.1       18,697.2
router violations, DRC   0, 0           0, 0           0
mutants, control         30/30, 18/20   28/30, 19/20   85%, 70%
coverage, lines/branch   99.5%, 98.9%   99.3%, 98.7%   90%
=======================  =============  =============  ==============

(2.1 from its release sign-off and own checks; cell and macro area from
``scripts/area_table.py`` on each routed DEF, taps included; mutants as
caught of those not proved equivalent, from the sign-off's mutants group.)

Power by group, from the sign-off's ``power/instances.tsv`` of each run (mW,
TT, workload), against the plan's estimate:

========================  =====  ===========  =====
group                     2.1    4.0 (plan)   4.0
========================  =====  ===========  =====
memories, assumed         15.40  15.4         15.40
memories, views           7.10   11.7         11.43
line cache logic, regs    3.11   4.7          5.17
lanes                     2.47   4.5          4.63
evaluator                 3.10   5.6          4.29
other units               1.59   2.8          1.88
repair buffers            1.63   3.3          2.38
clock tree                2.83   3.1          3.78
total                     37.23  51.1         48.96
========================  =====  ===========  =====

The lanes, the line cache and the memories scaled as the plan said. The
evaluator and the other units scaled by about 1.4 and 1.2 rather than 1.8,
because much of their power is clocked every cycle, not every pixel. The
clock tree drew 0.95 mW more than estimated: its skew is 39 ps against 23 in
2.1, with more leaf buffers for the 10% more sinks. The memory figures rest on
the typical-only views and the limits' macro powers and are estimates; with
macro powers that followed the access rate the total would be about 61 mW,
still under the goal.

The release run ``signoff run signoff/gdc_1200_x4.toml --release`` on the
files of commit 34e1ffc, with the record rows, ended ``SIGNOFF PASS
gdc_1200_x4: 29 passed``. A clean clone of 789dfd3 ran ``make signoff`` with
an empty ``build/`` in 97 minutes, rebuilt 4.0 bit for bit (DEF md5
ebc62e40) beside 1.0 to 3.0, and ended SIGNOFF PASS at all six levels
(``gdc_1200_x4``: 28 passed).

On a new machine with nothing cached, a clean clone of f5b9b6f ran ``make
signoff`` with an empty ``build/`` in 111 minutes (6,664 s; a CI run shared
the machine for the first 13), rebuilt 4.0 bit for bit again (ebc62e40)
beside 1.0 to 3.0 (2ceec137, 5c578ebf, ca096101, cd5e5f4e, cc5851bf), and
ended SIGNOFF PASS at all six levels (``gdc_1200_x4``: 28 passed). The
release run ``signoff run signoff/gdc_1200_x4.toml --release`` on that
build with the files of f5b9b6f ended ``SIGNOFF PASS gdc_1200_x4: 29
passed`` in 914 s, lock and record included.

Own checks
----------

``make gx4-own-checks CHECKS_AFTER=eco`` passed: scan shift through 9
chains of 11,720 flops (1,384 on each ``clk`` chain, 649 on the ``pclk``
chain), the reset simulations of the synthesized and routed netlists,
utilization 61.51% at the floorplan (band 59 to 63.5%) and 21.09% SLVT,
latency exactly 8 unstalled cycles, and the stall report:

================  ====  ===========  ===========  ==========
group             ends  setup SS     hold FF      2.1 setup
================  ====  ===========  ===========  ==========
stall_skid_w      88    +129         +74          +180
stall_skid_m      60    +147         +68          +173
stall_skid_e      25    +275         +105         +232
stall_fill_m      35    +149         +65          +253
stall_conflict_m  10    +449         +113         +457
beat_step         272   +41          +31          +79
all_registers     445   +33          +30          +50
================  ====  ===========  ===========  ==========

(ps, own stall report on the routed database with its parasitics; the
memory enables' figures are estimates.) Every replica reaches all its ends,
all ten memory enables among them, with +129 ps or more; the west and
middle replicas lost 8 to 104 ps against 2.1, because the line cache's
enables stand in a wider spread. The broadcast reaches four lanes' registers
with +33 ps, above the plan's estimate of -10 to +18 ps, and its latest
end is ``g_lane[3].u_lane.position``, lane 3's three-operand jump sum, as the
review said it would be.

``make gx4-check-floorplan`` met every target (placed 68.4%, band 66 to
71.5%; pins on all three edges in 2.1's order and layers; 66 spare groups,
0.91% of 57,786 logic cells, on the 9 x 6 grid). ``make gx4-check-faults
CHECKS_AFTER=eco`` saw every check fail on its broken input, among them the
latency check's ``--expect 8`` on 2.1's two-lane RTL (9 cycles), the spare
share on the 9 x 6 grid with the west spares removed (0.79%), and the pin
order with two west pins swapped. ``make gx4-equivalence`` proved the placed
netlist equal to the four-lane RTL (EQUIVALENT, exit 0), the same proof run
by hand on the routed netlist (``final/gdc.v``) gave EQUIVALENT too, and the
sign-off's equivalence group proved the routed netlist equal to the
synthesized one. ``make gx4-lef-same`` found the
abstract equal to 1.0's, 358 pins.

The sign-off's mutant check left three survivors at four lanes (28 of 30
and 19 of 20 caught, both above its bars). ``make gx4-survivors`` catches
all three with the unit benches: the two in bank 1's luma read window with
the four-lane line cache runs, and the leaf queue's fine gate with a clock
check bound into the front bench, since that mutant changes no output
(``tests/mutants/README.rst``).

Not run or left open
--------------------

* The line cache's region was tried once (*gx4-a*) and not in a smaller
  form (the corridor alone, without the full-height band), which might keep
  M6 free; the placement without it closed, so no third attempt was made.
* The broadcast's three-operand sum of lane 3 stays in the RTL: at +33 ps it
  needs no register of its own.
* Sizing and Vt recovery stayed in reserve; the SLVT share is 21.09%.
* The power figures rest on the memories' typical-only views and the limits'
  macro powers (estimates), as do hold and the stall slack at the memory
  pins.
