Mousehole-GDC interface
=======================

This is what integration and verification see of ``gdc``: its ports, its
registers, its resets, and the outcome wherever two requests meet on one
address or resource. How the block works inside is in *Mousehole-GDC
specification*, and port timing, views and supplies are in *Mousehole-GDC
integration*.

Ports
-----

=================  =====  =====  ======  ==============================================
port               dir    width  clock   function
=================  =====  =====  ======  ==============================================
clk                in     1              core clock, 941 ps (833 ps from 2.0 on)
rst_n              in     1              core reset, active low, asynchronous assertion
pclk               in     1              APB clock, 10 ns, asynchronous to clk
presetn            in     1              APB reset, active low, asynchronous assertion
src_req_valid      out    1      clk     source request valid
src_req_ready      in     1      clk     source request ready
src_req_row        out    12     clk     source row
src_req_word       out    9      clk     first 8-pixel word of the row
src_req_len        out    7      clk     number of beats, 1 to 127
src_beat_valid     in     1      clk     source beat valid
src_beat_ready     out    1      clk     source beat ready
src_beat_data      in     128    clk     eight YUYV pixels, byte i in bits 8i+7 to 8i
pix_valid          out    1      clk     output group valid
pix_ready          in     1      clk     output group ready
pix_data           out    64     clk     four YUYV pixels, byte i in bits 8i+7 to 8i
pix_x              out    12     clk     column of the group's first pixel
pix_y              out    12     clk     row of the group
pix_last           out    1      clk     last group of the frame
apb_psel           in     1      pclk
apb_penable        in     1      pclk
apb_pwrite         in     1      pclk
apb_paddr          in     12     pclk    byte address
apb_pwdata         in     32     pclk
apb_prdata         out    32     pclk
apb_pready         out    1      pclk
apb_pslverr        out    1      pclk
irq                out    1      pclk    interrupt request, level, active high
                                         (release 5.0)
scan_en            in     1              scan shift enable
test_mode          in     1              test mode
scan_in            in     9              chain inputs, 0 to 7 on clk, 8 on pclk
scan_out           out    9              chain outputs
=================  =====  =====  ======  ==============================================

Every valid/ready pair transfers at a rising edge of ``clk`` where both are
high. A sender holds its payload and valid until the transfer, and the block
does so on every port it drives. In functional operation ``scan_en`` and
``test_mode`` are low.

Source
~~~~~~

A request asks for ``src_req_len`` consecutive beats of source row
``src_req_row``, starting at 8-pixel word ``src_req_word``. The source must
return the beats of every request in the order of the requests, and the beats
of one request in word order. It may take any time to accept a request or to
start its beats, and may leave gaps between beats. The block can have requests
outstanding for up to two fill units. ``src_beat_ready`` is high exactly while
accepted requests still owe beats.

A beat holds eight pixels of YUYV 4:2:2: byte 0 is Y0, byte 1 U0, byte 2 Y1,
byte 3 V0, and so on to byte 15 (V3). Word w of a row holds pixels 8w to
8w + 7.

The source shares ``rst_n`` with the block. When ``rst_n`` falls it must drop
every request it has accepted and every beat it has not yet delivered, because
beats carry no tag and a leftover beat would shift every later fill.

Output
~~~~~~

An output group holds four pixels of one row in the same byte order, at column
``pix_x`` (a multiple of 4) and row ``pix_y``. Groups come in output order:
32 x 32 tiles in raster order, the leaves of a tile in Z order (NW, NE, SW, SE,
recursively), and inside a leaf the rows top to bottom and the groups left to
right. ``pix_last`` is set on the frame's last group only. The receiver may
hold ``pix_ready`` low for any time.

Registers
---------

Offsets are byte addresses on ``apb_paddr``. Every register is 32 bits wide,
unused bits read 0, and every RW register resets to 0.

======  ==========  ====  ===================================================
offset  name        kind  fields
======  ==========  ====  ===================================================
0x000   CTRL        W     [0] START: write 1 to start a frame,
                          [1] CLEAR_SEEN: write 1 to clear OVERFLOW_SEEN
                          (release 1.1); reads 0
