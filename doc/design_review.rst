Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
saw only the requirements and the plan. Each finding below came with a worked
failing case. The plan was changed where the table says so, and every row names
the test or run that covers it. A second set of cases (S1 to S5) was found later
by reading the plan against the requirements.

Testbench runs are named by the testbench's ``+test`` argument, and the unit
benches by their source file in ``tb/unit`` without its extension.

========  ========  ===========================================================  ==================================================  ==========================================
finding   severity  failing case                                                 fix, or reason for none                             covering test or run
========  ========  ===========================================================  ==================================================  ==========================================
R1        high      A stall built from a registered ``pix_ready`` freezes the    The east output register moves on its own           testbench run ``backpressure``: random
                    east output register one cycle late. When ready falls with   handshake, beside a one-group skid register. The    ``pix_ready``, every group checked against
                    group G0 on the port, G1 is still loaded and G0 is lost;     stall cause is "skid full", a flop.                 the model, the last one refused three
                    when ready rises, G1 is sent twice.                                                                              times
R2        high      A group needs rows 10 and 12, both in row bank 0. If the     A conflict holds only the stages before the read.   testbench runs ``slope20`` and ``rot90``,
                    conflict turns off every read enable, the second word is     The read stage issues passes until every missing    and ``cache_tb`` (rotation by 90 degrees,
                    never read, or the stall never clears.                       word is captured, with per-lane capture enables.    three rows in one row bank)
R3        high      Four lanes on one output row touch three source rows. At a   Two-word tagged read windows on every macro. The    run record *Conflict count of the line
                    5 degree slope 26% of groups take two cycles, at 10 degrees  model counts conflicts on the workload and on 0,    cache read windows*, and the
                    52%, against a throughput limit of 0.82.                     10 and 20 degree slopes before the cache RTL.       ``pixels_per_lane_cycle`` figure of
                                                                                                                                     testbench run ``workload``
R4        high      With ``pix_ready`` low, the gated pixel path sees no clock   Clock gate enables include the reset, and every     testbench run ``core_reset``: core reset
                    edge, so its synchronous reset never acts, and a stale       valid and ready that the block drives is forced     with ``pix_ready`` low and a group on the
                    group can be taken during reset.                             low by the asynchronously asserted reset.           port; ``east_tb`` with a reset in
                                                                                                                                     mid-frame; the four-state reset simulation
                                                                                                                                     is still to be written
R5        high      Three requests are accepted and 2 of 18 beats returned when  The source shares ``rst_n`` and drops accepted      testbench run ``core_reset``: reset with
                    ``rst_n`` asserts. The next frame's first request receives   requests. The interface states it, and the core     requests outstanding, both ports offering
                    16 stale beats.                                              reset's minimum length covers it.                   in the first cycle after release, then a
                                                                                                                                     whole frame
R6        medium    The latency count left out the macro's own edge and a        Every edge is counted, and the macro output goes    the latency assertion in ``out_pack`` in
                    channel register, giving 9 cycles at four lanes and 10 at    straight into the tap capture registers. The        every testbench run, the latency check of
                    two, against the cap of 9.                                   lookup register of the read windows makes it 8 at   ``cache_tb``, and ``east_tb`` at both lane
                                                                                 four lanes and 9 at two.                            counts
R7        medium    With the check one tile ahead, every split tile waits for    The check runs up to three tiles ahead of the       testbench run ``workload``, with the
                    its evaluations and its fill in series, about 12.5% of the   lanes, the depth of the leaf queue.                 model's count of split tiles
                    workload's time.
R8        medium    The stall reached only the pixel path and eight of the ten   The three causes reach every unit's clock gate      stall and broadcast report from the routed
                    macro enables, so the stall report would measure a net that  enables and all ten macro enables, with replicas    database at both corners, to come with
                    never crosses the die.                                       in the west, middle and east.                       routing
R9        low       A crop downscaled by 1.37 needs 92 entries per bank for a    None. Overflow splits the fill as the requirements  testbench run ``minify``, checked against
                    32 x 32 tile, so most tiles overflow a half and throughput   ask, and the workload is at unit scale. The         the model, printing its throughput
                    falls to about 0.54.                                         behaviour is specified and its throughput stated.
S1        high      V filtered at the odd pixel's own position is displaced      Both chroma samples of a pair are filtered at the   model test ``test_chroma_at_even_pixel``,
                    half a chroma sample from U, so colour edges fringe, and     even pixel's position, which the odd lane           and every testbench run (the model is the
                    the model written from the same sentence agrees.             receives. The siting is stated in the               reference)
                                                                                 specification.
S2        high      At a 90 degree rotation four lanes need rows r to r+4, so    Read passes repeat until every missing word is      testbench run ``rot90``, and ``cache_tb``
                    one row bank needs three new words, but only two passes      captured, with the conflict cause held until then.  (four words in one word bank under
                    existed.                                                                                                         minification by 16)
S3        high      The conflict held the multiply stage while the macro read    The conflict holds only the stages before the       ``cache_tb`` with random stalls and
                    moved on, so a new word replaced a tap that the held group   read. The stages after the capture keep moving and  back-to-back conflicts, and testbench run
                    still needed.                                                take one empty slot for each extra pass.            ``slope20``
