Own checks on the placed design
===============================

These checks cover what the sign-off command does not measure: scan shift
through every chain, reset from all-X, utilization and the SLVT share, the
unstalled latency and the timing of the stall and broadcast nets. They ran with
``make own-checks THREADS=4`` on the synthesized netlist and the placed design
of the flow through detailed placement. No routed database existed yet, so
every layout figure below comes from the placed design, and the stall report is
a placement estimate with ideal clocks. All five passed in about 25 seconds.
Each was then run once on a deliberately broken input from ``tests/faults/``
(``make check-faults``), and each failed there as it should.

Scan shift
----------

The chains are traced in the placed netlist from each ``scan_out`` back to its
``scan_in``, and then a pseudo-random stream of 2,560 bits (twice the longest
chain plus 64) is shifted through all nine at once in the simulator, with
``scan_en`` and ``test_mode`` high and both clocks at 10 ns. Every ASAP7 scan
flop drives its successor from QN, so a chain inverts when its flop count is
odd. The expected output is the input delayed by the flop count and inverted
by its parity. The trace also requires every scan flop to sit on exactly one
chain, clocked from the chain's own port, with ``scan_en`` on its SE pin.

=====  =====  =====  ========  ============  ======
chain  clock  flops  inverts   bits checked  errors
=====  =====  =====  ========  ============  ======
0      clk    1247   yes       1314          0
1..7   clk    1248   no        1313          0
8      pclk   645    yes       1916          0
=====  =====  =====  ========  ============  ======

With ``tests/faults/scan_chain_cut.py`` the scan input of one flop in the
middle of chain 7 is tied low. The check then fails on three counts::

    fault: chain 7 is broken after 104 flops from scan_out: the chain starts at 1'b0
    fault: 1144 scan flops are on no chain, the first g_lane[0].u_lane.position[0]$_DFF_P_
    fault: chain 7: 1240 of 2457 bits differ, first error at cycle 104, no delay matches

Reset from all-X
----------------

The synthesized and the placed netlist start from all-X in the four-state
simulator, with ``rst_n`` low for 20 ns and ``presetn`` low for 10 ns. The
interface specification gives no minimum reset length yet, so these are the
default lengths of the check (the testbench uses 40 ns for both). Every other
input is held low except ``pix_ready`` and ``src_req_ready``, which are high.
The six control outputs are sampled at every falling edge of either clock for
200 core cycles after the later release. Both netlists gave the same result.

==============  ===============  =====================
output          known from (ns)  unknown after release
==============  ===============  =====================
src_req_valid   0.941            0
src_beat_ready  0.941            0
pix_valid       0.941            0
pix_last        9.410            0
apb_pready      6.587            0
apb_pslverr     6.587            0
==============  ===============  =====================

``pix_last`` is a payload register that no reset forces, so it takes ten core
cycles to settle, which is still inside the reset. With
``tests/faults/reset_pin_cut.py`` the set pins of both core reset synchronizer
flops are tied high, so the core never sees ``rst_n``. Then
``src_req_valid``, ``src_beat_ready``, ``pix_valid`` and ``pix_last`` stay X
for the whole run and the check fails.

Utilization and threshold voltage mix
-------------------------------------

Utilization is the synthesized cell and macro area by LEF size over the core
spanned by the placement rows. The SLVT share counts placed standard cells
without taps, fillers and decaps.

====================================  ======  =============
figure                                value   limit
====================================  ======  =============
utilization at the floorplan          53.99%  54% +- 0.5%
SLVT share of placed cells            14.40%  at most 25%
placed utilization, after repair      59.87%
====================================  ======  =============

The core is 170.100 x 106.380 um, with 6,800.4 um2 of cells and 2,969.5 um2 of
macros. ``tests/faults/slvt_swap.py`` renames every second LVT cell of a DEF
copy to its SLVT twin, and the check fails at 55.50% SLVT.

Unstalled latency
-----------------

A measure at the ports would not be sound, because the coordinate register is
inside the lanes. The check therefore runs the testbench's ``workload`` case on
RTL with a monitor bound into ``out_pack``. The monitor reads the packer's own
latency counters (the ones its assertion uses) and records, for every lane beat,
the unstalled edges from the beat's load into the lane coordinate register to
its group's load into the east output or skid register. The limit is 9.

======  ==========
cycles  lane beats
======  ==========
5       4
6       4
7       270
8       16,380
9       16,110
======  ==========

All 16,384 groups were measured, and the longest is 9 cycles, so the check
passes with no margin. Note that the specification counts 7 cycles at two
lanes. At two lanes the first pixel pair waits in the half-group register and
takes 9, and the second pair takes 8. Either the count in the specification or
the RTL is two stages apart, and this should be resolved before the routed
run, because it leaves no room for wire pipelining. The bench gave 0.9666
pixels per lane cycle in the same run.