0x004   STATUS      R     [0] BUSY, [1] START_PENDING, [2] OVERFLOW,
                          [3] CORE_RESET, [4] OVERFLOW_SEEN (release 1.1),
                          [5] START_QUEUED (release 5.0),
                          [23:16] FRAME_COUNT
0x008   OUT_SIZE    RW    [11:0] width, [27:16] height, output pixels
0x00C   SRC_SIZE    RW    [12:0] width, [28:16] height, source pixels
0x010   R00         RW    [23:0] rotation row 0, Q2.22
0x014   R01         RW
0x018   R02         RW
0x01C   R10         RW    rotation row 1
0x020   R11         RW
0x024   R12         RW
0x028   R20         RW    rotation row 2
0x02C   R21         RW
0x030   R22         RW
0x034   CU          RW    [19:0] signed 16.4
0x038   CV          RW    [19:0] signed 16.4
0x03C   FOCAL       RW    [19:0] unsigned 16.4
0x040   K1          RW    [23:0] signed Q12.12
0x044   K3          RW
0x048   K5          RW
0x04C   K7          RW
0x050   K9          RW
0x054   SRC_CX      RW    [23:0] signed 16.8
0x058   SRC_CY      RW    [23:0] signed 16.8
0x05C   SCALE       RW    [23:0] unsigned Q2.22
0x060   THETA_MAX   RW    [23:0] unsigned Q2.22
0x064   THRESH      RW    [15:0] unsigned 8.8
0x068   BORDER      RW    [7:0] Y, [15:8] U, [23:16] V
0x06C   ID          R     [7:0] lanes (2; 4 in 4.0 and 5.0), [31:8] 0x474443
0x070   IRQ_STATUS  RW1C  [0] FRAME_END, [1] START_TAKEN, [2] FRAME_TRUNCATED
                          (release 5.0)
0x074   IRQ_ENABLE  RW    [2:0] one enable for each IRQ_STATUS bit
                          (release 5.0)
0x078   VERSION     R     0x00000500 (release 5.0)
======  ==========  ====  ===================================================

A frame needs the output and source sizes given in *Mousehole-GDC
specification*, Frame processing. With any other sizes the output is undefined
and the frame may never end, and a core reset returns the block to idle. Every
other field may take any value.

Register access
~~~~~~~~~~~~~~~

The slave answers every transfer without wait states: ``apb_pready`` is high
in every cycle except while the APB reset is active, when it is low and no
transfer completes. It falls at once with ``presetn`` and rises at the third
``pclk`` edge after the pin rises, one edge after the reset synchronizer
releases (at the first edge in test mode). Address decode and read data are
taken in the setup phase and presented in the access phase, so ``apb_prdata`` and ``apb_pslverr`` come
straight from flops. ``apb_pslverr`` is high in the access phase of these
transfers, which then have no effect, and a read among them returns 0:

* an address above 0x06C (above 0x078 from release 5.0), or with
  ``apb_paddr[1:0]`` not zero,
* a write to STATUS or ID, and from release 5.0 to VERSION,
* a write of CTRL with START set while STATUS shows BUSY, START_PENDING or
  CORE_RESET in the setup phase; from release 5.0 BUSY no longer refuses a
  START (see `Start queue (release 5.0)`_),
* from release 5.0, a write of a configuration register (OUT_SIZE to BORDER)
  while STATUS shows START_QUEUED in the setup phase,
* a write of CTRL with START set while the size registers give no tile or no
  source pixel: OUT_SIZE width or height below 32, SRC_SIZE width below 2, or
  SRC_SIZE height 0.

A refused write of CTRL has no effect on either of its bits. A write of CTRL
with START and CLEAR_SEEN clear does nothing and is not an error.

Status
~~~~~~

==============  ==========================================================
field           meaning
==============  ==========================================================
BUSY            a frame runs, from its start until the handshake of its
                last group
START_PENDING   a START was accepted and the start handshake has not
                finished
OVERFLOW        an 8 x 8 leaf of the running frame, or of the last one if
                none runs, was truncated
CORE_RESET      the core reset is active
OVERFLOW_SEEN   a frame with a truncated 8 x 8 leaf has ended since the
                flag was last cleared (release 1.1)
START_QUEUED    a START written while BUSY was set waits for the running
                frame to end (release 5.0)
