Own checks on the release layout
================================

``make own-checks CHECKS_AFTER=final THREADS=4`` ran on the final database
built from commit 159d21b (scan chains grouped by clock gate and stitched
before the main placement, outline frozen at 170.10 x 106.38 um), the
database that the release sign-off run reads. All five passed in about 30
seconds. The checks and their broken inputs are described
in *Own checks on the placed design* (``runs/checks.rst``).

::

    PASS scan shift: 9 chains, 10631 flops, every bit as expected
    PASS reset synthesized: every control output known for 200 core cycles after reset
    PASS reset layout: every control output known for 200 core cycles after reset
    utilization at the floorplan         53.91%    54% +- 0.5%  ok
    SLVT share of placed cells            6.31%         <= 25%  ok
    placed cells 49136, of them SLVT 3101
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
stall_skid_w      1     87    2    770       252    233   418       560    100
stall_skid_m      1     48    8    716       337    151   393       603    59
stall_skid_e      1     18    0    763       229    189   408       552    94
stall_fill_m      1     35    8    686       367    127   376       620    46
stall_fill_e      1     9     0    697       295    251   373       587    129
stall_conflict_m  1     10    0    458       569    208   257       725    111
stall_conflict_e  1     9     0    679       313    231   365       595    119
row_origin        68    136   0    876       264    62    481       564    24
row_gradient      68    68    0    878       263    68    484       562    29
beat_step         68    136   0    1020      125    61    553       491    24
box\_             70    87    0    1003      152    76    548       505    36
all registers     1068  224   0    1126      30     61    629       426    24
================  ====  ====  ===  ========  =====  ====  ========  =====  ====

The skid cause reaches all ten memory enables. ``stall_fill_w`` and
``stall_conflict_w`` have no loads and are removed by synthesis, because no
west unit obeys those causes.

The SLVT share is 6.3%, against 3.6% on the layout of commit 41d3f0a.

``make check-faults CHECKS_AFTER=`` then ran each check on its broken copy of
this database, and each failed as it should (about 30 seconds)::

    fault: chain 2 is broken after 526 flops from scan_out: the chain starts at 1'b0
    FAIL scan shift: 3 faults
    FAIL reset broken: 4 control outputs unknown after reset
    fault: 26118 of 49136 placed cells (53.15%) are SLVT
    FAIL utilization: 1 faults
    fault: the skid cause reaches 9 memory enables, not 10
    FAIL stall report: 1 faults
    FAIL unstalled latency 10 cycles is over the limit of 9
    every check failed on its broken input

The latency check had no broken input before this layout. It now runs once
with ``tests/faults/latency_over.py`` in place of the simulator, which prints
the transcript of a workload run whose longest beat takes 10 cycles.

That stand-in tests how the check reads and judges the monitor's lines, not
the monitor itself. A stage added to the RTL would also trip the latency
assertion in ``out_pack``.
