Whole sign-off run on the release layout
========================================

The whole sign-off command ran with ``--record`` on the final database built
from commit 159d21b: the widened supply mesh, scan chains grouped by clock
gate and stitched before the main placement, the outline frozen at
170.10 x 106.38 um, and the testbench whose sequences run in processes of
their own. It took 20 minutes at eight jobs and ended::

    SIGNOFF PASS gdc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lines worth keeping from the report::

    PASS  crossings    7 of 7 items passed, 148 s
            note: listed with a reason, and not verified: other/rst_n
    PASS  slack        42 of 42 items passed, 409 s
            note: paths that touch fakeram7_128x64, fakeregfile_128x64 are estimates: the timing views are typical only
    PASS  rtl          7 of 7 items passed, 852 s
            note: not a full proof: 504 of 33388 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 941 s
            note: the deck ran on 40 of the die's 198 windows; --seed draws others
            note: 34899 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1070 s
    PASS  ir           2 of 2 items passed, 1185 s

==================================  ================================================
figure                              value
==================================  ================================================
setup, func, SS                     +36.2 ps (``u_line_cache.out_side`` to a lane's
                                    ``luma_top``)
hold, func and shift, FF            +9.0 ps (a scan link in ``u_line_cache``)
setup, shift, SS                    +726 ps
output setup, func, SS              +129 ps
port skew, clk                      12.5 ps (at most 47 ps)
clock skew, slew, latency (SS)      33.1 ps, 28.4 ps, 258 ps
placed cells                        49,136 (43,803 logic cells)
placed utilization                  62.0%
core                                170.10 x 106.38 um
power, workload at TT               56.9 mW (40.7 mW in the macros, 1.4 mW leakage)
static drop                         VDD 1.77%, VSS 1.67%
coverage                            99.2% of lines, 98.5% of branches
mutants                             30 of 30, and 18 of 20 in control logic
router violations, DRC              0, 0
wire length                         404,736 um
==================================  ================================================

Against the run on the widened mesh (``runs/signoff_mesh.rst``) the scan
order saved 6,244 placed cells and 481 um2 of cell area, and setup slack
stayed within 2 ps. The testbench change cut the bench build from about 11
minutes to half a minute, and the function groups of CI now take about 4
minutes instead of 25.

A first release run on the database of commit 8d287a3, with the chains
stitched after global placement, had also passed (setup +23.8 ps, hold
+8.5 ps, 48,909 placed cells), but global routing had ended with 146 tracks
of overflow, so the stitch was moved before the main placement
(``runs/scan_order.rst``) and the run repeated.

Not checked by this run: the scan mode beyond its timing (the project's scan
shift simulation, ``runs/checks_release.rst``, takes it through every chain),
the 158 DRC windows that the deck did not draw, and the 504 compare points of
the RTL comparison that rest on random cycles. For those points the chain of
proofs still holds: ``equiv`` proves the final netlist equal to the
synthesized one, and the synthesized netlist, unchanged since, was proved
equal to the RTL by hand in 68 s with the job of ``make equivalence``
(``runs/equivalence.rst``). Both hold ``scan_en`` at 0.

Clean rebuild
-------------

``make signoff THREADS=8`` then ran in a clean clone of commit 19d841b, with
an empty home folder: synthesis, the layout at its fixed four threads, the
ECO, the views, the project's own checks (all passed) and the sign-off
command without ``--record``. It took 23 minutes and ended::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS gdc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The final DEF of the clone has the same checksum as that of the recorded
run, so the layout repeats exactly. The two GDS files have the same size and
differ in 1,242 bytes, the creation dates of their structures. The lock check
was not applicable in the clone, and it passed in the recorded run.