S4        high      Output back-pressure froze the fill's handshakes, so a       Request valid, beat ready, the write address and    testbench run ``backpressure`` with the
                    request was accepted once each stalled cycle and beats       the beat counters obey no stall cause. Only the     source's ready and beats randomized,
                    overwrote each other.                                        fill planner obeys the skid cause.                  checking the request list against the
                                                                                                                                     model; ``west_fill_tb``
S5        high      A core reset during the start handshake cleared the          The core reset is synchronized into ``pclk``.       testbench run ``reset_lengths``: a core
                    acknowledge before ``pclk`` saw it, and the frame restarted  While it is active the start request is cleared     reset in each cycle of the start handshake
                    when the reset ended.                                        and new starts are refused.                         leaves the core idle; ``west_apb_cdc_tb``
========  ========  ===========================================================  ==================================================  ==========================================


Review of the architecture changes
----------------------------------

The changes made while the units were built (two lanes, the cache's lookup
register, the read window as built, the cache address rule, the moved workload
crop, the fill wait and the shared midpoints) were reviewed in the same way,
by a reviewer who had no part in them.

========  ========  ==========================================================  ==================================================  ==========================================
finding   severity  failing case                                                fix, or reason for none                             covering test or run
========  ========  ==========================================================  ==================================================  ==========================================
A1        high      The read windows and the node store take a word from a      Each wrapper clocks its macro through a clock gate  every testbench run and the cache unit
                    macro's output several edges after its read, but the kit's  on the enable, so the output holds between reads.   bench, with the stricter macro models
                    models leave the output unknown after an edge without the   The macro models give unknown data on an edge
                    enable. With such a model the cache unit bench fails from   without the enable.
                    the first window hit.
A2        medium    The fill and conflict causes do not reach the west units    No change to the design. The units that end a       stall and broadcast report
                    or the node macros, and the conflict cause reaches no       cause must not obey it (S4, S3). The skid cause,    (scripts/stall_report.py)
                    macro enable, so only one of the three causes crosses the   which every unit obeys, reaches every region and
                    whole die.                                                  all ten macro enables. The specification's
                                                                                sentence is corrected.
A3        low       An overflowing 8 x 8 leaf is cut to 8 row pairs and 8 word  No change. Truncation is a flagged degraded mode    testbench run overflow8, against the model
                    pairs whatever its shape, so a tall, narrow leaf keeps 16   (STATUS.OVERFLOW), and a cut by shape would need a
                    rows where 64 would fit.                                    division in the fill. Listed as a known weakness.
A4        low       The moved workload splits 19 tiles but no 16 x 16 child,    The testbench also runs the curve case, whose       testbench run curve
                    so its figure leaves out 8 x 8 leaves and leaf-sized fill   tiles and children split for curvature, and prints
                    units.                                                      its throughput.
A5        low       The specification quoted placed cell counts from before     The figures now name the run they come from.        runs/lanes_choice.rst
                    the last tile setup fix.
A6        low       At two lanes the unstalled latency is 9 cycles, the limit,  No change. The paths across the die are held to     RTL assertion in every run, and the
                    so no stage can be added for wire pipelining between the    one cycle by placement, and the count is checked.   latency check (scripts/latency_check.py)
                    corridor and the east lanes.
========  ========  ==========================================================  ==================================================  ==========================================

ECO 1 (release 1.1)
-------------------

The plan of ECO 1 (*Mousehole-GDC specification*, Held overflow report (ECO 1)) was
reviewed by a reviewer who had no part in it and saw only the requirements,
*Mousehole-GDC interface* and that plan. The reviewer worked each reset in
mid-frame and against a frame end, clears against sets and refusals, the
reconvergence of BUSY and OVERFLOW, reads in the cycle the flag sets, hold on
the new short path and the reach of the spares through the plan, and found
the faults below. The cases that worked are not listed. The plan's first
margin of 41 cycles counted the latency limit as a floor, and is now 32 cycles
from the leaf's output alone. Findings F1 and F2 were made on release 1.0 while the
ECO was planned and tested.

========  ========  ==========================================================  ==================================================  ==========================================
finding   severity  failing case                                                fix, or reason for none                             covering test or run
========  ========  ==========================================================  ==================================================  ==========================================
E1        medium    The two new flops are outside the scan chains, so a defect  No change. The flops stay out of the chains, and    own scan shift check on the 1.1 netlist
                    in the 13 new gates or the flops passes the scan test. The  the patch adds only the function. The plan states   (chains as in 1.0); listed as a weakness
                    plan also claimed that the flops hold their value in        the coverage lost and that the flag is arbitrary
                    shift, which they do not.                                   after a scan test, and the integration note tells
                                                                                the test program.
E2        low       A truncated frame that ends just before ``rst_n`` falls     The interface's row now says that such a frame can  testbench run ``reset_lengths`` from 1.1
                    sets the flag, and the first read with CORE_RESET 1 shows   set the flag and that the first read with           on: a core reset swept over the pclk
                    OVERFLOW_SEEN 1, against the interface's "does not set".    CORE_RESET 1 can show it.                           edges around a truncated frame's end; the
                                                                                                                                    flag reads 0 before the end, 1 from its
                                                                                                                                    set edge, and 0 one pclk cycle later
