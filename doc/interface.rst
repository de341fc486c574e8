Hoverla-SHP interface specification
===================================

``hoverla_shp`` has a pixel stream input and output on ``pix_clk``, an
AXI4-Lite register bus on ``cfg_clk``, one active-low reset per clock and the
scan ports. Every output comes straight from a flip-flop. The arithmetic that
turns input pixels into output pixels is defined in the Hoverla-SHP
specification.

Ports
-----

============================== ====== ===== ======== ===============================
port                           dir    width clock    use
============================== ====== ===== ======== ===============================
``pix_clk``                    in     1              pixel clock, 125 MHz
``cfg_clk``                    in     1              register clock, 62.5 MHz, rising
                                                     edges aligned with ``pix_clk``
``pix_rst_n``                  in     1     pix_clk  pixel domain reset, active low
``cfg_rst_n``                  in     1     cfg_clk  register domain reset, active low
``s_axis_tdata``               in     16    pix_clk  input pixel in bits [9:0]
``s_axis_tvalid``              in     1     pix_clk
``s_axis_tready``              out    1     pix_clk
``s_axis_tuser``               in     1     pix_clk  start of frame
``s_axis_tlast``               in     1     pix_clk  end of line
``m_axis_tdata``               out    16    pix_clk  output pixel in bits [9:0]
``m_axis_tvalid``              out    1     pix_clk
``m_axis_tready``              in     1     pix_clk
``m_axis_tuser``               out    1     pix_clk  start of frame
``m_axis_tlast``               out    1     pix_clk  end of line
``s_axil_aw*``, ``s_axil_w*``  in/out       cfg_clk  AXI4-Lite write, 12-bit address
``s_axil_b*``                  out          cfg_clk  write response
``s_axil_ar*``, ``s_axil_r*``  in/out       cfg_clk  AXI4-Lite read, 32-bit data
``scan_en``                    in     1              scan shift enable
``test_mode``                  in     1              test mode
``scan_in``                    in     8              scan chain inputs
``scan_out``                   out    8              scan chain outputs
============================== ====== ===== ======== ===============================

Input bits [15:10] of ``s_axis_tdata`` are ignored. Output bits [15:10] of
``m_axis_tdata`` are 0. In functional operation ``scan_en`` and ``test_mode``
are held low and ``scan_out`` is 0.

Pixel input
-----------

A frame is a sequence of lines, each a sequence of beats, one pixel a beat. The
first beat of a frame has TUSER set. The last beat of a line has TLAST set. The
block accepts one beat per clock while ``s_axis_tready`` is high. Its
geometry is the active ``WIDTH`` and ``HEIGHT``, loaded at the start of frame.

``s_axis_tready`` is a register, so it follows the block's state one clock
late. It is low:

* during ``pix_rst_n`` and for up to 5 clocks after its release;
* for 3 clocks after the beat that completes a line (the flush beats of the
  right edge), for pixels of the open frame only. A beat to be discarded, or
  a start-of-frame beat for the one-entry register, may be accepted in those
  clocks;
* while a short line is being completed (see Stream errors), for pixels of
  the open frame only. On the last line of a frame, a beat to be discarded or
  a start-of-frame beat for the one-entry register may be accepted;
* while a start-of-frame beat waits for the previous frame to drain;
* while a memory self-test runs (``MEMTEST.BUSY``), from the clock edge that
  starts it;
* while the output FIFO has no room for another column of outputs in flight
  (the block keeps two entries in hand, because the ready is decided a clock
  ahead).

With ``m_axis_tready`` high, a line of ``WIDTH`` pixels offered on consecutive
clocks is accepted on consecutive clocks, so the block sustains one pixel per
clock. The sensor timing of the product (1,920 pixels in 2,000 clocks a line)
leaves 80 idle clocks per line, more than the 3 that the block needs.

After the last line of a frame the block makes (``COARSE_ROWS`` - 1) / 2
flush lines, each one line period after the previous line start, and then lets
the pipeline drain. A start-of-frame beat that arrives before then is accepted
into a one-entry register, after which ``s_axis_tready`` stays low until the
frame can start. A source that cannot pause therefore needs at least
(``COARSE_ROWS`` - 1) / 2 line periods plus 64 clocks of vertical blanking,
counted from the frame's last pixel, which is 2 line periods plus 64 clocks for
this design.
A beat without TUSER that arrives between frames is discarded with
``s_axis_tready`` high.