No broken input was made for this check. Any RTL change that adds a stage
would also trip the assertion in ``out_pack``.

Stall and broadcast nets
------------------------

One timer session runs at each corner (SS and FF libraries, the single typical
view of the memories at both). Stall endpoints are the clock gate enables and
the memory read enables (``ce_in``, ``ren_in``), and broadcast endpoints are
the registers of the lanes. Figures are in ps, from placement estimates with
ideal clocks.

================  ====  ====  ===  ========  =====  ====  ========  =====  ====
driver group      regs  ends  mem  slow arr  setup  hold  fast arr  setup  hold
================  ====  ====  ===  ========  =====  ====  ========  =====  ====
stall_skid_w      1     85    2    474       397    171   251       641    85
stall_skid_m      1     40    8    438       425    134   233       630    61
stall_skid_e      1     18    0    316       546    140   163       726    68
stall_fill_m      1     27    8    430       433    129   228       635    60
stall_fill_e      1     9     0    233       629    123   122       768    61
stall_conflict_m  1     10    0    184       677    104   99        789    54
stall_conflict_e  1     9     0    233       630    121   122       768    59
row_origin        68    144   0    605       279    42    332       566    16
row_gradient      68    72    0    640       244    44    346       552    17
beat_step         68    169   0    774       116    41    419       482    15
box\_             70    94    0    654       228    47    349       549    19
all registers     1068  292   0    820       64     40    473       425    15
================  ====  ====  ===  ========  =====  ====  ========  =====  ====

``stall_fill_w`` and ``stall_conflict_w`` are not in the netlist. No west unit
obeys the fill or conflict cause, so synthesis removes them as unloaded. The
skid replicas reach all ten memory enables. ``coord_jump`` is decoded from
several tile setup registers and has no register of its own, so it is covered
by the row for every register of ``u_tile_setup``. With
``tests/faults/memory_enable_cut.py`` one cache macro's read enable is taken
off its net in a DEF copy, and the report fails because the skid cause then
reaches only 9 of the 10 memory enables.

Not checked
-----------

* Nothing ran on a routed database. Once one exists the checks take the final
  netlist and DEF, and the stall report reads its SPEF or extracts its wires.
  Neither of those two parasitic paths has run yet.
* The reset lengths are the defaults of the check and must follow the
  specification once it states them (``CORE_RESET_NS``, ``APB_RESET_NS``).
* The latency check has no broken input of its own.

On the routed database
----------------------

The same checks ran with ``make own-checks CHECKS_AFTER=`` on the final
database of commit 41d3f0a (after ``make views``, ECO included). All five
passed:

::

    PASS scan shift: 9 chains, 10630 flops, every bit as expected
    PASS reset synthesized: every control output known for 200 core cycles after reset
    PASS reset layout: every control output known for 200 core cycles after reset
    utilization at the floorplan         53.98%    54% +- 0.5%  ok
    SLVT share of placed cells            3.56%         <= 25%  ok
    placed cells 55458, of them SLVT 1977
    PASS utilization and threshold voltage mix
    PASS latency: 9 unstalled cycles at most, limit 9
    PASS stall report written to /work/main/build/gdc/checks/stall_report.txt

The stall and broadcast report, with the routed parasitics and propagated
clocks, one timer session per corner (times in ps):

::

    
    driver group        regs  ends  mem  slow arr   setup   hold  fast arr   setup   hold
    stall_skid_w           1    87    2       723     252    164       384     565     67
    stall_skid_m           1    48    8       702     362    163       387     617     55
    stall_skid_e           1    18    0       671     342    173       364     609     90
    stall_fill_w                 removed by synthesis, no loads
    stall_fill_m           1    35    8       701     365    168       387     617     57
    stall_fill_e           1     9    0       629     384    213       343     629    110
    stall_conflict_w             removed by synthesis, no loads
    stall_conflict_m       1    10    0       435     595    204       243     740    105
    stall_conflict_e       1     9    0       644     369    224       350     623    115
    row_origin            68   138    0       923     222     53       504     542     21
    row_gradient          68    74    0       889     258     47       485     562     18
    beat_step             68   165    0      1044     110     48       569     483     19
    box_                  70    97    0       992     154     37       539     511     13
    all_registers       1068   313    0      1120      31     37       630     420     13

The farthest endpoint of the skid cause is a cache memory read enable in the
middle and a leaf queue clock gate in the west. Every group meets setup by at
least 31 ps at the slow corner and hold by at least 13 ps at the fast one.