E3        low       The interface put the rise of ``apb_pready`` at the second  The interface gives the third edge, and the APB     testbench run reset_lengths: the APB reset
                    edge after ``presetn`` rises, the design at the third, so   reset row gives the boundary in edges (a BUSY fall  swept across the frame end
                    a frame whose BUSY falls at that edge had no clear          at R2 or earlier is not recorded).
                    outcome.
E4        low       A hold buffer on the path into the ``idle_last`` spare      Hold on that path is 30.4 ps at the fast corner     sign-off slack and goals
                    flop could exceed the bound of 31 rerouted nets.            after routing, so no buffer is used. The patch      (``nets_rerouted``) of the 1.1
                                                                                touches 29 nets, and the bound stays 31.            configuration
E5        low       The plan's table named the read path's gates by function    The table gives every pin, and the equation of the  ``make eco1-equivalence``; sign-off equiv
                    only, and one label contradicted the QN polarity.           read data bit.
E6        low       ``clear_seen`` has a ``~bad_access_q`` term that the gate   The write access net that is tapped holds it, and   ``make eco1-equivalence``; the patch
                    mapping seemed to leave out.                                the plan says so. The term is redundant with        mutant that holds it at 1 survives
                                                                                ``~apb_pslverr`` under the APB protocol.
E7        low       The reconvergence assertion fails when a core reset clears  The assertion rests from the fall of the reset pin  testbench runs core_reset and
                    ``overflow`` in ``clk`` just after a frame end, before      (the asynchronous output of the ``pclk`` reset      reset_lengths, with the assertion on
                    CORE_RESET is set.                                          synchronizer).
F1        low       ``apb_regs`` refuses a START whose sizes give no tile or    The interface lists the refusal and says that a     testbench run apb: STARTs with each empty
                    no source pixel, but the interface did not list it and      held START after an APB reset is refused.           size are refused with ``apb_pslverr``
                    said that a START held through an APB reset starts a frame
                    on the cleared registers.
F2        low       A read that waits for ``apb_pready`` after an APB reset     The interface says that decode and read data are    testbench run ``reset_lengths`` from 1.1
                    returns the state before its last edge, not before its      taken again at every edge of the wait.              on: a STATUS read whose setup and last
                    setup phase as the interface said.                                                                              wait edges straddle the fall of BUSY
                                                                                                                                    returns BUSY as before its last edge
                    setup phase as the interface said.
========  ========  ==========================================================  ==================================================  ==========================================

1.2 GHz grade (release 2.0)
---------------------------

The plan of the grade (*Mousehole-GDC specification*, 1.2 GHz grade (release
2.0)) was reviewed by a reviewer who had no part in it and saw only the
requirements, *Mousehole-GDC interface* and that plan, in the form it had
before the pins were copied from 1.0. The reviewer worked the west input path
under its 424 ps budget, the stall to the farthest memory enable, a CORDIC
step, hold at FF after Vt swaps, the SLVT count through every stage, the drop
at the higher macro powers, the BUSY and OVERFLOW reconvergence at the new
clock ratio, the scan chains with the two new flops and the plan's arithmetic.
These held: the stall (+90 ps at SS on 1.0's database), the CORDIC gain
(91 ps over 32 levels), the SLVT reserve, the drop (2.1 to 2.2% by scaling),
the reconvergence (26.7 ns against 10.8 ns needed), the scan chains, the core
reset (36 edges) and the configuration capture (3.3 ns). Finding E1 of ECO 1
is closed for the grade, whose two ECO 1 flops are on the ``pclk`` chain.

========  ========  ==========================================================  ==================================================  ==========================================
finding   severity  failing case                                                fix, or reason for none                             covering test or run
========  ========  ==========================================================  ==================================================  ==========================================
G1        medium    The west budget 833 - 424 - 28 = 381 ps left out the        The plan gives the budget with the capture clock's  sign-off slack (setup, func, SS); the
                    capture clock's 5% early derate (12 to 13 ps) and the       derate and offset. The +47 ps is the sign-off's     class table of the release build (west
                    register's offset from the mean arrival, and +47 ps at 941  figure and the -73 ps the flow timer's; the plan    inputs +17.7 ps)
                    ps against -73 ps at 833 ps did not add up.                 now compares the flow timer's +34.7 and -73.3 ps.
G2        medium    The repair on global routes swaps about 2,000 cells to      The repair on global routes repairs setup and hold  stage reports of the release build (hold
                    SLVT after the last hold repair that the plan named, so     together with the 10 ps margin; the plan says so    +10.0 ps at global route, +9.3 ps routed);
                    their hold losses at FF were left to the ECO stage.         and gives the figures.                              sign-off slack (hold, func, FF)
G3        medium    The stall slacks at memory enables (+90, +200, +228 ps)     The plan marks them as estimates on the memories'   own stall report at both corners
                    were given as SS figures, but the memories have a typical   typical view.
                    view only.
G4        medium    The plan gave every scan port half the core period, but     The plan gives the ``pclk`` chain's ports half the  sign-off sdc and constrained checks
                    ``scan_in[8]`` and ``scan_out[8]`` are on the ``pclk``      APB period, as the constraints already did.
                    chain.
G5        low       Claims about the chosen build were backed by figures of     The plan quotes the release build's own figures.    run record The 1.2 GHz grade
                    another build (the west path and the classes after the
                    tree).
G6        low       The 300 ps insertion target was called a third of the       The target is 278 ps.                               release build's tree: 230.3 to 260.9 ps
                    period, which it was at 941 ps, not at 833 ps.
G7        low       The broadcast was quoted as ``beat_step`` -59 ps while the  The plan gives both.                                own stall report (all_registers group)
                    class table gave -77.1 ps over the unit's registers.
G8        low       The interface gave the core clock as 941 ps only.           The interface gives both grades.                    none needed (document)
G9        low       The text counted 961 failing endpoints, the table 960.      The text says that one misses by less than 0.05 ps  none needed (document)
                                                                                and counts as 0.
========  ========  ==========================================================  ==================================================  ==========================================

After the review the grade's pins were found to move under the pin placer,
and the plan gained the copied pins and the placement region for the fill's
west port paths. A second reviewer with no part in the plan, given the same
three documents, reviewed those parts: the west budget with the release
build's tree (368.7 ps, as the plan's 369 ps), the region's area and place
(466 um2 for 37 to 53 um2 of cells, inside the core and clear of the node
macros), the other paths of the moved registers, the stall figures, the SLVT
reserve and the hold chain. These held, and the faults below were found.

