Own checks on the release layout
================================

``make own-checks CHECKS_AFTER=final THREADS=4`` ran on the final database
built from commit 8d287a3 (scan chains grouped by clock gate, outline frozen
at 170.10 x 106.38 um), the database that the release sign-off run reads. All
five passed in 28 seconds. The checks and their broken inputs are described
in *Own checks on the placed design* (``runs/checks.rst``).

::

    PASS scan shift: 9 chains, 10631 flops, every bit as expected
    PASS reset synthesized: every control output known for 200 core cycles after reset
    PASS reset layout: every control output known for 200 core cycles after reset
    utilization at the floorplan         53.91%    54% +- 0.5%  ok
    SLVT share of placed cells            6.52%         <= 25%  ok
    placed cells 48909, of them SLVT 3187
    PASS utilization and threshold voltage mix
    PASS latency: 9 unstalled cycles at most, limit 9
    PASS stall report written to build/gdc/checks/stall_report.txt

The reset check held ``rst_n`` low for 30 ns and ``presetn`` for 10 ns, the
minimum lengths of *Mousehole-GDC interface*, Resets. ``pix_last`` was known
from 10.4 ns, inside the core reset, and the other five control outputs from
the first edge of their clock.

Stall and broadcast nets, from the routed parasitics with propagated clocks,
one timer session a corner (times in ps):

================  ====  ====  ===  ========  =====  ====  ========  =====  ====
driver group      regs  ends  mem  slow arr  setup  hold  fast arr  setup  hold
================  ====  ====  ===  ========  =====  ====  ========  =====  ====
stall_skid_w      1     87    2    802       217    172   431       528    70
stall_skid_m      1     48    8    750       303    136   408       590    50
stall_skid_e      1     18    0    645       342    201   350       608    102
stall_fill_m      1     35    8    727       326    119   398       601    41
stall_fill_e      1     9     0    593       394    226   329       629    120
stall_conflict_m  1     10    0    448       579    190   254       730    100
stall_conflict_e  1     9     0    594       393    224   329       629    119
row_origin        68    136   0    854       282    53    469       571    20
row_gradient      68    68    0    866       272    68    468       574    27
beat_step         68    136   0    1001      138    65    541       499    24
box\_             70    86    0    959       186    82    520       523    40
all registers     1068  224   0    1111      34     53    626       421     20
================  ====  ====  ===  ========  =====  ====  ========  =====  ====

The skid cause reaches all ten memory enables. ``stall_fill_w`` and
``stall_conflict_w`` have no loads and are removed by synthesis, because no
west unit obeys those causes.

The SLVT share is 6.5%, against 3.6% on the layout of commit 41d3f0a.

``make check-faults CHECKS_AFTER=`` then ran each check on its broken copy of
this database, and each failed as it should (26 seconds)::

    fault: chain 2 is broken after 494 flops from scan_out: the chain starts at 1'b0
    FAIL scan shift: 3 faults
    FAIL reset broken: 4 control outputs unknown after reset
    fault: 26048 of 48909 placed cells (53.26%) are SLVT
    FAIL utilization: 1 faults
    fault: the skid cause reaches 9 memory enables, not 10
    FAIL stall report: 1 faults
    every check failed on its broken input

The latency check had no broken input until then. It now runs once with
``tests/faults/latency_over.py`` in place of the simulator, which prints the
transcript of a workload run whose longest beat takes 10 cycles, and it
fails::

    FAIL unstalled latency 10 cycles is over the limit of 9

That stand-in tests how the check reads and judges the monitor's lines, not
the monitor itself. A stage added to the RTL would also trip the latency
assertion in ``out_pack``.