Stream errors
-------------

Every malformed case still gives a complete ``WIDTH`` x ``HEIGHT`` output frame
and sets a sticky bit in ``STATUS``.

============ ================================ =====================================
status bit   input case                       outcome
============ ================================ =====================================
SHORT_LINE   TLAST on pixel x < ``WIDTH`` - 1 the line is completed by repeating
                                              pixel x, one per clock, with
                                              ``s_axis_tready`` low for pixels
                                              of the open frame. On the last
                                              line of a frame, a beat to be
                                              discarded or a start-of-frame
                                              beat for the one-entry register
                                              may be accepted
LONG_LINE    a beat at x >= ``WIDTH`` within  the line ends after ``WIDTH``
             a line                           pixels, and beats up to and
                                              including the next TLAST are
                                              discarded with ``s_axis_tready``
                                              high
SHORT_FRAME  TUSER on a beat while fewer than that beat and every later beat are
             ``HEIGHT`` lines of the frame    discarded with ``s_axis_tready``
             are complete                     high. A line in progress is
                                              completed as a short line, the
                                              missing lines repeat the last line
                                              at the line period, then the
                                              frame ends as usual. The
                                              first TUSER beat accepted on or
                                              after the edge at which the cut
                                              frame's last pixel enters the
                                              output FIFO, 2 clocks before it
                                              can leave, starts the next frame;
                                              one accepted earlier is discarded
UNFRAMED     a beat without TUSER while no    the beat is discarded with
             frame is open                    ``s_axis_tready`` high
============ ================================ =====================================

A line is complete once it has ``WIDTH`` pixels, with or without TLAST. A
missing TLAST therefore makes the next line's beats count as a long line until
a TLAST arrives. This holds on the last line of a frame too. A TUSER beat ends
a long-line discard: inside a frame it is a SHORT_FRAME, after a complete frame
it starts the next frame. A line cut by a SHORT_FRAME is completed like a short
line but sets only SHORT_FRAME, and the beats discarded after a SHORT_FRAME set
no further bit. The block may hold ``s_axis_tready`` low for one clock after
the TUSER beat that cuts a frame. After a missing TLAST on the last line of a
frame, the beats that follow are discarded as LONG_LINE until a TLAST or a
TUSER. The input of a short frame is discarded rather than held, so
that a sensor that cannot pause loses at most the one frame that follows the
fault.

A status bit is visible to a ``STATUS`` read accepted 3 or more ``pix_clk``
cycles after the edge that accepts the beat that causes it. For a
start-of-frame beat that waits in the one-entry register, and for TLAST on the
first beat of a frame, the frame's ``WIDTH`` is known only once the frame's
active set is loaded, and the count starts at the edge at which that set is
loaded: one clock after the acceptance when the frame starts at once.

Pixel output
------------

The output carries exactly ``WIDTH`` x ``HEIGHT`` pixels per frame, row by row,
with TUSER on pixel (0, 0) and TLAST on every pixel x = ``WIDTH`` - 1. It obeys
the AXI4-Stream rules: once ``m_axis_tvalid`` is high, it and the payload stay
unchanged until ``m_axis_tready`` is high. ``m_axis_tready`` may stay low for
any time. The block then holds its input through ``s_axis_tready`` and loses
no pixel.

``LATENCY.CLOCKS`` is 22 and ``LATENCY.LINES`` is 2 in this design. Output
pixel (x, y) leaves ``LATENCY.CLOCKS`` clocks after input pixel
(x, y + ``LATENCY.LINES``) was accepted, when that input line was offered
without gaps and ``m_axis_tready`` stayed high. "Leaves" and "accepted" are
the clock edges at which the respective handshakes complete. For the rows whose
source line is a flush line or a repeated line, the acceptance time is the
line start plus x, and each such line starts one line period, or ``WIDTH`` + 3
clocks where that is longer, after the previous line start. The line period is
the number of clocks between the last two line starts in the frame, or
``WIDTH`` + 3 where the frame had fewer than two. It is counted in 16 bits and
saturates at 65,535. A line start is the acceptance of
the line's first beat, except for the first line of a frame: that line starts
at the first clock edge, from the acceptance of the frame's first beat on,
after which ``s_axis_tready`` is high. When the frame starts at once and its
first beat has no TLAST, that is the acceptance itself. When the first beat
waited in the one-entry register, it is the edge at which the ready returns, so
that the period does not contain the wait for the previous frame's drain. When
the first beat carries TLAST, the ready is low while line 0 is completed, and
the line starts at the edge after which it is high again, so that the period
leaves out line 0's own completion. A flush line that starts late, for lack of
output credit, is followed by the next one a line period, or ``WIDTH`` + 3
clocks where that is longer, after its actual start. The first repeated line
of a short frame starts one line period, or ``WIDTH`` + 3 clocks where that is
longer, after the previous line start, or one clock after the cutting TUSER
beat was accepted, whichever is later, because the block cannot know of the
cut earlier.