========  ========  ==========================================================  ==================================================  ==========================================
finding   severity  failing case                                                fix, or reason for none                             covering test or run
========  ========  ==========================================================  ==================================================  ==========================================
V1        medium    The plan said that the evaluator reaches the node macros    The plan names the write path, gives its slack and  flow timer on the release build: +237 ps
                    only through the curvature check and the tile scheduler,    marks it as an estimate.                            setup, +71 ps hold at the node macro
                    but it writes them (Mousehole-GDC interface, Where                                                              inputs; sign-off slack
                    requests meet), from the east across the die to memory
                    pins with a typical view only.
V2        low       The region's registers drive the cache write address of     The plan gives the outputs too, with their slack.   flow timer on the release build: write
                    eight macros about 110 um away, and the plan described                                                          address +456 ps, write bank +413 ps
                    only their inputs.
V3        low       The synthesis runs placed their own pins, which moved the   The plan says that they judge utilization and SLVT  run record The 1.2 GHz grade
                    west inputs by 27 ps, so they did not judge the synthesis   only, and that their slack does not carry over.
                    alone.
V4        low       The 10 ps margin and the ECO stage's 8 ps did not chain     The plan gives each stage's margin; the ECO stage   ECO stage log of the release build
                    with the +9.3 ps after routing.                             repairs ends below 8 ps and had nothing to repair.  (nothing to repair)
V5        low       The region's lower edge (y = 28 um) falls inside a row,     No change. The detailed placer puts every member    final DEF of the release build: 324 group
                    and x = 19 um is off the site grid.                         on whole rows and sites inside the box; the plan    members, all inside the box
                                                                                says so.
========  ========  ==========================================================  ==================================================  ==========================================

Power recovery (release 2.1)
----------------------------

Finding P1 came from the sign-off figures of 2.0 and led to the release. The
plan of the release (*Mousehole-GDC specification*, Power recovery (release
2.1)) was then reviewed by a reviewer who had no part in it and saw only the
requirements, *Mousehole-GDC interface* and that plan. The reviewer worked a
write after a write-free stretch and back-to-back writes through the new
gate, the enable checks of the new gates at SS and FF, the stall to the new
gates, hold at the macro write pins, scan shift, the tree's balance, the
evaluator's data gate cycle by cycle around an idle stretch (entry at phase 0,
the last evaluation leaving, a stall in the first or last round), the power
arithmetic and the SLVT count. These held: the write timing through the gate,
the enable checks (Liberty 35 to 52 ps of setup at SS), scan shift, the data
gate's cycle behaviour, the arithmetic (23.4 mW, 41.8 mW, 29% duty), the drop
and the SLVT share.

========  ========  ==========================================================  ==================================================  ==========================================
finding   severity  failing case                                                fix, or reason for none                             covering test or run
========  ========  ==========================================================  ==================================================  ==========================================
P1        high      Each cache macro's write clock was tied to ``clk``, and     The write clock goes through a ``clock_gate``       unit bench ``cache_ram`` (write clock
                    its view charges 1.345 pJ on every edge, so 23 mW of 2.0's  enabled by the write and forced on in scan shift.   check, and its fault case on 2.0's
                    65.2 mW served no write (releases 1.0, 1.1 and 2.0 keep                                                         wrapper); run *lp-a*: 41.8 mW; sign-off
                    this).                                                                                                          power of the release
