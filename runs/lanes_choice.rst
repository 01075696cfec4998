Lane count from the first full synthesis
========================================

The specification accepts two or four lanes and asks for the count that comes
nearest 50,000 placed cells. We synthesized and placed the whole block at
both counts with the same floorplan rules (outline at 54% utilization from the
synthesized area), and counted the placed cells in each placed DEF, taps left
out and the ten macros counted.

==========  ===============  ============  =============  =============  ======================
lanes       synthesis cells  placed cells  core (um)      placed WNS     workload, bench figure
==========  ===============  ============  =============  =============  ======================
4           54,917           58,240        181.7 x 113.7  -35.0 ps       0.8696 pixels/lane/cycle
2           45,125           48,485        170.1 x 106.4  -59.1 ps       0.9666 pixels/lane/cycle
==========  ===============  ============  =============  =============  ======================

Two lanes come nearest, 1,515 cells under 50,000 against 8,240 over at four,
so ``LANES`` is 2. The difference is the two lanes themselves (about 2,100
cells each) and the per-lane capture and side-payload registers of the line
cache. The evaluator (12,800 cells), the check with its leaf queue (7,200)
and tile setup (6,400) do not depend on the lane count.

Both placements above had the worst path in tile setup's cross term,
``corner -> shadow_gxy``, a subtraction feeding a three-input 34-bit sum. The
bracket ``P10 + P01 - P00`` is now summed while ``P01`` is read, so the last
corner meets one 27-bit subtraction. Placed again at two lanes:

=====================  ==========  ==========
figure                 before      after
=====================  ==========  ==========
synthesis cells        45,125      44,216
placed cells           48,485      47,385
worst setup slack      -59.1 ps    +14.3 ps
total negative slack   -392.8 ps   0
worst hold slack       27.3 ps     28.6 ps
=====================  ==========  ==========

These are placement figures at the slow corner with ideal clocks, estimated
wires, 5% derates, 28 ps uncertainty, scan flops and clock gates. The lane
count of four stays built and tested: every bench run passes at both counts.