Register bus
------------

The register bus is AXI4-Lite with a 12-bit byte address and 32-bit data.
Address bits [1:0] are ignored. The block takes one write at a time, and a
write takes at least three ``cfg_clk`` cycles from valid to response. It waits
until both ``AWVALID`` and ``WVALID`` are high, raises ``AWREADY`` and
``WREADY`` together for one clock, and then raises ``BVALID`` until
``BREADY``. It takes the next write only after the response has completed, so
the write strobe into the pixel domain always has a gap. Reads work the same
way on AR and R. Reads and writes are independent.

=================================== =============================================
case                                outcome
=================================== =============================================
write to a read-write register      bytes with ``WSTRB`` set are written,
                                    response OKAY
write to ``STATUS``                 bits set in bytes with ``WSTRB`` set are
                                    cleared one ``pix_clk`` cycle after the
                                    ``cfg_clk`` edge that completes the AW and
                                    W handshake, response OKAY
write to a read-only register       ignored, response OKAY
write or read to an unmapped        write ignored, read data 0, response SLVERR
address
read of a read-write register       the last value written (the shadow), not the
                                    active value
read and write of one register      the read returns the value from before the
accepted on the same clock edge     write
read of ``STATUS`` after a clear    a read accepted after the clear's write
                                    response returns the cleared bits, unless
                                    the event has happened again
clear and a new event on one status the bit stays set
bit on the same ``pix_clk`` edge
START while a self-test runs        the test runs on unchanged and REFUSED is
                                    set
START and a TUSER beat accepted on  START is refused, the frame starts
the same ``pix_clk`` edge
read of ``MEMTEST`` as DONE sets    the read returns either BUSY 1 and DONE 0,
                                    with FAIL as far as the test has come, or
                                    DONE 1 with the final FAIL, never a mix
START while ``pix_rst_n`` is        no lasting effect: ``MEMTEST`` reads 0 after
asserted or within 5 ``pix_clk``    the pulse, and any test that started is
cycles of its release               stopped by the clear
=================================== =============================================

``RDATA``, ``BRESP`` and ``RRESP`` keep their last value between transfers.
Unused bits read 0, and writes to them are ignored. ``WIDTH`` and ``HEIGHT``
saturate on write to their legal ranges, and read back the saturated value.
The written bytes are merged into the register first, bits above [10:0] are
dropped, and the 11-bit value is then saturated, so 0 and 0x801 become 1 and
2000 becomes 1920.

When writes take effect
-----------------------

Read-write registers other than ``CTRL`` are shadows. They take effect when the
next frame starts: the active set is loaded from the shadows when the frame's
first beat enters the pipeline. That happens one clock after the beat is
accepted when the block is idle, or later when the beat waited for the previous
frame to drain.

* A write whose AW and W handshake completes no later than the clock edge that
  accepts a frame's first beat applies to that frame.
* A write whose AW and W handshake comes after that edge but before the
  frame's first output beat may or may not apply to that frame; the order is
  free.
* A later write applies to the next frame.

While ``CTRL.UPDATE_HOLD`` is 1 at the load, the load is skipped and the frame
runs with the previous active set. Software sets ``UPDATE_HOLD``, writes a
group of registers, and clears it, so the group takes effect together at the
next start of frame.

Register map
------------

======= ================== ====== ====================================================
offset  name               access fields
======= ================== ====== ====================================================
0x000   ID                 RO     [31:16] 0x5348, [15:8] version 0x02,
                                  [7:0] ``COARSE_ROWS``
0x004   CTRL               RW     [0] UPDATE_HOLD
0x008   STATUS             W1C    [0] SHORT_LINE, [1] LONG_LINE, [2] SHORT_FRAME,
                                  [3] UNFRAMED
