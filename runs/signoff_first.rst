First sign-off of the routed gdc
================================

Sign-off ran on the first clean routed database (0 router violations, port
buffers in place, memory pairs one site apart). A timing-only run came first,
to compare with the flow's own figures, and then one whole run with
``--record`` (``runs/signoff.csv``).

Timing against the flow
-----------------------

The flow's last extraction and sign-off agreed on hold and differed by 10 ps
on setup, in sign-off's favour:

==================================  ============  =========
figure                              flow          sign-off
==================================  ============  =========
worst setup slack, slow corner      +23.8 ps      +34.5 ps
worst hold slack, fast corner       +7.4 ps       +7.5 ps
==================================  ============  =========

The timing-only run failed one item::

    FAIL  electrical   12 of 13 items passed, 327 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: rst_n, src_beat_valid
    PASS  slack        42 of 42 items passed, 328 s
    PASS  clocks       16 of 16 items passed, 859 s
    PASS  exceptions   3 of 3 items passed, 859 s
    PASS  constrained  19 of 19 items passed, 859 s
    PASS  sdc          21 of 21 items passed, 859 s

Setup repair had taken out the buffers of both ports, because
``src_beat_valid`` starts a 424 ps port budget into ten levels of fill logic.
``flow/port_buffers.tcl`` now puts a buffer back on every input that still
reaches logic directly, once the last repair at global routing is done. It
costs that path 21 ps (+2.2 ps in the flow, +13.6 ps at sign-off).

The crossings run on the same netlist replaced two guessed names: the
overflow status flop is ``u_fill.overflow``, and the shift-mode entry for
``u_cdc.*`` and ``u_apb_regs.*`` matched nothing, because sign-off does not
search the shift mode.

Whole run
---------

::

    FAIL  structure    5 of 6 items passed, 59 s
            fail unread_input: 3 unread inputs not listed under [[allow]] what = "unread_input": apb_pwdata[29], apb_pwdata[30], apb_pwdata[31]
    FAIL  crossings    6 of 7 items passed, 947 s
            fail reset/rst_n: presetn reaches u_apb_regs.gen_word[10].u_gate_word.u_icg.ENA, which is no flip-flop, ... and 1334 more
    FAIL  ir           0 of 2 items passed, 2015 s
            fail drop/VDD: 8.5904 % (at most 3), 60.1 mV at u_line_cache.u_bank_c00.u_macro (81.832, 90.768)
            fail drop/VSS: 22.459 % (at most 3), 157 mV at u_line_cache.u_bank_c10.u_macro (81.832, 17.664)
    figures: bench_pixels_per_lane_cycle=0.9666 ... setup_slack_ns=0.013567 hold_slack_ns=0.007939 power_mw=57.32
    SIGNOFF FAIL gdc (not signed off): 25 passed; failed: structure, crossings, ir

Every other check passed, among them slack, clocks, electrical, routing, drc,
lvs, equiv, rtl, bench, gatesim, coverage and mutants.

**structure.** No register field lies above bit 28 of the APB write data, so
the three top bits are listed under ``[[allow]]`` with that reason.

**crossings.** Synthesis built the test-mode reset select of
``reset_sync`` as one OA222 with a consensus term, ``(~test_mode | rst_n) &
(test_mode | stage2_n) & (rst_n | stage2_n)``. With ``test_mode`` held at 0
the pin is still a structural input of the gate, so sign-off sees the raw
reset reach 1,337 flops and clock gate enables past the synchronizer. The
RTL needs the select as a kept cell behind a wrapper. It stays open.

**ir.** The four feed points of each rail stood in one row at y = 50 um. The
VSS points lay between M8 straps of their own net, and the drop analysis
carried all their current 20 um along the thin M9 strap, which set a floor of
110 mV under the whole rail::

    VSS {'Node0 Layer': 'M9', 'Node0 X location': '133.6800', 'Node0 Y location': '50.0000', ... 'Current': '2.284e-02'}

The feed points are now an area array at 43.2 um both ways, on M9 where it
crosses an M8 strap of its own net. That gave 3.67% (VDD) and 3.44% (VSS),
both at the cache memories in the middle third, 18 to 25 mV against 5 to 13
elsewhere. No M7 pair of the 21.6 um pitch crossed those memories, so their
supply ran about 10 um along the M6 straps. The M7 straps now stand at
10.8 um.

Hold after the denser grid
--------------------------

With M7 at half the pitch the routed design held +5.6 ps of setup and +3.0 ps
of hold at the fast corner (the write address of ``u_bank_y00``, against the
memory's 50 ps hold time). The ECO stage brought every end back to 8 ps:
ten ends missed it, and the repair added 751 hold buffers, routed clean.

A partial sign-off (every layout and timing check, power, drop, structure
and crossings) on the database after the ECO passed all but the reset
crossing::

    PASS  electrical   13 of 13 items passed, 333 s
    PASS  slack        42 of 42 items passed, 335 s
    PASS  routing      5 of 5 items passed, 851 s
    PASS  drc          3 of 3 items passed, 1085 s
    PASS  ir           2 of 2 items passed, 1496 s
    figures: ... cell_area_um2=8697 power_mw=57.07 setup_slack_ns=0.009252 hold_slack_ns=0.009992
    SIGNOFF FAIL gdc (not signed off): 15 passed; failed: crossings

==========================  =============  =============  =============
figure (sign-off)           whole run      feed points    after ECO
==========================  =============  =============  =============
worst setup slack           +13.6 ps       n/a            +9.3 ps
worst hold slack            +7.9 ps        n/a            +10.0 ps
IR drop, worst rail         22.46%         3.67%          2.83%
router violations           0              n/a            0
failed checks               structure,     ir             crossings
                            crossings, ir
==========================  =============  =============  =============

The "feed points" column is the drop on the old grid with the new feed
points. The RTL also changed between the whole run and the ECO (one reset
flop after each synchronizer), so the last column is a new synthesis and
layout too. On that database the bench, gate simulations, coverage, mutants,
equiv and rtl were not run again, and ``runs/signoff.csv`` holds the whole
run's figures. The drop passes with 3 mV to spare.
