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