Q1        high      An ICGx1 cannot drive a macro's 25 fF clock pin (290 ps of  The tree builder puts a buffer behind every gate    flow timer on run *lp-c*; sign-off
                    slew at SS), and the plan both balanced the write pins and  and balances the macro pin as a sink: write         clocks and slack of the release
                    gave them a hold loss of the gate's delay.                  clocks at 277 to 292 ps at SS against a 261 ps
                                                                                mean, hold at the write pins +14.1 ps at FF.
Q2        medium    Holding the evaluator's registers saves only their clock    Run *lp-b* measured 2.2 mW. The operand selects     runs *lp-b* and *lp-d*; sign-off power
                    pins (at most 1.2 mW). The ring and the step counters keep  and CORDIC steps come from registers that are       of the release
                    switching the operand selects and CORDIC shifts, so the     zero while idle (2.2 mW more in *lp-d*).
                    4 to 5.5 mW were not supported.
Q3        medium    The reserve could not cover a shortfall: synthesis gating   Both means are set aside with their reason. The     run *lp-d*: 37.2 mW, a margin of 2.8 mW
                    leaves the utilization band, and the write-data means       reserve is sizing and Vt recovery, and the
                    rested on pin energies that the macros' figures do not      measured margin is 2.8 mW.
                    contain.
Q4        low       The requirements ask the stall to reach every memory        The plan states the exception and its reason (a     own stall report: write gate enables
                    enable, and the plan kept it from the write gates without   beat accepted in a stall cycle must be written),    reached by a stall cause 0, by the cache
                    saying so.                                                  and the stall report shows them as exempt.          write registers 8 of 8; its fault case
Q5        low       ``u_gate_data`` clocks over 400 flops, so its clock pin is  The plan gives the gate's place in the tree and     flow timer on run *lp-c*: +212 ps setup
                    about 120 ps ahead of its sinks, not 20 to 40 ps.           its measured enable slack.                          at SS, +165 ps hold at FF
========  ========  ==========================================================  ==================================================  ==========================================

Area derivative (release 3.0)
-----------------------------

The plan of the release (*Mousehole-GDC specification*, Area derivative
(release 3.0)) was reviewed by a reviewer who had no part in it and saw only
the requirements, *Mousehole-GDC interface* and the plan. The reviewer worked
the outline arithmetic, the pin spans of each edge, the corridor and channels
at the new density, the reach of the stall and the broadcast, the drop with
the kept feed points, hold at the memory pins, the SLVT count, the scan
chains and the utilization count. The outline (366 rows, the largest at
1.6:1 in the slot), the pin fit (15.3, 8.7 and 10.0 um needed against 42.2,
17.4 and 154.2 um given) and the drop held. The review ran beside the first
layout run, whose database the findings did not change.

========  ========  ==========================================================  ==================================================  ==========================================
finding   severity  failing case                                                fix, or reason for none                             covering test or run
========  ========  ==========================================================  ==================================================  ==========================================
R1        high      The floorplan check's 54% +- 0.5% was replaced by a band    The plan derives the band from the slot and says    floorplan check and utilization check
                    of 59 to 64% with no reason given; at 54% 2.1's netlist     why 54% cannot hold.                                of run gsmall-a: 62.45%
                    needs 18,218 um2 of core.
R2        high      The means removed 176 to 246 um2, so 70% routed was not     The plan gives the free-area figures and the        run gsmall-a: 69.7% placed, 71.6%
                    credible, and a placed band to 76% guarded nothing.         placed band is 62 to 72%; 2.1's netlist was         routed, no overflow at detailed route
                                                                                placed and routed in the outline first.
R3        medium    The channels' pin strips cover their rows at half density,  The plan gives 1,226 um2 and says that the line     run gsmall-a: pin strips 35 to 53% full,
                    so corridor and channels hold 1,226 um2, not 1,333, and     cache spreads beyond the block; M6 is named as      M6 51.8% used, 0 router violations
                    only M6 crosses the macros east to west.                    the layer to watch.
R4        medium    "Lanes south of the cache block" is impossible with the     The plan places the lanes east of the south row     own stall report of run gsmall-a:
                    south row flush with the edge, and the broadcast crosses    and gives the broadcast's length; the stall report  beat_step +64 ps, all registers +34 ps
                    the block.                                                  measures it.                                        at SS
R5        high      Synthesis gating can put port-path registers behind an      Gating is set aside: in the trial six fill enables  synthesis trial of the run record
                    ICG, whose enable setup and early clock cost 40 to 120 ps.  were 14 to 66 ps late and every test enable was     *Area derivative*
                                                                                tied low.
R6        medium    SLVT headroom was 132 cells, and gating would have cut the  Gating is set aside; the share is measured after    utilization check of run gsmall-a:
                    cell count; sizing down does not lower the share.           routing and Vt recovery is the means if it          22.29%
                                                                                passes 25%.
R7        low       The plan did not say which step ties an inferred gate's     No inferred gates in the release.                   scan check of run gsmall-a: 9 chains
                    test enable to ``scan_en``.
R8        medium    Hold at the memory pins had no figure and was not marked    The plan marks it as an estimate and gives 2.1's    sign-off slack of run gsmall-a: hold
                    as an estimate (one typical view at both corners).          +14.1 ps; the ECO stage repairs ends below 8 ps.    +8.7 ps at FF
