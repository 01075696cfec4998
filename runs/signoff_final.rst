Whole sign-off run after RTL freeze
===================================

The whole sign-off command ran on the final database of commit 41d3f0a (make
views, ECO included), with ``--record``, in about 35 minutes at eight cores.
It ended SIGNOFF FAIL with 24 checks passed. The lines that are not plain
passes::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 43 s
    PASS  grid         7 of 7 items passed, 52 s
    PASS  size         2 of 2 items passed, 56 s
    PASS  structure    7 of 7 items passed, 66 s
    PASS  design       14 of 14 items passed, 75 s
    PASS  lvs          7 of 7 items passed, 257 s
    PASS  parasitics   3 of 3 items passed, 272 s
    FAIL  electrical   12 of 13 items passed, 272 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[1]
    PASS  slack        42 of 42 items passed, 274 s
    PASS  corners      11 of 11 items passed, 274 s
    PASS  equiv        6 of 6 items passed, 317 s
    OPEN  crossings    6 of 7 items passed, 605 s
            fail reset/rst_n: rst_n to u_apb_regs.apb_prdata[3]: stage 1 of 2 (u_apb_regs.apb_prdata[3]) must feed one flip-flop of its own clock and nothing else, and feeds apb_prdata[3], rst_n to u_apb_
    PASS  coverage     3 of 3 items passed, 1214 s
    PASS  routing      5 of 5 items passed, 1343 s
    PASS  power        4 of 4 items passed, 1438 s
    FAIL  ir           1 of 2 items passed, 1717 s
            fail drop/VDD: 3.0453 % (at most 3), 21.3 mV at clkbuf_leaf_42_clk (75.006, 105.57)
    PASS  bench        16 of 16 items passed, 1816 s
    PASS  macros       11 of 11 items passed, 1818 s
    ERROR mutants      0 of 1 items passed, 1844 s
            error run: with no mutant on, run test=reset_lengths of gdc_tb does not pass on the RTL as Yosys reads it: BENCH FAIL START with a core reset -5.581 ns after its setup edge: apb_pslverr 1 (at 
    PASS  gatesim      24 of 24 items passed, 1851 s
    PASS  drc          3 of 3 items passed, 1876 s
    PASS  rtl          7 of 7 items passed, 1896 s
    PASS  exceptions   3 of 3 items passed, 2100 s
    PASS  constrained  19 of 19 items passed, 2101 s
    PASS  clocks       16 of 16 items passed, 2101 s
    PASS  sdc          21 of 21 items passed, 2102 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL gdc (not signed off): 24 passed; failed: mutants, ir, electrical; open: crossings; not applicable: frozen, antenna, rebuilt, levels, faults, record

Main figures: setup slack +19.0 ps at the slow corner and hold slack +9.8 ps
at the fast one in the functional mode, clock skew 27 ps, clock slew 28 ps,
55,458 placed cells (43,940 logic cells), 64.8% placed utilization, power
57.0 mW on the workload at the typical corner, of which 40.7 mW in the
macros, static drop 3.05% on VDD, coverage 99.2% of lines and 98.5% of
branches, workload 0.9665 pixels per lane per cycle.

Causes and fixes
----------------

The reset crossing in ``pclk``: the core reset, asserted asynchronously
through its synchronizer, reached STATUS read data, ``apb_pslverr`` and the
start refusal through logic, so each of those flops counted as the first stage
of a synchronizer. Commit f412053 registers CORE_RESET straight after its
synchronizer, and the core reset's minimum length rises to 30 ns.

The port buffer: ``scan_out[1]`` was driven by a scan flop with no buffer,
because the port buffer step covered only inputs. It covers outputs since
commit f412053.

The mutant check errored with no mutant on, because the run read the
testbench after it had been changed for the registered CORE_RESET, while the
RTL it read was the older one. The check passed at commit 465cc5f.

The static drop on VDD misses by 0.05 points at a clock leaf buffer near the
north edge. It is open.

None of these fixes has been through layout and a whole sign-off run yet.

After the fixes
---------------

The layout was rebuilt from commit f412053 (``make views``, about five
minutes) and the two failing groups were run again with ``--only
crossings,electrical``. Both passed on every item; the only failures were the
two pending rows, which the command asks to remove because nothing fails under
them any more::

    fail pending/reset/rst_n: nothing fails under the pending row gdc:crossings:reset/rst_n: remove the row
    fail pending/port_buffers: nothing fails under the pending row gdc:electrical:port_buffers: remove the row

The port buffer step buffered ``scan_out[0]``, ``scan_out[4]``, ``scan_out[8]``,
``src_beat_valid`` and ``test_mode``. The own checks passed again on this
layout (scan shift over 10,631 flops, reset from all-X, utilization, latency 9,
the stall report). The static drop and the other checks were not re-run on it.

The mutant check was run again as part of ``make ci`` on commit c616de9. It
passed; the only pending row it met, for the errored whole run, had nothing
left under it and was removed. The two survivors are the two that change no
port at two lanes (``tb/README.rst``)::

    FAIL  mutants      2 of 3 items passed, 1218 s
            fail pending/*: nothing fails under the pending row gdc:mutants: remove the row
            note: survivor 96 (control): rtl/leaf_queue.sv:139: u_curve_check.u_queue.stall stuck at 0 in '!stall' ...
            note: survivor 107 (control): rtl/cache_window.sv:40: 'req_tag[i] == r_tag' stuck at 0 ...
