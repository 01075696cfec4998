First synthesis and placement of gdc
====================================

This is the first run of the complete RTL through synthesis, floorplan, scan
insertion, global and detailed placement, at the slow corner (SS, 0.63 V,
100 C) with 5% derates, 28 ps setup uncertainty, ideal clocks and wires
estimated from placement.

Size and outline
----------------

Synthesis gave 55,271 cells (11,602 registers), of which 4.2% are SLVT. The
standard cells cover 8,202 um2 by their LEF sizes, against the plan's estimate
of 6,300 um2. With the 2,970 um2 of macros at 54% the core is 181.60 x 113.94 um
(20,692 um2), and the die 183.76 x 116.10 um, about 10% wider and taller than
the plan's 166 x 104 um.

===============  =======  =========
unit             cells    area um2
===============  =======  =========
u_proj_eval       12,807    1,687.5
u_line_cache      11,412    3,801.3
u_curve_check      7,178    1,562.2
u_tile_setup       6,490      938.9
u_fill             3,818      550.7
g_lane[0..3]       8,597    1,134.3
u_cdc              1,254      209.7
u_apb_regs         1,089      242.4
u_out_pack           563       90.1
u_tile_sched         309       44.0
u_node_store          66      696.1
others             1,688      134.4
total             55,271   11,091.5
===============  =======  =========

The areas include the macros (Liberty areas) of ``u_line_cache`` and
``u_node_store``.

Placement
---------

All 11,596 plain flops became scan flops and the six reset synchronizer flops
stayed. The chains hold 1,368 or 1,369 flops each on ``clk`` and 645 on
``pclk``. After detailed placement the cells fill 60% of the core, and the
floorplan check met all its targets.

=====================  ==========
figure                 value
=====================  ==========
worst setup slack      -29.9 ps
total negative slack   -575.3 ps
worst hold slack       +33.0 ps (ideal clocks)
=====================  ==========

The worst paths::

    clk -29.9  u_proj_eval.source_step[2] -> u_proj_eval.u_cordic_source.x[23]
    clk -27.1  u_curve_check.u_queue.gen_slot[1].slot_split32 -> u_tile_setup.corner[13]
    clk -26.7  u_proj_eval.source_step[2] -> u_proj_eval.u_cordic_source.x[17]

The first is 27 cells deep, and ``source_step[2]`` drives 47.6 fF, so its
clock-to-output alone takes 125 ps at a 234 ps slew. A copy of that step
register for each CORDIC would take most of the miss. The second crosses from
the leaf queue into tile setup.

Not run here: the clock tree, routing, hold at the fast corner and sign-off.
