Whole sign-off run on the widened supply mesh
=============================================

The whole sign-off command ran on the final database built from commit
12c5496 (widened M8/M9 mesh, scan chains still in one serpentine), with
``--record``, in 44 minutes at eight jobs while other work shared the
machine. It ended::

    SIGNOFF PASS gdc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lines worth keeping from the report::

    PASS  crossings    7 of 7 items passed, 648 s
    PASS  electrical   13 of 13 items passed, 277 s
    PASS  ir           2 of 2 items passed, 2625 s
    PASS  mutants      2 of 2 items passed, 2547 s
            note: survivor 96 (control): rtl/leaf_queue.sv:139: u_curve_check.u_queue.stall stuck at 0 ...
            note: survivor 107 (control): rtl/cache_window.sv:40: 'req_tag[i] == r_tag' stuck at 0 ...
    PASS  rtl          7 of 7 items passed, 2559 s
            note: not a full proof: 502 of 33388 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 2365 s
            note: the deck ran on 40 of the die's 198 windows; --seed draws others
            note: 34911 markers lie in 13 rules that stock blocks break too, and are not judged

================================  ===================================================
figure                            value
================================  ===================================================
setup, func, SS                   +38.0 ps (``u_proj_eval.azimuth_load`` to the
                                  azimuth CORDIC)
hold, func and shift, FF          +9.9 ps (a scan link in ``u_line_cache``)
setup, shift, SS                  +706 ps
port skew, clk                    12.0 ps (at most 47 ps)
clock skew, slew                  31.5 ps, 28.8 ps
placed cells                      55,380 (43,803 logic cells)
placed utilization                64.8%
core                              169.83 x 106.38 um
power, workload at TT             57.2 mW (40.7 mW in the macros)
static drop                       VDD 1.80%, VSS 1.78%
coverage                          99.2% of lines, 98.5% of branches
mutants                           30 of 30, and 18 of 20 in control logic
router violations, DRC            0, 0
================================  ===================================================

This was the first whole run to pass. Two things were changed after it: the
scan chains were regrouped by clock gate (``runs/scan_order.rst``), which
removes about 5,900 hold buffers, and the outline was frozen at the RTL freeze
figure of 170.10 x 106.38 um, because the floorplan had been deriving it
again from each netlist. Both change the layout, so the run had to be
repeated on it (``runs/signoff_release.rst``).

Not checked by this run: the scan mode beyond its timing, which the project's
own scan shift simulation takes through every chain, and the 158 DRC windows
that the deck did not draw.