0x00C   LATENCY            RO     [15:0] CLOCKS, [19:16] LINES = (``COARSE_ROWS`` - 1) / 2
0x010   WIDTH              RW     [10:0] pixels per line, 1 to 1920
0x014   HEIGHT             RW     [10:0] lines per frame, 1 to 1200
0x020   FINE_V             RW     [7:0] c0, [15:8] c1 (signed)
0x024   FINE_H             RW     [7:0] c0, [15:8] c1
0x028   MID_V              RW     [7:0] c0, [15:8] c1, [23:16] c2
0x02C   MID_H              RW     [7:0] c0, [15:8] c1, [23:16] c2
0x030   COARSE_V           RW     byte n holds c[n], for n < (``COARSE_ROWS`` + 1) / 2
0x034   COARSE_V_HIGH      RW     [7:0] c4, present only when ``COARSE_ROWS`` is 9
0x038   COARSE_H           RW     [7:0] c0, [15:8] c1, [23:16] c2, [31:24] c3
0x040   EDGE_THRESHOLD     RW     [12:0] EDGE_HI, [28:16] EDGE_LO
0x044   TEXTURE_THRESHOLD  RW     [15:0] TEXTURE_HI, [31:16] TEXTURE_LO
0x048   CORE               RW     [7:0] fine, [15:8] mid, [23:16] coarse
0x04C   SPACING            RW     [2:0] fine, [6:4] mid, [10:8] coarse
0x050   SMOOTH             RW     [1:0] fine, [5:4] mid, [9:8] coarse
0x054   MARGIN             RW     [9:0]
0x060   MEMTEST            CMD    write [0] START; read [0] BUSY, [1] DONE,
                                  [2] REFUSED, [``COARSE_ROWS`` + 6:8] FAIL,
                                  bit n for line buffer n
0x100   KNOTS              RW     curve n = 3 * class + band at 0x100 + 0x10 * n,
                                  three words each: word 0 holds knots 0 to 3,
                                  word 1 knots 4 to 7 (byte j holds knot
                                  4 * word + j), word 2 [7:0] holds knot 8
======= ================== ====== ====================================================

``CMD`` marks a command register: a write acts at once and is not stored, and
a read returns status. Version 0x01 of the ID is release 1.1, which has no
``MEMTEST`` register (0x060 unmapped). Release 1.1 also differs from this
specification in three points of the stream input. It counts a frame's first
line from the acceptance of its first beat, so that a wait in the one-entry
register enters the line period of a two-line frame and of a frame cut after
its second line. It sets UNFRAMED for beats of a cutting frame that arrive
after the cut frame has drained. It raises SHORT_LINE with the first repeat
column, which waits for output credit, so that a ``STATUS`` clear between the
TLAST beat and that column leaves the bit set afterwards.

Classes are flat (0), texture (1) and edge (2). Bands are fine (0), mid (1)
and coarse (2). The knot words run from 0x100 to 0x188, and offset 0x10 * n +
0x10C of each curve is unmapped. ``COARSE_V_HIGH`` is unmapped unless
``COARSE_ROWS`` is 9.

Reset values
------------

=================== ============ ==================================================
register            reset value  meaning
=================== ============ ==================================================
CTRL                0x00000000
STATUS              0x00000000
MEMTEST             0x00000000
WIDTH               1920
HEIGHT              1200
FINE_V              0x00001020   c = 32, 16 (1 2 1) / 4
FINE_H              0x0000F020   c = 32, -16
MID_V               0x00041018   c = 24, 16, 4 (1 4 6 4 1) / 16
MID_H               0x00F40018   c = 24, 0, -12
COARSE_V            see below
COARSE_V_HIGH       0x00000001   c4 = 1 (``COARSE_ROWS`` 9 only)
COARSE_H            0xF4FC0810   c = 16, 8, -4, -12
EDGE_THRESHOLD      0x012C0190   EDGE_HI 400, EDGE_LO 300
TEXTURE_THRESHOLD   0x009600C8   TEXTURE_HI 200, TEXTURE_LO 150
CORE                0x00040404   4 for every band
SPACING             0x00000555   knots 32 apart in every band
SMOOTH              0x00000111   k = 1 in every band
MARGIN              0x00000010   16
KNOTS, flat         0x10101010   every knot 16 (0.25); word 2 0x00000010
KNOTS, texture      0x20202020   every knot 32 (0.5); word 2 0x00000020
KNOTS, edge         0x30303030   every knot 48 (0.75); word 2 0x00000030
=================== ============ ==================================================

