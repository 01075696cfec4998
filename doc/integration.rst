Mousehole-GDC integration
=========================

``gdc`` is handed to the SoC as one flat hard block, and the SoC carries two
instances of it, each time-shared across the camera's output views. This note
lists what the SoC needs to place, connect, time and test the block. The ports
and registers are specified in *Mousehole-GDC interface*, and the design in
*Mousehole-GDC specification*.

Hand-off views
--------------

The views are built by ``make`` from a clean checkout into ``build/gdc``.
The Liberty views cover the slow (SS, 0.63 V, 100 C), typical and fast
corners, and each is written in a session of its own, so that no corner takes
another's delays.

======================  ============================================  ==================================
view                    contents                                      built by
======================  ============================================  ==================================
netlist, synthesized    ``synth/gdc.v``                               ``make synth``
placed netlist and DEF  scan-stitched, ``place/gdc_placed.v`` and     ``make place``
                        ``place/gdc_placed.def``
SDC by mode             ``func`` and ``shift``, ideal clocks          ``constraints/`` (source files)
GDS                     merged layout, ``final/views/gdc.gds``        ``make views``
LEF                     abstract with pins and obstructions,          ``make views``
                        ``final/views/gdc.lef``
Liberty                 ``final/views/gdc_SS.lib``, ``gdc_TT.lib``,   ``make views``
                        ``gdc_FF.lib``
netlist, routed         ``final/views/gdc.v``, after the ECO          ``make views``
SPEF                    ``final/views/gdc.spef``, one extraction,     ``make views``
                        because one set of RC rules serves every
                        corner
SDC, routed             ``final/views/gdc.sdc``, propagated clocks    ``make views``
======================  ============================================  ==================================

The other targets are ``make floorplan``, ``make check-floorplan`` (the
placed design against the floorplan and scan targets), ``make equivalence``
(the placed netlist against the RTL), ``make early`` (the early sign-off
checks on the placed design), ``make final`` (clock trees, routing, fill and
GDS), ``make eco`` (the timing ECO on the routed database), ``make signoff``
and ``make clean``.

The memories have a typical-only Liberty view, so timing through them is an
estimate in every view.

Release 1.1
-----------

Release 1.1 is release 1.0 with ECO 1, a change of the metal layers M1 to M4
and the vias V1 to V3 that adds OVERFLOW_SEEN and CLEAR_SEEN (*Mousehole-GDC
interface*, Overflow report held for software). Every cell, pin and the
outline are as in 1.0, and so is the LEF: ``make eco1-views`` compares the two
abstracts and stops if they differ. Its views are built into
``build/gdc/eco1/final/views`` with the same names and corners as 1.0's.

================================  ================================================  ======================
view                              contents                                          built by
================================  ================================================  ======================
netlist, synthesized              ``eco1/synth/gdc.v``, the patched RTL             ``make eco1-synth``
GDS, DEF, netlist, SPEF, SDC      ``eco1/final/views/``, after the ECO              ``make eco1-views``
LEF, Liberty                      ``eco1/final/views/gdc.lef``, ``gdc_SS.lib``,     ``make eco1-views``
                                  ``gdc_TT.lib``, ``gdc_FF.lib``
================================  ================================================  ======================

``make eco1`` runs the layout change on the 1.0 database, ``make
eco1-equivalence`` proves the routed 1.1 netlist against the patched RTL, and
``make signoff`` signs off 1.0 and then 1.1.