FRAME_COUNT     frames finished since the core reset, modulo 256
==============  ==========================================================

BUSY, START_PENDING, OVERFLOW and FRAME_COUNT reach ``pclk`` through
two-flop synchronizers, so they follow the core by two to three ``pclk``
cycles. BUSY rises before START_PENDING falls, so up to release 4.0 a second
START is always refused while a frame runs (from 5.0 it is queued, see
`Start queue (release 5.0)`_). CORE_RESET follows the pin at the first ``pclk``
edge after it falls, one flop after its reset synchronizer. A core reset
clears the four synchronized fields at the second or third ``pclk`` edge after
``rst_n`` falls (the fourth when a synchronizer takes one edge more), so up to
two reads that show CORE_RESET 1 can still show their old values.

Overflow report held for software
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Up to release 4.0 OVERFLOW clears when the core starts the next frame, and
STATUS shows it two to three ``pclk`` cycles after the START, so the read
right after the START can still show it. A driver that starts the next frame
before it reads the status of the last one would lose it. From
release 5.0 it clears when the next frame starts in the core, which for a
queued START is three ``clk`` cycles after the last group, so STATUS may never
show a truncation that a queued frame follows; FRAME_TRUNCATED and
OVERFLOW_SEEN keep it. From
release 1.1, OVERFLOW_SEEN keeps that report until software clears it. It sets
one ``pclk`` cycle after BUSY falls with OVERFLOW set, and holds through later
frames, truncated or not. A CTRL write with CLEAR_SEEN set that completes
without ``apb_pslverr`` clears it at the ``pclk`` edge that completes the
write. A CTRL write with START and CLEAR_SEEN both set does both when it is
accepted, and a refused one does neither.

=====================================  ==================================================
case                                   outcome
=====================================  ==================================================
STATUS read in the cycle the flag      the read shows the value before the edge, so one
sets                                   read can show BUSY 0 and OVERFLOW 1 with
                                       OVERFLOW_SEEN still 0; the next read shows 1
frame end and an accepted clear at     the flag is set, so no truncated frame is lost
the same ``pclk`` edge
clear while the flag is 0              no effect
core reset and a frame end             a frame that the core reset aborts does not set
                                       the flag. A truncated frame that ended just
                                       before ``rst_n`` fell can still set it, and the
                                       first read that shows CORE_RESET 1 can show
                                       OVERFLOW_SEEN 1. From one ``pclk`` cycle after
                                       CORE_RESET reads 1 the flag reads 0 until a
                                       later frame ends truncated
APB reset and a frame end              the flag is cleared with the configuration
                                       registers, at every ``pclk`` edge from the second
                                       after ``presetn`` falls to the third after it
                                       rises (R3). A truncated frame whose BUSY falls at
                                       R2 or earlier does not set it, and OVERFLOW
                                       still shows the truncation until the next START.
                                       One whose BUSY falls at R3 or later sets it. From
                                       release 5.0, one whose FRAME_TRUNCATED sets at R3
                                       or earlier does not set it, and one at a later
                                       edge does. The reset synchronizer can take one
                                       edge more to see the pin rise, which moves R2 and
                                       R3 one edge later
=====================================  ==================================================

Starting a frame
----------------

Software writes the configuration registers, then CTRL with START set. The
accepted START raises a request that the core takes through a four-phase
handshake. With no frame running, the core captures every configuration
register within four ``clk`` edges of the ``pclk`` edge that completes the
START write, and runs the frame on that copy. START_PENDING reads 1 from the START until the
handshake ends, and BUSY from shortly after the START until the frame's last
group is taken. FRAME_COUNT then counts up by one.

The frame uses exactly the register values written by transfers that
completed before the START's. Writes are accepted at any time, during a frame
too, and reads return the written value, but a write that completes after the
START goes to the next frame. A frame can be started as soon as STATUS shows
BUSY and START_PENDING clear, and from release 5.0 while BUSY is set, as
`Start queue (release 5.0)`_ describes.

Start queue (release 5.0)
~~~~~~~~~~~~~~~~~~~~~~~~~