``COARSE_V`` resets to 0x00041018 (c = 24, 16, 4) for 5 rows, 0x01060F14
(c = 20, 15, 6, 1) for 7 rows and 0x04080C0E (c = 14, 12, 8, 4, with c4 in
``COARSE_V_HIGH``) for 9 rows. Every vertical set sums to 64.

Memory self-test
----------------

The self-test writes and reads every bit of the four line-buffer SRAMs through
their test ports and reports a fault per SRAM. It is meant for production test
and for the camera's power-on self-test, between frames.

====================== ======== ====== ================================================
bit                    name     access meaning
====================== ======== ====== ================================================
0                      START    W      write 1 to start a test
0                      BUSY     R      a test is running
1                      DONE     R      the last accepted test has completed
2                      REFUSED  R      a START was refused since the last accepted
                                       START
``COARSE_ROWS`` + 6:8  FAIL     R      bit n of the field is set when line buffer n
                                       read a wrong value; final once DONE is 1.
                                       Bits 11:8 in this design
====================== ======== ====== ================================================

A write of 1 to bit 0 with ``WSTRB[0]`` set is a START. It acts at once and does
not wait for a start of frame. Other bits and other byte lanes of the write are
ignored, and a write of 0 has no effect. The response is always OKAY.

START is accepted on the ``pix_clk`` edge at which it reaches the pixel domain,
if no test is running and the stream is quiet on that edge: no frame in the
pipeline, the output FIFO empty, no beat held in the input register (a waiting
start-of-frame beat included) and no beat accepted on that edge. On that edge
BUSY is set and DONE, REFUSED and FAIL are cleared. Otherwise START is refused:
REFUSED is set, nothing else changes, and a running test goes on.

A test takes exactly 11,268 ``pix_clk`` cycles from the edge that accepts START
to the edge that clears BUSY and sets DONE, about 90.1 us at 125 MHz. Because
START reaches the pixel domain one ``pix_clk`` cycle after the ``cfg_clk`` edge
that completes the write's AW and W handshake, DONE sets between two
``cfg_clk`` edges. FAIL bits
may set while the test runs and hold the final result once DONE reads 1. A read
never returns BUSY and DONE both set. DONE, REFUSED and FAIL hold until the
next accepted START or a ``pix_rst_n`` pulse.

While BUSY is set, and from the edge that accepts START, ``s_axis_tready`` is
low. ``m_axis_tvalid`` stays low because the output FIFO is empty and gets
nothing, so a pixel that was offered is never withdrawn. The test overwrites
the line buffers. This does not affect the next frame, which starts from its
first line. Software starts a test between frames, polls ``MEMTEST`` until
DONE is 1, and then sends the next frame.

Resets
------

``pix_rst_n`` and ``cfg_rst_n`` may be asserted at any time, alone or together,
and are released independently. The minimum assertion is 8 ``pix_clk`` cycles
for ``pix_rst_n`` and 4 ``cfg_clk`` cycles for ``cfg_rst_n``.

A ``pix_rst_n`` pulse drops the frame in flight and the FIFO contents, returns
the active registers to their reset values and clears ``STATUS``. While it is
asserted, and for up to 5 ``pix_clk`` cycles after its release,
``s_axis_tready`` and ``m_axis_tvalid`` are low. The register bus keeps
working. After the reset the block waits for a TUSER beat.

A ``cfg_rst_n`` pulse returns every shadow register to its reset value and
drops a transfer in progress. While it is asserted, and for up to 5 ``cfg_clk``
cycles after its release, ``AWREADY``, ``WREADY``, ``ARREADY``, ``BVALID`` and
``RVALID`` are low. A transfer offered in that time is accepted once the ready
rises. The pixel path runs on with its active set. A frame that starts while
``cfg_rst_n`` is asserted runs with either the complete previous set or the
complete reset values.

A ``pix_rst_n`` pulse stops a running self-test and clears ``MEMTEST``. Like
``STATUS``, ``MEMTEST`` takes the synchronous pixel clear, so a read in the
first two ``pix_clk`` cycles of the pulse may still return the old value. A
START that reaches the pixel domain while ``pix_rst_n`` is asserted, or within
5 ``pix_clk`` cycles of its release while the clear is still asserted, leaves
nothing behind. A START after that is accepted as usual.
A ``cfg_rst_n`` pulse alone does not stop a test or change ``MEMTEST``, and a
read after it returns the test's status.
