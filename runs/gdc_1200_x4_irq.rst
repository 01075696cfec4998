Interrupt and start queue
=========================

These runs built release 5.0 (``gdc_1200_x4_irq``): release 4.0's four-lane
function with the interrupt output and the START queue, at 833 ps in 2.1's
outline with 4.0's pins and ``irq`` among the APB pins. The specification and
its review are in *Mousehole-GDC specification*, Interrupt and start queue
(release 5.0), and *Design review*, Interrupt and start queue (release 5.0).
Layout runs used four threads. Setup is at SS and hold at FF, from the flow
timer unless a line says sign-off.

Function
--------

The RTL is one patch after 4.0's (``eco/gdc_1200_x4_irq_rtl.patch``) on
``apb_regs``, ``cdc`` and ``gdc``. Its first synthesis at four threads gave
54,329 cells and 11,743 registers against 4.0's 54,201 and 11,726: 18 new
flops, ECO 1's ``idle_last`` gone, one clock gate more, and about 110 cells
of logic in the three modules, the rest being the synthesis's own spread
between runs. On 4.0's bench before it followed the part, ten of the twelve
runs passed with the workload at 18,842 cycles; ``apb`` and ``overflow8``
failed where they expected an error at 0x070 or a START refused while BUSY,
as the specification now defines otherwise.

Layout trials: where the lanes go
---------------------------------

