First routing of gdc
====================

The clock-tree database of ``LANES = 2`` was routed globally and in detail
three times. Each run went through the whole flow from the floorplan, which
takes about six minutes.

Memory pin access
-----------------

Global routing ended with no overflow against the real tracks (54, then 9
gcell edges over the adjusted capacity, all with free tracks), at +11.9 ps of
setup and +10.0 ps of hold. Detailed routing stopped with 2,116 violations,
all on M4 and M5 at the pin edges of six cache memories::

    Violations left: 1010 Metal Spacing on M4, 405 Lef58SpacingEndOfLine on M4,
    305 Lef58EolKeepOut on M4, 203 Corner Spacing on M4, 140 Short on M4, ...
    27 at ( 94.34 86.45 ) - ( 94.41 87.77 ): pins or wires hemmed in by
    obstructions or supply wires

The memory pins are 24 nm squares on M4, and the memory's own supply bars
start 24 nm behind them. Where an M5 track crossed a pin, the router dropped a
via onto the pin and added an M4 patch for minimum area, which reached into
the bars::

    - u_line_cache._01714_ ( u_line_cache.u_bank_c11.u_macro rdata_out[0] ) ...
      + ROUTED M4 ( 102450 1164 ) RECT ( 5 -12 55 12 )
      NEW M5 ( 102444 972 ) ( * 1164 )

Whether a pin edge was hit depended on where the M5 tracks fell against it,
so one of the four channel edges stayed clean. The final report then refused
to extract (``RCX-0577: 120 faults of the layout``). ``flow/pin_access.tcl``
now puts an M5 obstruction 30 nm deep along every memory pin edge before
global routing. The router leaves each pin on M4 and goes up outside the
memory. The next run had 6 violations left.

Back-to-back memories
---------------------

The last six were M1 to M3 spacing between the obstructions of ``c00`` and
``y01`` (and ``c10`` and ``y11``), which stood 10 nm apart because each
memory was snapped to the placement sites on its own. The two pairs now stand
one site apart (64 nm).

Results
-------

=========================  =============  =============  =============
figure                     first route    pin keep-out   pairs apart
=========================  =============  =============  =============
router violations          2,116          6              0
global route overflow      9 (adjusted)   6 (adjusted)   22 (adjusted)
worst setup slack          n/a            +25.9 ps       +23.8 ps
worst hold slack (fast)    n/a            +9.1 ps        +7.4 ps
final database             refused        not run        written
=========================  =============  =============  =============

Slack after detailed routing is from the flow's own extraction at both
corners. The design holds 10,634 flops, 979 clock buffers, 8,208 repair
buffers (about 6,700 for hold) and 3,388 taps, 58,591 cells besides fill, in
11,730 um2 of cells and memories (65% of the core).