From release 5.0 a START may be written while a frame runs. It is accepted
when START_PENDING and CORE_RESET are clear and the sizes are valid. If BUSY
is set at the ``pclk`` edge that completes it, the START waits: STATUS shows
START_PENDING and START_QUEUED. If it completes at least four ``clk`` edges
before the core's frame ends, the core starts its frame three ``clk`` cycles
after the running frame's last group is taken, with BUSY held high between
the two frames. A START that completes later, while BUSY still reads 1 in
``pclk`` after the core's frame has ended, is queued all the same and taken
as with no frame running, within four ``clk`` edges; STATUS can then show
BUSY 0 with START_QUEUED 1 in up to two reads. START_QUEUED clears when the
core has taken the START, and START_PENDING when the start handshake ends,
as for any START. A START written while one waits is refused with
``apb_pslverr``.

While START_QUEUED is set, writes of OUT_SIZE to BORDER are refused with
``apb_pslverr`` and change nothing, so the waiting frame runs on exactly the
writes that completed before its START. The driver writes the next view's
configuration after the waiting START has been taken (START_TAKEN). Every
other register, CTRL's CLEAR_SEEN, IRQ_STATUS and IRQ_ENABLE among them, can
be written at any time. A START written with no frame running starts as in
earlier releases, and the writes after it go to the next frame.

A driver for releases 1.0 to 4.0 that never writes START while BUSY and
never enables the interrupt sees the same registers, refusals and status on
5.0. A driver that writes START while BUSY and takes ``apb_pslverr`` as "busy"
would queue a frame on 5.0. VERSION reads 0x00000500 on 5.0, and on earlier
parts the same read returns 0 with ``apb_pslverr``, which the probe must
tolerate as a bus error.

A reset drops a waiting START without an event. A driver that waits for
START_TAKEN or FRAME_END bounds the wait by a view's length and then reads
STATUS, where CORE_RESET, START_PENDING and FRAME_COUNT tell what happened.

Interrupt (release 5.0)
~~~~~~~~~~~~~~~~~~~~~~~

``irq`` is high while any bit of IRQ_STATUS is set whose IRQ_ENABLE bit is
set. It is driven from a flop in ``pclk`` and follows the two registers at
the same ``pclk`` edge, so it falls at the edge that completes the write that
clears the last enabled bit. The APB reset forces it low at once as
``presetn`` falls, as it does ``apb_pready``, and clears the registers at the
second ``pclk`` edge after the fall.

================  =============================================================
IRQ_STATUS bit    sets
================  =============================================================
FRAME_END         a frame has ended (its last group was taken), at the third
                  or fourth ``pclk`` edge after the ``clk`` edge that follows
                  the last group's handshake; FRAME_COUNT shows the new count
                  no later than that edge
START_TAKEN       the start handshake of an accepted START has ended, at the
                  ``pclk`` edge after STATUS shows START_PENDING low, unless
                  CORE_RESET or the APB reset is active at that edge; a START
                  written in the next transfer is accepted
FRAME_TRUNCATED   a frame with a truncated 8 x 8 leaf has ended, at the same
                  edge as FRAME_END or one edge before or after it
================  =============================================================

Each bit is cleared by a write of IRQ_STATUS with that bit set; bits written 0
are kept. OVERFLOW_SEEN sets with FRAME_TRUNCATED from release 5.0, whether
or not the interrupt is enabled, and where the rows of `Overflow report held
for software`_ name the edge where BUSY falls, they read the edge where
FRAME_TRUNCATED sets.

==========================================  =============================================
case                                        outcome
==========================================  =============================================
event and a clear of its bit at one edge    the bit stays set, so no event is lost
clear of a bit that is 0                    no effect
IRQ_ENABLE bit set while its status bit is  ``irq`` rises at the edge that completes the
set                                         write
IRQ_STATUS read whose setup phase ends at   the read shows the value before the edge
the edge where a bit sets
core reset and a frame end                  IRQ_STATUS, IRQ_ENABLE and ``irq`` are kept.
                                            An aborted frame sets nothing. A frame whose
                                            last group was taken before ``rst_n`` fell
                                            sets FRAME_END, and FRAME_TRUNCATED if it was
                                            truncated, only where its event reached
                                            ``pclk`` before CORE_RESET was set, at the
                                            first ``pclk`` edge after the fall. The two
                                            synchronizers decide apart, so either bit can
                                            then set without the other
