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