R9        low       The abstract check would fail if it compared coordinates.   No change of method: it compares edge, layer and    ``make gsmall-pin-order`` and its fault
                                                                                order alone; the plan says so.                      case ``make gsmall-pin-order-fault``
R10       low       Arithmetic: 1,050 um2 of added buffers (720.3), a           The figures are corrected. The east distance of     plan text
                    halo gain of 500 um2 (290), 2.1's east feed distance        23.6 um is from the core edge and stands.
                    33.2 um (34.3).
========  ========  ==========================================================  ==================================================  ==========================================

Four-lane part (release 4.0)
----------------------------

The plan of the release (*Mousehole-GDC specification*, Four-lane part
(release 4.0)) was reviewed before any layout of the part, by a reviewer who
had no part in it and saw only the requirements, *Mousehole-GDC interface*
and the plan. The reviewer worked the area table and the utilization growth,
the corridor and channels against the line cache at four lanes, the read
data and the broadcast to four lanes, the four-lane paths at 833 ps, the
stall reach, the power and drop, the SLVT share, the tree, hold at the
memory pins, the scan chains, the spare grid, the port region and the means.
These held: the power goal (66.99 mW) and the cycle ratio (1.799), the
corridor geometry (39.18 um, 1,741 and 538 um2), the 256 read data bits and
the layers over the macros, the read conflict and tap selection margins
(about +48 to +63 and +19 to +24 ps, estimates), the latency of 8 of 9
cycles, the tree's sink count (1.10 times), the scan chains (1,384 flops on
each ``clk`` chain) and the throughput (0.8695, 4.17 Gpixel/s). The plan was
fixed before the first layout run.

========  ========  ==========================================================  ==================================================  ==========================================
finding   severity  failing case                                                fix, or reason for none                             covering test or run
========  ========  ==========================================================  ==================================================  ==========================================
X1        medium    The limits' macro powers (15.4 mW in all) stay while the    The lock fixes the sign-off's macro powers, so the  sign-off power and drop checks of the
                    memories are accessed 1.8 times as often; scaled as 2.0     sign-off's figure keeps 15.4 mW; the plan gives     record run
                    scaled them they are 27.7 mW, and the plan's first table    both figures (about 51 and 63.5 mW, both under
                    would have reached 72.2 mW.                                 67.0) and marks them as estimates.
X2        low       The power table counted the two extra lanes twice: x 2      Lanes and the line cache scale by the pixel rate    sign-off power check of the record run
                    lanes and x 1.8 a second is 3.6, but the 1.8 already holds  and the added structure a pixel; the total is
                    the lane count. The 2.1 column added to 37.5.               about 51 mW, and the rounding is noted.
X3        medium    The specification's 54% outline rule and its plan of about  The plan states both as departures that the         none needed (document)
                    50,000 placed cells do not hold at four lanes (61.5%, some  release's definition (2.1's slot) sets, under the
                    58,000 to 61,000 cells), and the plan did not say so.       grade's planned size of 100,000.
X4        low       Growth was applied to the macros too, and the band limits   Growth on cells alone: 69.0% placed, 71.5% routed;  floorplan check on every placement
                    did not follow their stated reasons (a 72% placed top       bands 59 to 63.5% from synthesis and 66 to 71.5%
                    routes past 74%).                                           placed.
X5        medium    The channels are pin-side strips at half density, so        The first run holds the line cache in a region      placements gx4-a and gx4-b (line cache
                    corridor and channels hold 1,488 um2, not 1,600; the bank-  over the block and a strip east of it; a run        area by place, pin strips)
                    side line cache alone is 1,550 to 1,600 um2 and 19 to 33%   without it is placed beside it.
                    would spill east, at the rule's trigger.
X6        low       The area table's sums did not close, its flop column did    The table is regenerated from the two netlists      none needed (document)
                    not say what the line cache's 666 added flops are, and      with a clock gate column, and the text names the
                    2.1's cell count appeared twice.                            added registers.
X7        medium    Lane 3's jump target is a three-operand sum, and the outer  The broadcast is a class to watch; a register of 3  timing classes at placement and global
                    lanes stand about 20 um farther, so the broadcast may       x row_gradient in tile setup is the named RTL       route; own stall report
                    reach -10 to +18 ps, not 10 to 30.                          means.
X8        medium    The CORDIC class was 2.1's tightest (+15.2 ps) and is one   Added to the classes judged at placement.           timing classes at placement and global
                    level deeper in this synthesis draw, about +3 ps, but was                                                       route
                    not watched.
X9        medium    The SLVT share had no budget: about 12,000 added cells may  The plan gives the synthesized shares (7.6% and     utilization check after routing; stage
                    carry at most 26% SLVT, the synthesized share was not       6.8%), stage budgets and the synthesis price as     reports
                    given, and the synthesis price that moved 2.0 was missing.  the first means.