APB reset and an event                      ``irq`` is low from the fall of ``presetn``.
                                            IRQ_STATUS, IRQ_ENABLE, the ``irq`` flop and
                                            OVERFLOW_SEEN are cleared at every ``pclk``
                                            edge from the second after ``presetn`` falls
                                            to the third after it rises (R3). An event
                                            at one of these edges is lost for all of
                                            them, and one at a later edge sets its bits
==========================================  =============================================

Resets
------

Each reset asserts asynchronously and releases through a two-flop reset
synchronizer of its own domain, two edges of that domain's clock after the pin
rises. The lengths below assume that both clocks run.

===========  ========  ==============================================================
pin          minimum   what it clears
===========  ========  ==============================================================
``rst_n``    30 ns     the whole core: the frame, every request, beat count and cache
                       half. In ``pclk`` it clears the start request, BUSY,
                       START_PENDING, OVERFLOW, OVERFLOW_SEEN and FRAME_COUNT, and sets
                       CORE_RESET. The configuration registers are kept. From
                       release 5.0 it also clears START_QUEUED, so a waiting START
                       never runs, and keeps IRQ_STATUS, IRQ_ENABLE and ``irq``.
``presetn``  10 ns     the configuration registers (to 0), OVERFLOW_SEEN and the start
                       request. A frame that has started runs to its end on its
                       captured configuration, and BUSY, OVERFLOW and FRAME_COUNT are
                       kept. From release 5.0 it also clears START_QUEUED,
                       IRQ_STATUS, IRQ_ENABLE and ``irq``.
===========  ========  ==============================================================

The core reset must be low for three ``pclk`` periods. The start request in
``pclk`` has to be cleared before the core leaves reset, or a START accepted
just before the reset would start a frame after it. The core leaves reset
three ``clk`` edges after the pin rises (two synchronizer edges and the units'
reset flop). In ``pclk`` the pin sets CORE_RESET at the first edge after it
falls and CORE_RESET clears the request at the next, and the synchronizer may
take one more edge to see the pin, so only the third ``pclk`` edge after the
pin falls is sure to have cleared it. The same 30 ns give the core more than
31 ``clk`` edges (36 at the 833 ps of releases 2.0 to 5.0), where its
pipelines need one. In release 5.0 START_QUEUED and the synchronizers of the
core's interrupt events clear with the request, and the core cannot raise an
event again before a new START, so the same 30 ns hold.
CORE_RESET clears at the third ``pclk`` edge after ``rst_n`` rises (the fourth
when the synchronizer takes one edge more), which is after the core has left
reset, so a START in the first transfer after CORE_RESET reads 0 is taken.

The APB reset must be low for one ``pclk`` period. The registers and the start
request need one ``pclk`` edge of reset, and the synchronizer holds the reset
for two more edges after the pin rises. From release 5.0 the configuration
registers clear only at reset edges where the start request is already low,
which is every reset edge from the second on, so the reset needs two edges,
and the same 10 ns give three. A transfer may start in the cycle after
``presetn`` rises. Its access phase waits until ``apb_pready`` rises and then
completes normally. Decode and read data are taken again at every edge of the
wait, so such a transfer returns the state before its last edge, not before
its setup phase.

A transfer in progress when ``presetn`` falls does not complete while the reset
lasts, and it has no effect, also at the first ``pclk`` edge after the fall,
where ``apb_pready`` is already low. A START there starts no frame, because
the reset holds the start request from the core from the moment ``presetn``
falls. A register that such a write reaches is cleared by the reset at the
following edges, before any read can see it, and from release 5.0 ``irq`` is
held low from the fall. The APB master is expected to share ``presetn`` and abandon it. A master
that holds the transfer through the reset completes it afterwards like a new
one. A held START is then refused with ``apb_pslverr``, because the cleared
size registers give no tile.

While the core is in reset, ``src_req_valid``, ``src_beat_ready`` and
``pix_valid`` are low, from the fall of ``rst_n`` until a new frame drives
them, so a group on the east port is withdrawn when the reset asserts. While
the APB side is in reset, ``apb_pready`` is low.

Where requests meet
-------------------

