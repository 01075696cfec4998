Scan chains grouped by clock gate
=================================

After the supply mesh run (``runs/supply_mesh.rst``) the final netlist held
55,390 cells, of which 7,392 were hold buffers, and 5,479 of those drove a
scan input. The chains were stitched in one serpentine over the die, so two
neighbours in a chain often hung on different clock gates. In the shift mode
at the fast corner such a path has about 30 ps of clock-to-output against
8 ps of uncertainty, and the 5% derate applies to every clock buffer after the
point where the two clock paths split. A typical unbuffered link between two
flops of one gate still kept 10 ps::

    u_line_cache.y_saved_word[42] -> u_line_cache.y_saved_word[56]/SI
      clock uncertainty              0.0080
      clock reconvergence pessimism -0.0165
      slack (MET)                    0.0099

Links between different gates shared only the trunk, lost another 5 to 15 ps
to the derate, and needed one or two buffers each.

The stitch now groups each clock's scan flops by the net on their clock pin
(the clock gate's output, or the clock itself), orders each group in a
serpentine, and takes the groups in the serpentine order of their centres.
The eight ``clk`` chains still hold 1,248 flops each and the ``pclk`` chain
647. The run was made from the floorplan in a separate build folder at four
threads.

=============================================  ==============  ==============
figure                                         one serpentine  by clock gate
=============================================  ==============  ==============
hold endpoints after the clock tree            4,917           378
hold buffers added at the clock tree           5,569           773
hold buffers in the final netlist              7,392           1,470
cells in the final netlist                     55,390          49,586
setup slack after routing, slow corner         +24.4 ps        +14.9 ps
hold slack after routing, fast corner          +10.3 ps        +9.0 ps
global route overflow (total)                  17              159
router violations                              0               0
design area                                    11,631 um2      11,288 um2
=============================================  ==============  ==============

The scan wires are longer, because groups overlap on the die and each makes
its own serpentine, so global routing demand rose from 29.2% to 31.9% and the
overflow count with it. Detailed routing was still clean. The scan shift
simulation passed on all nine chains (10,631 flops) and the floorplan check
passed.

Stitched before the main placement
----------------------------------

The chains were stitched after global placement, so the placement never saw
the scan wires. Grouped by clock gate they crowded two places: the west logic
beside the node macros (``u_curve_check.u_queue``, ``u_fill``,
``u_tile_setup``, about x = 28 to 45 um, y = 57 to 65 um) and the channel
between the south cache macros near x = 93 um. Global routing ended with 146
tracks of overflow there, at most 2 in one cell of its grid, which detailed
routing cleared.

Now a quick placement by wire length alone puts the flops in place before
the main placement (``flow/scan_first.tcl``), the chains are stitched on it,
and the timing- and routability-driven placement then runs with the scan
wires in. The run was judged in a separate build folder from the floorplan,
and the rebuild in the project's folder gave the same final DEF.

=============================================  ==============  ==============
figure                                         after           before
                                               placement       placement
=============================================  ==============  ==============
worst setup slack after placement              -12.6 ps        +21.2 ps
worst setup slack after global route           +4.8 ps         +11.8 ps
global route overflow (total tracks)           146             25
global routing usage                           31.5%           30.1%
hold buffers in the final netlist              1,044           1,189
cells in the final netlist                     48,919          49,146
setup slack after routing, slow corner         +17.2 ps        +27.3 ps
hold slack after routing, fast corner          +8.7 ps         +8.4 ps
router violations                              0               0
=============================================  ==============  ==============
