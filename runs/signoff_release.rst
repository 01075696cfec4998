Whole sign-off run on the release layout
========================================

The whole sign-off command ran with ``--record`` on the final database built
from commit 8d287a3: the widened supply mesh, scan chains grouped by clock
gate, the outline frozen at 170.10 x 106.38 um, and the testbench whose
sequences run in processes of their own. It took 22 minutes at eight jobs and
ended::

    SIGNOFF PASS gdc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lines worth keeping from the report::

    PASS  crossings    7 of 7 items passed, 251 s
            note: listed with a reason, and not verified: other/rst_n
    PASS  slack        42 of 42 items passed, 449 s
            note: paths that touch fakeram7_128x64, fakeregfile_128x64 are estimates: the timing views are typical only
    PASS  rtl          7 of 7 items passed, 932 s
            note: not a full proof: 502 of 33388 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 1035 s
            note: the deck ran on 40 of the die's 198 windows; --seed draws others
            note: 38202 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1168 s
    PASS  ir           2 of 2 items passed, 1284 s

==================================  ================================================
figure                              value
==================================  ================================================
setup, func, SS                     +23.8 ps (``src_beat_valid`` to
                                    ``u_fill.beat_address[6]``)
hold, func and shift, FF            +8.5 ps (inside ``u_curve_check.u_queue``)
setup, shift, SS                    +709 ps
output setup, func, SS              +84 ps (``src_req_valid``)
port skew, clk                      14.9 ps (at most 47 ps)
clock skew, slew, latency (SS)      40.4 ps, 27.8 ps, 259 ps
placed cells                        48,909 (43,803 logic cells)
placed utilization                  62.0%
core                                170.10 x 106.38 um
power, workload at TT               56.8 mW (40.7 mW in the macros, 1.4 mW leakage)
static drop                         VDD 1.75%, VSS 1.56%
coverage                            99.2% of lines, 98.5% of branches
mutants                             30 of 30, and 18 of 20 in control logic
router violations, DRC              0, 0
wire length                         421,849 um
==================================  ================================================

Against the run on the widened mesh (``runs/signoff_mesh.rst``) the scan
order saved 6,471 placed cells and 484 um2 of cell area, and cost 14 ps of
setup slack and 30,000 um of wire. The testbench change cut the bench build
from about 11 minutes to half a minute, and the function groups of CI now take
259 s instead of 1,506 s.

Not checked by this run: the scan mode beyond its timing (the project's scan
shift simulation, ``runs/checks_release.rst``, takes it through every chain),
the 158 DRC windows that the deck did not draw, and the 502 compare points of
the RTL comparison that rest on random cycles. For those points the chain of
proofs still holds: ``equiv`` proves the final netlist equal to the
synthesized one, and the synthesized netlist, unchanged since, was proved
equal to the RTL by hand in 68 s with the job of ``make equivalence``
(``runs/equivalence.rst``). Both hold ``scan_en`` at 0.

Clean rebuild
-------------

``make signoff THREADS=8`` then ran in a clean clone of commit b463153, with
an empty home folder: synthesis, the layout at its fixed four threads, the
ECO, the views, the project's own checks (all passed) and the sign-off
command without ``--record``. It took about 31 minutes and ended::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS gdc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The final DEF and the placed DEF of the clone have the same checksums as
those of the recorded run, so the layout repeats exactly. The lock check was
not applicable in the clone, and it passed in the recorded run.