==========================  ==========================================  ================================================
resource                    requests                                    outcome
==========================  ==========================================  ================================================
configuration register      APB write during a frame                    written at once and read back, used from the
                                                                        next START
configuration registers     writes before and after a START             the frame uses the writes that completed before
                                                                        the START, later writes the next frame
start request               START while BUSY (up to release 4.0),       refused with ``apb_pslverr``, no effect
                            START_PENDING or CORE_RESET, or with
                            sizes that give no tile or no source pixel
start request               START and a core reset                      no frame runs after the reset: a START in the
                                                                        handshake is cancelled and a started frame is
                                                                        aborted. A START whose setup phase is sampled
                                                                        before CORE_RESET is set (the first ``pclk`` edge
                                                                        after the reset asserts) completes without an
                                                                        error and is dropped
start request               START with no frame running and an APB      a START whose access phase completed starts its
                            reset                                       frame on the registers written before it. A START
                                                                        whose access phase meets the reset does not
                                                                        complete during the reset and has no effect (see
                                                                        `Resets`_). A START that completed less than two
                                                                        ``clk`` periods before ``presetn`` falls may be
                                                                        dropped as well, with no frame and no error. If
                                                                        the reset clears the request during the
                                                                        handshake, START_PENDING can fall and rise again
                                                                        before the handshake ends, and from release 5.0
                                                                        START_TAKEN may set
start request (5.0)         START while a frame runs and none waits     accepted and waits (START_QUEUED); its frame starts
                                                                        three ``clk`` cycles after the running frame's
                                                                        last group is taken
start request (5.0)         START while a START waits or its            refused with ``apb_pslverr``, no effect
                            handshake runs
start request (5.0)         START in the ``pclk`` cycles around the     exactly one frame starts for it, on the registers
                            running frame's end                         written before it. If BUSY is still set at its
                                                                        completing edge it is queued and taken at once;
                                                                        otherwise it starts as with no frame running
configuration register      write while a START waits                   refused with ``apb_pslverr``, no effect; the
(5.0)                                                                   waiting frame runs on the writes before its START
start request (5.0)         waiting START and a core reset              the START is dropped and no frame runs after the
                                                                        reset; START_TAKEN does not set
start request (5.0)         waiting START and an APB reset              the START runs on the registers written before it
                                                                        if the core's frame ended before the request's
                                                                        synchronizer sees the reset hold the request, at
                                                                        the second or third ``clk`` edge after
                                                                        ``presetn`` falls; this includes every frame that
                                                                        ended before the reset. Otherwise the
                                                                        START is dropped. START_TAKEN may set in the
                                                                        first case and never in the second
IRQ_STATUS bit (5.0)        its event and a write that clears it at     the bit stays set
                            one edge
west port                   accepted requests and a core reset          the source drops them (see `Source`_)
east port                   a group on the port and a core reset        ``pix_valid`` falls at once and the group is lost
node macro (single port)    evaluator write and corner read in one      the write goes first and the read waits one
                            cycle                                       cycle, on both macros
cache macro entry           fill write and lane read                    never meet, because they are never in the same
                                                                        half
cache macro                 fill write of one half and lane read of     both proceed, on the write and the read port
                            the other in one cycle
cache macro word            two lanes (or lane pairs) on the same word  one read serves both
cache macro                 lanes on different words in one group       one read pass for each new word, in lane order,
                                                                        and the lanes hold for the extra passes
==========================  ==========================================  ================================================

The fill writes unit n into half n mod 2 only after the line cache has released
that half, which happens in the cycle after the last read pass of unit n - 2,
and the lanes start reading unit n only after its last beat is written and the
half is marked ready. A write and a read of one entry therefore never fall in
the same cycle, and the order of the two macro ports never matters. Should a
read meet a write of the same address, the read would return the old word.

When lanes need different words of one macro, the read window may already hold
some of them, and a group takes one pass more when it needs both window words
and a new one. The outcome is always the same taps, and only the cycle count
changes. The rules are in *Mousehole-GDC specification*, Line cache.

The order is free between APB writes to different registers, between request
acceptance and beat delivery (the source may accept later requests before
sending the beats of earlier ones), and between the node rows that the two node
macros hold.