The trials ran on 4.0's RTL, since the patch adds only the control logic
(about 0.2% of the cells), each in its own build folder to global route.
The lanes-whole form held each lane's cells in a band between the cache
block and the east pins (``flow/gdc_1200_x4_irq/place_lane_regions.tcl``
from the first placement hook, ``lanes_whole.mk``), first with the lanes
alone (*gx5-d*) and then with the logic between the lanes that synthesis
puts at the top level (*gx5-e*). The split form is 4.0's placement with 5.0's
port region (*gx5-a* to *gx5-c*, with three limits on the tree's skew).

======================  ========  ========  ========  ========  ========  ========
figure                  4.0       split     split     split     whole     whole,
                        (gx4-c)   gx5-a     gx5-b     gx5-c     gx5-d     lanes
                                  (no       (40 ps)   (25 ps)             and top
                                  limit)                                  logic
                                                                          gx5-e
======================  ========  ========  ========  ========  ========  ========
setup placed            +17.2     +6.5      +6.5      +6.5      -89.6     -50.5
setup after the tree    +8.4      +14.6     +3.6      +14.2     +5.1      +4.6
setup at global route   +7.6      +10.0     +8.4      +10.8     +6.0      -0.7
tree skew (builder)     29.7      58.2      33.9      12.4      72.3      77.3
tree latency            239-269   210-268   230-263   267-279   246-319   235-313
hold buffers at tree    734       505       714       674       933       811
congested edges         71        61        56        100       136       102
broadcast, placed       n/a       +38       +38       +38       -8        +7
stall replicas, placed  n/a       +218      +218      +218      +242      +211
======================  ========  ========  ========  ========  ========  ========

(flow timer, ps; the broadcast and the stall replicas are the worst of the
own stall report at placement with ideal clocks; every replica reaches all
ten memory enables in every run.) The lanes-whole form loses 57 ps of setup
at placement and still misses at global route, with up to twice the
congested edges and a broadcast 31 ps worse. The logic between the lanes
(tap skip and position compares) is synthesized at the top and was pushed
to the bands' edges, the evaluator split between the west and the
north-east, and the line cache's capture moved north. The bands also act as
fences for the tree: none of the 1,109 clock buffers lands inside them, so
lane leaves are driven from outside and the skew stays above 70 ps. Guides
in place of regions (*gx5-g*, ``build/gx5-guides``) gave the same placement
as the regions. Release 5.0 keeps 4.0's split lanes.

4.0's port region was 36% full after placement and 39% routed: its cells
grew 1.02 times to placement and 1.11 times to routing, not the 1.39 times of
2.0 that sized it. 5.0 sizes the box so that its cells, grown 1.11 times,
fill it at 70%, the density of the placed windows around it
(``flow/gdc_1200_x4_irq/floorplan_port_region.tcl``), 8.4 to 8.5 um a side.

Without a limit the tree builder spends skew on setup: in 4.0's routed tree
the east units (output packer, the line cache's lane side, the lane filters)
were clocked early at about 264 ps and the curve check's gated queue slots
late at about 305 ps. A limit of 40 ps balances the tree at 4.0's median
insertion (*gx5-b*); 25 ps (*gx5-c*) adds about 20 ps of insertion, which
would exceed the 278 ps limit, so 5.0 takes 40 ps
(``flow/gdc_1200_x4_irq/cts_targets.tcl``).

Run gx5-r: the release build
----------------------------

``make gx5-eco`` on the 5.0 RTL with the chosen settings (split lanes, the
port region from occupancy and the 40 ps skew limit):

=====================  ========  ==========================================
stage                  setup     note
=====================  ========  ==========================================
placed                 -5.0      TNS -5; the fill's input paths from
                                 ``src_beat_valid`` in the smaller port
                                 region
after the tree         +16.6     builder skew 23.6 ps, latency 240-264 ps
global route           +10.3     hold +10.0; 141 congested edges (M6 104),
                                 at most one track over on any edge
routed                 +13.1     0 router violations; hold +8.7 at FF
ECO                    +13.1     nothing to repair (hold margin 8 ps)
=====================  ========  ==========================================

The congestion at global route is 4.0's M6 hotspot over the south cache row,
twice as many edges but never more than one track over, and detailed
routing cleared it with no violation. The routed DEF has md5 37c75fc7.
``make gx5-check-floorplan`` passed: 61.6% at the floorplan (band 59 to
63.5%), ``irq`` in the APB group on the south edge, 70 spare groups (0.97%
of the logic cells) and every window of the 9 x 6 grid with cell area holding
one. The interrupt and queue logic, 24 cells, lies near ``apb_regs`` about
75 um from the ``irq`` pin, whose path has +4,738 ps of its 5 ns budget
(``doc/layout_5_0.png``, white frame).

Sign-off
--------

``signoff run signoff/gdc_1200_x4_irq.toml --record`` on this database (the
files of commit 793e552, with the queue runs' file as it then stood) ended
``SIGNOFF PASS gdc_1200_x4_irq: 28 passed`` and wrote the release's rows of
``runs/signoff.csv``. An earlier run on the same database without
``--record`` had passed every check but the record.

=======================  =============  =============  ==============
figure                   4.0 (record)   5.0 (record)   target
=======================  =============  =============  ==============
throughput (px/lane/cy)  0.8695         0.8694         0.82
sequence of four views   n/a            0.8844         0.82
workload cycles          18,842         18,846         18,848 (bench)
setup at SS (ps)         +14.3          +19.6          0
hold at FF (ps)          +11.5          +8.7           0
hold at TT (ps)          +18.1          +16.6          0
power at TT (mW)         48.96          48.70          67.0
static drop              1.40%          1.37%          3%
clock insertion (ps)     263            261            278
clock skew (ps)          39.4           27.4           60
port skew (ps)           13.1           16.0
clock slew at TT (ps)    24.7           28.2           60
SLVT share               21.09%         22.24%         25%
synthesized cells        54,191         54,319
placed cells             62,048         61,276
cell and macro area      12,867.5       12,702.4
utilization (floorplan)  61.51%         61.59%         59 to 63.5%
coverage, lines/branch   99.3/98.7%     99.4/98.7%     90%
mutants, all/control     28/30, 19/20   28/30, 19/20   26/30, 14/20
=======================  =============  =============  ==============

(sign-off figures, except the SLVT share and utilization, which are the own
utilization check's.) The skew fell from 39.4 to 27.4 ps with the tree's
limit, and the worst setup path is now inside lane 0's filter (+19.6 ps).
Hold at FF is the thinnest margin, +8.7 ps from the evaluator's response tag
to a node macro's address pin, whose timing view is typical only.

The release run, ``signoff run signoff/gdc_1200_x4_irq.toml --release`` on
the same database with the files of commit 9724b4f, which holds the record
rows and the final queue runs, ended as below (its summary lines, from the
run's log)::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 24 s
   PASS  size         2 of 2 items passed, 31 s
   PASS  grid         7 of 7 items passed, 34 s
   PASS  structure    7 of 7 items passed, 34 s
   PASS  crossings    8 of 8 items passed, 88 s
   PASS  equiv        6 of 6 items passed, 106 s
   PASS  design       14 of 14 items passed, 108 s
   PASS  lvs          7 of 7 items passed, 181 s
   PASS  parasitics   3 of 3 items passed, 229 s
   PASS  electrical   13 of 13 items passed, 229 s
   PASS  slack        42 of 42 items passed, 230 s
   PASS  corners      11 of 11 items passed, 230 s
   PASS  macros       11 of 11 items passed, 403 s
   PASS  routing      5 of 5 items passed, 444 s
   PASS  bench        16 of 16 items passed, 662 s
   PASS  rtl          7 of 7 items passed, 672 s
   PASS  constrained  19 of 19 items passed, 812 s
   PASS  clocks       16 of 16 items passed, 812 s
   PASS  exceptions   3 of 3 items passed, 812 s
   PASS  sdc          21 of 21 items passed, 812 s
   PASS  coverage     3 of 3 items passed, 813 s
   PASS  power        4 of 4 items passed, 852 s
   PASS  drc          3 of 3 items passed, 937 s
   PASS  gatesim      24 of 24 items passed, 954 s
   PASS  ir           2 of 2 items passed, 994 s
   PASS  mutants      2 of 2 items passed, 1061 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS gdc_1200_x4_irq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults


Sequence figures
----------------

``make sequence-figures`` runs the sequence run in the four-state simulator
with each driver model; only ``queue`` is in the sign-off's list. Four views
of the workload's geometry, each on its own source image, lens centre and
BORDER:

==============================================  ===========  ========
driver                                          figure       run time
==============================================  ===========  ========
``queue``: START_TAKEN, 2 us latency, START     0.8844       1 s
queued behind the running view
``frame_end``: each view from FRAME_END, 2 us   0.7763       1 s
latency, no queueing
``slow``: START_TAKEN with a latency of 20 us,  0.6985       1 s
longer than a view
==============================================  ===========  ========

The plan expected about 0.869 with the queue and 0.774 from FRAME_END over
four views. The queue's figure is above the workload's single view (0.8694):
the sequence's views are not the workload's view, since their lens centres
and images differ, and their own cycle counts were not compared with the
model's estimates. With the queue the views follow each
other three cycles apart, which the idle assertion at each ``start``
checked in every run.

Own checks
----------

``make gx5-own-checks CHECKS_AFTER=eco`` passed: scan shift through 9
chains and 11,737 flops with every new flop on a chain (listed by name), the
four-state reset run with every control output and ``irq`` known for 200
core cycles after reset on the synthesized and routed netlists, the
utilization and SLVT share above, latency exactly 8 cycles, and the stall and
broadcast report (broadcast +30 ps, every stall replica +145 ps or more at
SS). ``make gx5-lef-same`` found the abstract equal to 1.0's with ``irq``
added (358 pins and ``irq``), and ``make gx5-lef-same-fault`` saw it fail on
a copy with a pin moved by a track and on 4.0's abstract. ``make
gx5-equivalence`` proved the placed netlist equal to the 5.0 RTL
(EQUIVALENT, exit 0), and the same proof run by hand on the routed netlist
(``final/gdc.v``, ``tools/eqcheck.sh``) gave EQUIVALENT too; the sign-off's
equivalence groups proved the routed netlist equal to the synthesized one
and the synthesized one to the RTL.

Mutants
-------

The sign-off's draw on 5.0 left 4.0's three survivors (lane 2's read window
in bank 1 twice and the leaf queue's fine gate), in modules that the patch
leaves alone; ``make gx5-survivors`` kills each with the same unit runs as
in 4.0. The patch's own mutants (``make patch-mutants-gx5``) first left 34
of 484; the queue runs then gained checks aimed at nine of them, and 25
remain, each with its reason in ``tests/mutants/gx5_patch_survivors.rst``
and the row ``patch-mutants-gx5`` in ``signoff/pending``.

Not run or weak
---------------

* The lanes-whole form was tried with regions and with guides, both
  fences to this placer; a form with the lanes' tap stages alone held was not
  tried.
* The congestion at global route doubled against 4.0 (141 edges, at most one
  track over), though detailed routing cleared it.
* Hold at FF (+8.7 ps) rests on a memory pin with a typical-only view.
* Power and the drop rest on the memories' typical-only views and the
  limits' macro powers, so they are estimates.
* The queue runs' edge-exact checks assume that the synchronizers resolve
  the same way at the same alignment in the simulator, which they do; a run
  that found otherwise would stop with a message that names it.

Rebuild from a clean clone
--------------------------

A clean clone of commit 9724b4f, with ``build/`` empty, ran ``make signoff``
in 133 minutes (7,970 s), with a CI run beside it for 18 of them. It rebuilt 1.0,
1.1, 2.0, 2.1, 3.0 and 4.0 bit for bit (DEF md5 2ceec137, 5c578ebf,
ca096101, cd5e5f4e, cc5851bf, ebc62e40) and 5.0 as signed off (37c75fc7),
and ended SIGNOFF PASS at all seven levels: ``gdc`` 28, ``gdc_eco1`` 29,
``gdc_1200`` 28, ``gdc_1200_lp`` 28, ``gdc_1200_small`` 28, ``gdc_1200_x4``
28 and ``gdc_1200_x4_irq`` 28 passed, with the corrected testbench at every
level.