X10       low       Five of the 54 windows of the 9 x 6 grid have under 5%      The plan counts 49 windows and states the basis;    floorplan check (spare share and windows)
                    room, so 65 to 73 groups, 0.85 to 1.0%, near the foot of    the check asks for a group only where a window has
                    the band; the cell basis was not given.                     cell area.
X11       low       The port region was sized from the synthesized cone;        Sized at 35% of the synthesized cone, at the west   placement log of the port region;
                    repair grew it 1.39 times in 2.0, which would fill a 9 x 9  core edge.                                          floorplan check
                    um square to 69%.
X12       low       The drop was scaled by total power, but the added current   None for the grid; a local 2.3 times gives about    sign-off drop check of the record run
                    is local to the lanes and corridor.                         2.5%, under 3%.
X13       low       Figures that depend on the lane count were not derived      The interface and the integration notes give the    none needed (document)
                    again: ID reads 4, the 833 ps lines name only 2.0 and 2.1,  four-lane figures.
                    the ECO 1 reconvergence margin, and each part's latency
                    for the SoC.
X14       low       The means left out the cycle of latency headroom (8 of 9),  All three are in the plan.                          none needed (document)
                    3.0's halo means, and a check of the placement density
                    against 4.0's utilization.
========  ========  ==========================================================  ==================================================  ==========================================

Interrupt and start queue (release 5.0)
---------------------------------------

The specification of release 5.0 (*Mousehole-GDC specification*, Interrupt
and start queue (release 5.0), and the rows marked 5.0 in *Mousehole-GDC
interface*) was reviewed before its RTL, by a reviewer who had no part in it
and saw only the requirements, the interface and the new specification text.
The reviewer worked a START queued in each ``pclk`` cycle around the running
frame's end, a set and a clear of one status bit at one edge, each reset in
each cycle of each crossing with a START waiting and an interrupt pending,
the configuration writes around a queued START, a driver of 4.0, and the
area, timing and throughput figures. These held: one frame for each accepted
START in every phase, the set winning over a clear, ``irq`` at the completing
edge of an enable or a clear, the writes before, between and after a queued
START, the toggles' margin against the shortest frame, both minimum reset
lengths with the new state, both resets together, and the figures of 18,842
cycles, 15.7 us, 2,400 cycles, 36 ``clk`` edges in 30 ns and the 5 ns budget
of ``irq``. The specification was fixed before the RTL was written.

========  ========  ==========================================================  ==================================================  ==========================================
finding   severity  failing case                                                fix, or reason for none                             covering test or run
========  ========  ==========================================================  ==================================================  ==========================================
Q1        medium    A START that completes while BUSY still reads 1 in          Both outcomes are stated: the three cycles hold     testbench run ``queue``: a START swept
                    ``pclk`` but after the core's frame ended is queued, yet    for a START that completes four ``clk`` edges       over every ``pclk`` cycle around the
                    taken as from idle some 30 cycles after the last group,     before the end, a later one is taken as from        frame end
                    and STATUS can show BUSY 0 with START_QUEUED 1.             idle within four edges, and BUSY may read 0 with
                                                                                START_QUEUED 1 in up to two reads.
Q2        medium    Statements of earlier releases contradicted 5.0: a second   Each is marked "up to release 4.0" or "with no      testbench runs ``queue`` and ``apb`` on
                    START always refused, the BUSY refusal row, the APB reset   frame running", and OVERFLOW's clearing with a      5.0 and on 4.0 (the checks follow the
                    row, the capture within four edges, and OVERFLOW with       queue is stated, with FRAME_TRUNCATED and           part's VERSION)
                    back-to-back frames.                                        OVERFLOW_SEEN as its keepers.
Q3        medium    A waiting START whose frame ended 15 ns before the APB      The rule is stated by the request synchronizer:     testbench run ``queue_resets``: APB reset
                    reset's first edge was said to be dropped, but the core     the START runs if the core's frame ended before     swept across the take of a waiting START
                    had already taken it.                                       the synchronizer sees the request fall, else it
                                                                                is dropped.
Q4        medium    The assertion "end changes at the same edge or the next     The assertion is symmetric (each change within      every testbench run (assertion in
                    when truncated changes" fires when the truncated toggle's   one edge of the other) and rests while CORE_RESET   ``cdc``); ``queue_resets`` with a core
                    synchronizer resolves first, and at a core reset either     is high; after a core reset either bit may set      reset at the frame end
                    event can be seen alone.                                    alone, as the interface now says.
Q5        medium    The claim that every unit is empty at ``start`` named       A table gives every unit's idle condition and an    every testbench run (assertion in ``gdc``
                    only the fill, the line cache and the packer, against a     assertion checks them at each ``start``.            at each ``start``); runs ``sequence`` and
                    gap that shrinks from tens of cycles to three.                                                                  ``queue``
Q6        low       FRAME_END was said to set at the second or third ``pclk``   The window is the third or fourth edge after the    testbench run ``queue``: event edges
                    edge and one edge after FRAME_COUNT, which two              toggle flips, FRAME_COUNT shows the new count no    against FRAME_COUNT and START_PENDING
                    synchronizers cannot promise; the read's sampling edge      later, the read is sampled at the end of its
                    and the resets' signals were not named.                     setup phase, and CORE_RESET and ``prst`` gate.
