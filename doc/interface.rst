Mousehole-GDC interface
=======================

This is what integration and verification see of ``gdc``: its ports, its
registers, its resets, and the outcome wherever two requests meet on one
address or resource.

Ports
-----

=================  =====  =====  ======  ==============================================
port               dir    width  clock   function
=================  =====  =====  ======  ==============================================
clk                in     1              core clock, 941 ps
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
src_beat_data      in     128    clk     eight YUYV pixels, byte 0 first
pix_valid          out    1      clk     output group valid
pix_ready          in     1      clk     output group ready
pix_data           out    64     clk     four YUYV pixels, byte 0 first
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
scan_en            in     1              scan shift enable
test_mode          in     1              test mode
scan_in            in     9              chain inputs, 0 to 7 on clk, 8 on pclk
scan_out           out    9              chain outputs
=================  =====  =====  ======  ==============================================

Every valid/ready pair transfers at a rising edge of ``clk`` where both are
high. A sender holds its payload and valid until the transfer. Beats return in
the order of the requests, ``src_req_len`` beats for each.

Registers
---------

Offsets are byte addresses on ``apb_paddr``; every register is 32 bits wide and
unused bits read 0.

======  ==========  ====  ===================================================
offset  name        kind  fields
======  ==========  ====  ===================================================
0x000   CTRL        W     [0] START: write 1 to start a frame; reads 0
0x004   STATUS      R     [0] BUSY, [1] START_PENDING, [2] OVERFLOW,
                          [3] CORE_RESET, [23:16] FRAME_COUNT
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
0x06C   ID          R     [7:0] lanes, [31:8] 0x474443
======  ==========  ====  ===================================================