The block has no revision field, and the ID register reads the same in both
releases. The SoC's own record of the die revision is the reliable way to
tell them apart, because 1.1 changes only metal masks. Where software must
find out by itself, it can run one frame whose leaves truncate (for example
the testbench's ``overflow8`` case) and read STATUS once BUSY is clear: both
releases show OVERFLOW, and only 1.1 also shows OVERFLOW_SEEN (bit 4). A write
of CTRL with CLEAR_SEEN set does nothing in 1.0 and is not an error there.

Release 2.0, the 1.2 GHz grade
------------------------------

Release 2.0 (``gdc_1200``) is the function of release 1.1 laid out anew for a
core clock of 833 ps (1.2 GHz). It drops into the place of 1.0 and 1.1: the
outline, the pins with their layers, places and sizes, the memories and the
supply straps are the same, and ``make views`` compares the 2.0 abstract with
1.0's pin by pin and stops if they differ. The port budgets are the same in
picoseconds as for 1.0, so the SoC's launch and wire times at the block's
edges do not change, but its clock must reach the neighbouring flops at the
block's mean arrival for the shorter period. The registers and their reset
values are those of 1.1, so software sees no difference from 1.1 but speed.

Its views are built into ``build/gdc_1200/final/views`` with the same names
and corners as 1.0's, from ``make g1200-views`` (part of ``make views``).

================================  ================================================  ======================
view                              contents                                          built by
================================  ================================================  ======================
netlist, synthesized              ``gdc_1200/synth/gdc.v``, the patched RTL at      ``make g1200-synth``
                                  833 ps
GDS, netlist, SPEF, SDC           ``gdc_1200/final/views/``, after the ECO stage    ``make g1200-views``
LEF, Liberty                      ``gdc_1200/final/views/gdc.lef``,                 ``make g1200-views``
                                  ``gdc_SS.lib``, ``gdc_TT.lib``, ``gdc_FF.lib``
SDC by mode                       ``constraints/gdc_1200/``                         (source files)
================================  ================================================  ======================

What changes for the SoC, from the record runs of 1.0 and 2.0 (``signoff run
signoff/gdc.toml --record`` and ``signoff/gdc_1200.toml``, runs *ar-1.0* and
*ar-2.0*):

=====================================  ==============================  ==============================
figure                                 release 1.0 and 1.1             release 2.0
=====================================  ==============================  ==============================
``clk`` period                         941 ps                          833 ps
power on the workload, TT              56.9 mW                         65.5 mW
macro powers for the static drop       1.5 and 0.8 mW                  1.7 and 0.9 mW
static drop, worst rail                1.85%                           2.04%
output rate of one block               2.05 Gpixel/s                   2.32 Gpixel/s
=====================================  ==============================  ==============================

The output rate is the two lanes' 0.9665 pixels a lane and cycle on the
workload, at each clock. The mean ``clk`` arrival at the 2.0 registers, from
which the port budgets count, is 255 ps at SS. In scan, the two flops of OVERFLOW_SEEN join the
``pclk`` chain (``scan_in[8]``), which grows from 647 to 649 flops, so the
test program must shift two more cycles on that chain and the flag is no
longer arbitrary after a scan test. The eight ``clk`` chains keep 1,248
flops each.

Release 2.1, the power recovery of the 1.2 GHz grade
----------------------------------------------------

Release 2.1 (``gdc_1200_lp``) is release 2.0's function at 833 ps with the
write clock of each line-cache memory gated by its write and the evaluator's
data path held while it has no work. Nothing changes at the pins: the
abstract equals 1.0's pin by pin (``make views`` compares it), the port
budgets, the clock's mean arrival target and the registers are those of 2.0,
and the outputs come in the same cycles. What changes is the power and the
supply current. Its views are built into ``build/gdc_1200_lp/final/views``
by ``make g1200lp-views`` (part of ``make views``), with the same names and
corners as 2.0's, and its constraints are 2.0's (``constraints/gdc_1200/``).

From the record run of 2.1 (``signoff run signoff/gdc_1200_lp.toml
--record``, run *ar-2.1*), power at TT on the workload:

=====================================  ==============================  ==============================
figure                                 release 2.0                     release 2.1
=====================================  ==============================  ==============================
power on the workload, TT              65.5 mW                         37.0 mW
supply current at 0.7 V                94 mA                           53 mA
macro powers for the static drop       1.7 and 0.9 mW                  1.7 and 0.9 mW (the limits')
mean ``clk`` arrival at SS             255 ps                          258 ps
flops on each ``clk`` scan chain       1,248                           1,250 (1,251 on chain 7)
=====================================  ==============================  ==============================

The seventeen new flops of the evaluator sit on the ``clk`` chains, so the
test program shifts two more cycles on each (three on chain 7). A bank's write clock now runs only in its
write cycles and in scan shift, so the SoC's supply sees the line cache's
current in bursts with the source beats rather than in every cycle.

Release 3.0, the area derivative of the 1.2 GHz grade
------------------------------------------------------

Release 3.0 (``gdc_1200_small``) is release 2.1's function, RTL and
constraints at 833 ps in a die of 161.568 x 100.98 um (16,315.1 um2), for
the SoC's slots of 16,400 um2. The outline and every pin coordinate change.
The pins do not change otherwise: each keeps its edge, layer, size and order
along the edge, so a neighbour's bus runs in the same sequence.
``make views`` compares 3.0's abstract with 1.0's by edge, layer and order.
The new coordinates are in the abstract and in ``doc/pins_3_0.tcl``
(generated from the routed DEF by ``scripts/pin_table.py``). Its views are
built into ``build/gdc_1200_small/final/views`` by ``make gsmall-views``.

=====================================  ==============================  ==============================
figure                                 release 2.1                     release 3.0
=====================================  ==============================  ==============================
die (um)                               172.260 x 108.540               161.568 x 100.980
die area                               18,697.1 um2                    16,315.1 um2
west pins (160, M4), y span            38.32 to 83.82 um               34.09 to 76.28 um
east pins (91, M4), y span             3.76 to 21.90 um                3.47 to 20.89 um
south pins (105, M5), x span           1.07 to 165.42 um               0.97 to 155.15 um
``clk`` pin, x                         86.124 um                       80.796 um
supply straps (M9), pitch and offset   10.8 um, from the core origin   the same
power on the workload, TT              37.0 mW                         37.0 mW
supply current at 0.7 V                53 mA                           53 mA
mean ``clk`` arrival at SS             258 ps                          251 ps
flops on each ``clk`` scan chain       1,250 (1,251 on chain 7)        the same
=====================================  ==============================  ==============================

(3.0 figures from its record run, ``signoff run signoff/gdc_1200_small.toml
--record``, run *ar-3.0*; pin spans from the routed DEF.) The port budgets, the
registers, the cycle behaviour, the scan chains and the reset and clock
rules are 2.1's. The supply feed points of the sign-off stay on the same
43.2 um array from the core's origin, 12 a rail, so the upper grid lands as
for 2.1 and the static drop is 1.04%.

Release 4.0, the four-lane part of the 1.2 GHz grade
-----------------------------------------------------

Release 4.0 (``gdc_1200_x4``) is release 2.1's function with four lanes at
833 ps, as a drop-in for 2.1: the outline (172.26 x 108.54 um), every pin
coordinate, the supply grid and its feed points, the port budgets and the
constraints are 2.1's, and ``make views`` checks that its abstract equals
1.0's pin by pin. Its views are built into ``build/gdc_1200_x4/final/views``
by ``make gx4-views``, with the same names as 2.1's. What changes for the
SoC:

=====================================  ==============================  ==============================
figure                                 release 2.1                     release 4.0
=====================================  ==============================  ==============================
ID, bits [7:0]                         2                               4
output rate on the workload            0.9665 pixels a lane a cycle,   0.8695 pixels a lane a cycle,
                                       2.32 Gpixel/s at 1.2 GHz        4.17 Gpixel/s at 1.2 GHz
unstalled latency, coordinate to       9 cycles                        8 cycles
east output register
power on the workload, TT              37.0 mW                         49.2 mW
supply current at 0.7 V                53 mA                           70 mA
mean ``clk`` arrival at SS             258 ps                          259 ps
flops on each ``clk`` scan chain       1,250 (1,251 on chain 7)        1,384
timing models                          ``gdc_1200_lp/final/views/``    ``gdc_1200_x4/final/views/``
=====================================  ==============================  ==============================

(4.0 figures from its record run, ``signoff run signoff/gdc_1200_x4.toml
--record``, run *ar-4.0*; the latency from the own latency check on the RTL.) The output
groups keep their format: at four lanes one group of four pixels leaves in
every beat that ``pix_ready`` takes, where two lanes need two beats, so a
consumer that aligns views by cycle count must allow for the one cycle less
of latency. The static drop at the sign-off's feed points is 1.41% (2.1:
0.97%). The memory power, and with it the power and current, rests on the
memories' typical-only views and the limits' macro powers, so these figures
are estimates.

Release 5.0, the interrupt and start queue
------------------------------------------

Release 5.0 (``gdc_1200_x4_irq``) is release 4.0's four-lane part at 833 ps
with an interrupt output and a START queue one deep, so that views can run
back to back from an interrupt-driven driver. The outline (172.26 x 108.54
um), the supply grid and its feed points, the port budgets and every pin of
4.0 stay at the same coordinates, and ``make signoff`` checks that its
abstract equals 1.0's pin by pin with ``irq`` the one pin added. Its views
are built into ``build/gdc_1200_x4_irq/final/views`` by ``make gx5-views``,
with the same names as 4.0's, and its constraints are in
``constraints/gdc_1200_x4_irq/``.

The added pin ``irq`` is on the south edge on M5 at x = 53.580 um, between
``apb_prdata[31]`` and ``apb_prdata[25]``. It leaves a ``pclk`` flop
through the gate that the APB reset closes, with a budget of 5 ns after
``pclk``, half the ``pclk`` period.

``irq`` is level-sensitive and active high. The interrupt controller should
take it on ``pclk`` or through its own synchronizer. The APB reset forces it
low as ``presetn`` falls, like ``apb_pready``.

The registers are in *Mousehole-GDC interface*: STATUS bit 5
(START_QUEUED), IRQ_STATUS at 0x070, IRQ_ENABLE at 0x074 and VERSION at
0x078, which reads 0x00000500. On 1.0 to 4.0 a read of 0x078 ends with
``apb_pslverr`` and returns 0, so a driver that probes VERSION must take a
bus error on the older parts.

A driver for back-to-back views runs like this:

1. At start-up it writes IRQ_ENABLE with START_TAKEN (bit 1), and FRAME_END
   (bit 0) if it counts frames by interrupt.
2. It writes the first view's configuration and CTRL with START.
3. On each interrupt it reads IRQ_STATUS and clears the bits it has seen by
   writing them back. On START_TAKEN it writes the next view's configuration
   and CTRL with START, which waits behind the running frame.
4. It bounds every wait by a view's length (15.7 us at four lanes) and then
   reads STATUS, because a reset drops a waiting START without an event.

While a START waits, configuration writes are refused with
``apb_pslverr``, so the driver must not write the next-but-one view early.
The handler has about 15 us from START_TAKEN to write 27 registers. With a
2 us interrupt latency the sequence run of the testbench gives 0.8844
pixels a lane a cycle over four views with the queue, 0.7763 when each view
is started from FRAME_END, and 0.6985 with a latency longer than a view
(``make sequence-figures``).

A driver written for 4.0 runs unchanged, as long as it never writes START
while BUSY is set and never enables the interrupt: it sees the same
registers, refusals and status. What changes for the SoC, from the record
runs of 4.0 and 5.0 (``signoff run signoff/gdc_1200_x4_irq.toml --record``,
runs *ar-4.0* and *ar-5.0*):

=====================================  ==============================  ==============================
figure                                 release 4.0                     release 5.0
=====================================  ==============================  ==============================
pins                                   358                             359 (``irq`` added)
output rate on the workload            0.8694 pixels a lane a cycle    0.8694 pixels a lane a cycle
output rate over four views from the   0.774 (each START after the     0.8844 (the START queued)
interrupt, 2 us latency                frame ends, by the plan)
power on the workload, TT              49.2 mW                         48.3 mW
mean ``clk`` arrival at SS             259 ps                          262 ps
mean ``pclk`` arrival at SS            203 ps                          154 ps
unstalled latency                      8 cycles                        8 cycles
flops on the scan chains               11,720                          11,737
timing models                          ``gdc_1200_x4/final/views/``    ``gdc_1200_x4_irq/final/views/``
=====================================  ==============================  ==============================

The memory power, and with it the
power, rests on the memories' typical-only views and the limits' macro
powers, so it is an estimate.

Clocks and resets
-----------------

=========  ======  ==============================================================
clock      period  notes
=========  ======  ==============================================================
``clk``    941 ps  core (833 ps in 2.0), enters at the center of the south edge on M5
``pclk``   10 ns   APB, asynchronous to ``clk``, south edge, west third
=========  ======  ==============================================================

Both clocks must run while either reset is asserted and until it is released,
because every flop except the reset synchronizers resets synchronously. The
resets assert asynchronously and need no timing at the SoC, and their minimum
lengths are in *Mousehole-GDC interface*, Resets. The source of requests and
beats must share ``rst_n`` with the block.

The constraints use 28 ps of setup and 8 ps of hold uncertainty and a 5%
derate both ways (10% on the memories). In the shift mode both clocks run at
10 ns with ``scan_en`` and ``test_mode`` high.

Port timing
-----------

Each budget is the part of the ``clk`` or ``pclk`` cycle that lies outside the
block, counted from the mean clock arrival at the block's registers: an input
budget is the delay from that edge to the pin, an output budget the time that
the SoC needs after the pin. Every port is driven by a ``BUFx2_ASAP7_75t_L``
and loaded with 5 fF. The hold budget of every port is 0.

===================================================  =====  ==================  ============
ports                                                dir    budget, ``func``    ``shift``
===================================================  =====  ==================  ============
``src_req_ready``, ``src_beat_*`` inputs             in     424 ps              5 ns
``src_req_*`` outputs, ``src_beat_ready``            out    424 ps              5 ns
``pix_ready``                                        in     470 ps              5 ns
``pix_*`` outputs                                    out    376 ps              5 ns
``apb_*`` inputs                                     in     5 ns                5 ns
``apb_*`` outputs                                    out    5 ns                5 ns
``scan_in[0..7]``, ``scan_out[0..7]``                both   half of ``clk``     5 ns
``scan_in[8]``, ``scan_out[8]``                      both   5 ns                5 ns
===================================================  =====  ==================  ============

The block's mean clock arrival will be reported from the routed database, and
the SoC's clock should reach the launching and capturing flops outside at the
same time. Two paths are asynchronous: ``rst_n`` forces ``src_req_valid``,
``src_beat_ready`` and ``pix_valid`` low within one ``clk`` period of its fall,
and ``presetn`` forces ``apb_pready`` (and from release 5.0 ``irq``) low within
one ``pclk`` period.

Placement and supplies
----------------------

The block is a 1.6:1 rectangle with its long axis west to east. The source
ports (``src_*``) are on the west edge, the output ports (``pix_*``) on the
east edge, and APB, clocks, resets and scan on the south edge. Its size is
derived in *Mousehole-GDC specification*, Floorplan, and the LEF will carry the
final figure.

``VDD`` and ``VSS`` are M9 straps, 2 um wide at a 10.8 um pitch, ground
first at 3.0 um inside the core and supply 3.0 um after it, over the whole
block. The SoC grid connects to them from above. Sign-off checks the block's
static drop with supply at points 43.2 um apart on every fourth pair of
straps, so the SoC must feed at least those. The block keeps its drop within
3% per rail measured from its M9 pins, assuming 1.5 mW for each cache macro
and 0.8 mW for each node macro, and it uses 1.77% on VDD and 1.67% on VSS
(``runs/signoff_release.rst``). The SoC's drop down to those pins adds to it
and must be budgeted at the SoC level, within the remaining 1.2%.

Signals inside the block use M1 to M7, and M8 and M9 carry only the supply
mesh, so no SoC signal can be routed over the block.

Source duties
-------------

The memory controller that answers the west port must:

* return the beats of every request in request order, and the beats of one
  request in word order, because beats carry no tag;
* share ``rst_n`` and drop every accepted request and every undelivered beat
  when it falls;
* expect up to two fill units of requests outstanding, and any number of
  requests accepted before their beats are sent.

The throughput figure in the specification assumes that the source answers a
request 16 cycles after accepting it and then sends one beat a cycle. A slower
source lowers the throughput and changes nothing else.

Scan
----

Scan is full, with nine chains: ``scan_in[0]`` to ``scan_in[7]`` and
``scan_out[0]`` to ``scan_out[7]`` on ``clk``, and ``scan_in[8]`` and
``scan_out[8]`` on ``pclk``. The ``clk`` flops are cut into eight chains of
equal length, and the run records give the lengths of each placement. ASAP7
scan flops have only QN, so every chain inverts, and the test program must
count the inversions of each chain.

For shift, ``scan_en`` and ``test_mode`` are high and both clocks run at
10 ns. With ``test_mode`` high, each reset pin drives its reset directly, so
the reset synchronizers, which are outside the chains, are bypassed and the
tester controls the resets. In functional operation both pins must be low.
The spare flops are outside the chains too. In release 1.1 two of them hold
OVERFLOW_SEEN and the last cycle's BUSY, so the test program must treat the
capture of ``apb_prdata[4]``'s flop as unknown, and the flag is undefined
after a scan test until the next reset.

Latency to the view blender
---------------------------

The view blender east of the block aligns views by cycle count, so the block
keeps a fixed pipeline. At two lanes, with no stall, every group reaches the
east output register exactly 9 ``clk`` cycles after its first pixel entered the
lane's coordinate register. With stalls, the cycles between the two in which
no stall cause is set never number more than 9, the specification's limit.
Back-pressure on ``pix_ready`` sets the skid cause only once the skid register
beside the output register is full. The pipeline is the same for every group,
every frame and both instances, and the ID register reads the lane count. An
assertion checks the count in every simulation. At two lanes no stage can be
added on this path without breaking the contract.