Q7        low       The reset of each new flop was not stated, so an            A table gives each flop's synchronous reset; the    testbench run ``queue_resets``
                    asynchronous clear of the registers, or a toggle reset by   toggle crossings take no APB reset, and the APB
                    the APB reset, would have broken the arguments.             reset forces ``irq`` low as ``presetn`` falls.
Q8        low       A 4.0 driver that takes a refused START as "busy" would     The claim names its precondition, and the probe     testbench run ``apb`` (VERSION on each
                    queue a frame on 5.0, and the VERSION probe ends with a     is said to meet a bus error on earlier parts.       part)
                    bus error on earlier parts.
Q9        low       The figures without the queue disagreed (0.77 and 0.75),    One set, each said to be the four-view figure       ``sequence`` run and the figures of the
                    the four-view run has three gaps, not four, the usable      (0.774) or the steady state (0.75); about 15 us     other drivers in the run record
                    latency is about 15 us, and the writes were miscounted.     of latency; 27 writes named.
Q10       low       The new ``pclk`` flops add to 14 without START_PENDING's    15 with that flop; 582 bits; the second copy's      none needed (document); the synthesis
                    last value, ``cfg_t`` has 582 bits, and the second copy's   area as scan flops, about 230 um2.                  of 5.0 gives the cell count
                    area counted plain flops.
Q11       low       An event at R3 would set OVERFLOW_SEEN at the edge where    Each reset wins, so such an event is lost for       testbench run ``queue_resets``
                    the APB reset clears it.                                    IRQ_STATUS and OVERFLOW_SEEN alike, as the
                                                                                interface's row says.
Q12       low       A reset drops a waiting START with no event, so a handler   The interface gives the recovery: bound the wait    none needed (document)
                    waiting for START_TAKEN after a core reset it did not       by a view and read STATUS.
                    issue waits for ever.
Q13       low       The bench's twelve runs and whether 5.0 is a change of      4.0 lists twelve runs and 5.0 pairs three; 5.0 is   the level's run list in its design file
                    4.0's database were not stated.                             a new layout with the RTL as a patch.
========  ========  ==========================================================  ==================================================  ==========================================

Start request held in an APB reset (all releases)
-------------------------------------------------

The change that holds the start request from ``clk`` while the APB reset
synchronizer's output is high, and forces ``irq`` low in 5.0, was reviewed
after its RTL and layouts, by a reviewer who had no part in it and got the
requirements, the documents, the RTL and its diff. The reviewer worked the
fall of ``presetn`` at points across the ``pclk`` period, a START completing
before and after it, a START in the handshake and a waiting START in 5.0,
both resets together, test mode, the release and the ``irq`` port, with a
short simulation of its own. These held for resets of the minimum length in
functional operation: no request reaches the core, the request and the
``irq`` flop clear before the gates reopen, the configuration stays intact for
a waiting START, and the raw reset reaches only synchronizer chains and
ports.

========  ========  ==========================================================  ==================================================  ==========================================
finding   severity  failing case                                                fix, or reason for none                             covering test or run
========  ========  ==========================================================  ==================================================  ==========================================
R1        medium    A reset that covers no ``pclk`` edge with its setup time    Not fixed: the window needs a reset below its       none; the bench's resets cover an edge
                    (shorter than the minimum, or a fall in the first edge's    minimum or a fall inside a flop's setup window.
                    setup window) lets ``prst`` clear a request set at the      Holding the gates with ``prst`` as well closes it,
                    first edge at the same edge where the gate reopens, so      and was found after the layouts. The
                    the request's synchronizer or ``irq`` can see a pulse as    specification states the window.
                    short as the two flops' skew.
R2        low       In test mode the reset pins bypass the synchronizers, and   None: test mode is not functional operation         none
                    the gate reopens as ``presetn`` rises, before ``prst``      (*Mousehole-GDC interface*, Ports), and the
                    clears the request, so a START that meets the reset there   README lists the case.
                    starts a frame.
R3        low       The gates' paths from ``presetn`` are bounded by one core   Not fixed; the README lists the case. Both paths    sign-off slack (the gates' maximum delays)
                    period (one APB period to ``irq``), not against the path    run from the same synchronizer output through one
                    to ``apb_pready``, so near a ``pclk`` edge the port and     or two gates.
                    the gate can decide apart.
R4        low       The window in which a completed START can be dropped was    The interface and the specification give two        none; no run places the fall there
                    given as one ``clk`` period; the request's path may take    ``clk`` periods.
                    up to one core period and the synchronizer an edge more.
R5        low       The interface allows START_PENDING to fall and rise again   Not changed: the statements allow an outcome that   none
                    and START_TAKEN to set after an APB reset clears a          may no longer occur.
                    request in the handshake, which the gate may no longer
                    let happen.
R6        low       ``apb_reset_access`` places the fall at one point; no run   Not added in this change; the README lists it.      none
                    sweeps it across the ``pclk`` period, pulses a reset that
                    covers one edge, or tries test mode.
========  ========  ==========================================================  ==================================================  ==========================================
