Clock trees and the memory clocks
=================================

These runs built the clock trees on the placed design of ``LANES = 2`` and
decided how the ten memories are clocked. Figures are at the slow corner with
wires estimated from placement, unless marked fast.

Memories taken off the tree and joined after it
-----------------------------------------------

The first runs took the 18 memory clock pins off their nets before the tree
was built and joined them to the register tree afterwards, as is usual where
the tree builder gives memories a tree of their own. Three ways of joining
were tried, and each clocked the memories late:

=====================================================  =====================  ==========================
memory clock pins joined to                            memory arrival (late)  register arrival (late)
=====================================================  =====================  ==========================
nearest leaf net of ungated registers                  343 to 499 ps          236 to 262 ps
own buffer, fed from a net one stage above the leaves  340 to 348 ps          236 to 262 ps
own buffer, fed from a net that clocks clock gates     296 to 330 ps          up to 305 ps
=====================================================  =====================  ==========================

Each memory clock pin loads 25 fF, as much as about 50 flops, and only nine
leaf nets clock ungated registers (almost every register sits behind one of
the 135 clock gates), so every join hung a long wire and a heavy load on a net
that also clocks registers. The third way also pulled registers on the shared
nets 40 ps late (``u_stall_ctrl.stall_skid_w`` at 305 ps).

Memories left on the tree
-------------------------

Built with the memory pins in place, the tree clocked the memories with the
registers::

    u_line_cache.u_bank_c00.u_macro/wclk  (clk ^) r 240.0:274.0
    u_line_cache.u_bank_y10.u_macro/rclk  (clk ^) r 249.3:285.9
    u_node_store.u_ram0.u_macro/clk       (clk ^) r 239.2:273.0
    [INFO CTS-0901]  Latency 237.3 - 268.0 ps, skew 30.6 ps

The tree builder treats the memories as sinks of the register tree and
balances them with the flops, so the pins now stay connected and no script
moves them. The read clocks of the cache and the node memory clocks come out
of their own clock gates (``u_gate_read``, ``u_gate_macro``), which the tree
balances like any other gate.

Hold repair and scan
--------------------

The layout flow reads the functional constraints with ``scan_en`` left free
(``constraints/layout.sdc``), so the flops' scan inputs get hold repair as
well. Of the first 5,853 hold buffers, 4,624 drive a scan input. With 30 ps
of clock-to-output at the fast corner, 8 ps of uncertainty, the scan input's
6 ps hold time and the 10 ps margin, a link needs a buffer once its capture
flop is clocked more than 6 ps after its launch flop, and neighbours in a
chain often sit on different leaves.

=========================  ==============  =============
figure                     first tree      final flow
=========================  ==============  =============
clk latency, skew          236-262, 26 ps  246-278, 32 ps
pclk latency, skew         181-188, 7 ps   175-197, 23 ps
hold buffers after tree    7,974           5,571
worst setup slack          +35.0 ps        +17.8 ps
worst hold slack (fast)    +9.9 ps         +10.0 ps
=========================  ==============  =============

Not settled: the hold margin of 10 ps costs most of the scan-input buffers,
and a smaller one was not tried.
