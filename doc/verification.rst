Hoverla-SHP verification
========================

The top-level testbench ``hoverla_shp_tb`` (tb/hoverla_shp_tb.sv) checks
``hoverla_shp`` at its ports against the Hoverla-SHP interface specification
and the Hoverla-SHP specification. It instantiates the design once as
``dut``. It uses no parameter override, no hierarchical reference into the
design, no DPI and no file output, and it drives the scan inputs low
throughout.

Every output pixel is compared with the reference model's frames in
tests/cases/. Register values, stream rules, latency and reset behaviour are
checked against the bench's own model of the interface specification.

Bench structure
---------------

``pix_clk`` runs at the period given by ``+period_ns`` (8 ns by default) and
``cfg_clk`` at twice that period, with rising edges aligned. The bench drives
every input and samples every output at the falling edge of ``pix_clk``.
Resets change a quarter period before a rising edge. Every output of the
design comes from a flip-flop, so a handshake is decided at the falling edge
and completes at the next rising edge. This holds equally for RTL and for
zero-delay netlists. For the register bus, only falling edges of ``pix_clk``
with ``cfg_clk`` low are used.

Each reset pulse lasts exactly 8 ``pix_clk`` periods (64 ns), so it spans
exactly 8 rising edges of ``pix_clk`` and 4 of ``cfg_clk``. This is the
minimum length in the interface specification (section Resets).

The bench has these parts:

* A source that offers the input beats of a case in one of three ways. A
  holding source keeps a beat until it is accepted, with optional random
  gaps. A sensor source starts a line every line period and fails if a beat
  meets ``s_axis_tready`` low. A dropping source also starts a line every
  line period, and drops a beat that meets ``s_axis_tready`` low.
* A sink that drives ``m_axis_tready`` high, at random, or in phases of
  open flow, random flow and stalls of 250 to 700 clocks. It checks that a
  waiting beat keeps its valid and payload, compares each beat with the next
  expected one (all 16 data bits, TUSER and TLAST), and fails on any beat
  that is beyond the expected list or that arrives while none is expected.
* An AXI4-Lite master with one process for writes and one for reads. It
  checks the handshake rules of the interface specification (section
  Register bus) on every transfer.
* A model of the register map. It holds the reset values, the field masks,
  the byte strobes and WIDTH/HEIGHT saturation, and a mirror of the
  shadows. Expected read values come from the mirror.
* An input framing tracker that follows the rules of the interface
  specification (sections Pixel input and Stream errors). It tells which
  beats are discarded, when the next line may start, and the line start
  edges that the latency check needs.

These rules are checked at every clock of every run after the first reset:

* ``scan_out`` is 0;
* ``s_axis_tready`` and ``m_axis_tvalid`` are low while ``pix_rst_n`` is
  asserted;
* ``AWREADY``, ``WREADY``, ``ARREADY``, ``BVALID`` and ``RVALID`` are low
  while ``cfg_rst_n`` is asserted;
* ``AWREADY`` equals ``WREADY``, and neither it nor ``ARREADY`` is high for
  two ``cfg_clk`` cycles in a row.

At the start of every run the bench reads ``ID`` and ``LATENCY``. It takes
``COARSE_ROWS`` from ``ID[7:0]``, which must be 5, 7 or 9, and requires
``LATENCY.LINES`` to be (``COARSE_ROWS`` - 1) / 2. It reads ``LATENCY`` again
at the end of the run, and the value must not have changed. A watchdog ends
each run with a failure once its clock budget is spent, and every wait for a
handshake has its own limit.

A failure prints one ``ERROR`` line, then ``BENCH FAIL``. For a pixel, the
line gives the case, frame, x, y, the edge, and the expected and actual
beats. A passing run prints one ``CHECK`` line per check group and ends with
``BENCH PASS``.

Case files
----------

tests/gen_cases.py writes the cases with the reference model. Each case has
four files, and each file starts with a ``//`` comment line. The last line of
the beat and output files carries only the end flag and is not a beat.

================= ====== ===================================================
file              digits fields
================= ====== ===================================================
NAME.in.hex       10     [39:20] output count, [19] drain, [18] end,
                         [17] TUSER, [16] TLAST, [15:0] tdata
NAME.regs.hex     16     [63:44] beat index, [43:32] address, [31:0] data.
                         The last line is FFFFFFFFFFFFFFFF
NAME.out.hex      5      [18] end, [17] TUSER, [16] TLAST, [15:0] tdata
NAME.status.hex   8      the expected ``STATUS`` after the whole case
================= ====== ===================================================

Before a beat with the drain flag, the source waits until the case has
received the given number of output beats, then 16 more clocks. It then makes
the register writes listed for that beat and drives the beat. Writes are
allowed only before beat 0 or before a drain beat. Each write uses all byte
strobes and waits for its response. At the end of a case the bench waits for
every expected beat, then 32 more clocks, and reads ``STATUS``.
``+case_dir=DIR`` reads the cases from another folder. The default is
tests/cases.

========= ================= ====================================================
case      size              content
========= ================= ====================================================
basic     32x8              one frame, reset settings
sensor    1920x4            two frames, new coefficients and curves before the
                            second
idle      16x4              one frame, reset settings
random    23x9, 40x6, 7x11  three frames with random settings and extreme
                            pixels
update    16x5, 16x5, 20x4  four frames, the third under ``UPDATE_HOLD``
errors    12x6              short line, long line, missing TLAST, beats
                            between frames, a start of frame after two and a
                            quarter lines, ``STATUS`` 0xF
truncated 64x24             a frame cut after 5 lines by a 12-line frame, then
                            a good frame, ``STATUS`` 0x4
sizes     1x1 to 13x4       eleven frames, WIDTH and HEIGHT 1 to 8 and 13
edges     48x8              flat left half, stripes out to the right edge
axi       8x4               one frame after writes to every register group
knots     24x1 to 24x3      eighteen frames, one for each curve and each of a
                            random knot set and its complement
periods   2x1200, 3x856,    tall frames, then five two-line frames back to
          5x2, 6x2          back at each width
========= ================= ====================================================

In case knots the thresholds force one class over the whole frame, the
vertical pass of every band is the identity, and the band under test is a
horizontal second difference (-64, 32) with ``SPACING`` 4, ``SMOOTH`` 0,
``CORE`` 0 and ``MARGIN`` 1023. The other two bands take a small share of
the neighbouring pixels (one column away for fine, two for mid and coarse),
so the rounding of the detail sum varies from pixel to pixel. The generator
adds rows until every bit of every knot of the curve under test, flipped
alone in the model, changes at least one output pixel, and fails if eight
rows are not enough. With the knot set and its complement, every bit is
checked at 0 and at 1.

In case periods the tall frames make every bit of the line counter matter.
In the two-line frames each start of frame arrives while the previous frame
still makes its flush lines, so it waits in the one-entry register. Release
1.1 counts that wait into the measured line period, so the periods grow from
frame to frame, from 5 clocks to several hundred, which gives the flush lines
odd, even and long periods. Release 1.2 counts the first line from the edge at
which the ready returns, so its periods stay at the source's own (8 and 9
clocks). The run prints them.

Runs
----

The bench runs once for each ``+test`` value. ``+seed=N`` changes the random
gaps, stalls and reset points.

.. list-table::
   :header-rows: 1
   :widths: 14 76 10

   * - run
     - checks
     - review
   * - sensor
     - Case sensor with a sensor source, one 1920-pixel line every 2000
       clocks. Vertical blanking between the frames comes from the drain.
       Every output pixel (x, y) must leave exactly ``LATENCY.CLOCKS`` after
       input pixel (x, y + ``LATENCY.LINES``). For the last rows that source
       is a flush line, one measured line period after the previous line
       start. Prints ``throughput_ppm`` (the lowest line, pixels per million
       clocks from first offer to last acceptance), and
       ``sustained_start_ns`` and ``sustained_end_ns`` for power.
     - DR2
   * - idle
     - Case idle, then 10,000 clocks with the stream idle and no output
       (``idle_start_ns``, ``idle_end_ns``), then case idle again from idle.
     -
   * - backpressure
     - Cases random and knots from a holding source with random gaps, into a
       sink with random flow and stalls of hundreds of clocks. The longest
       stall with data waiting must reach 200 clocks.
     -
   * - update
     - Case update. Then an unframed beat sets ``STATUS`` at idle, and after
       200 idle clocks a clear is written and read back as cleared. Case axi
       then starts from idle with new settings. Last, a frame starts in the
       middle of a group of writes made under ``UPDATE_HOLD``, must keep the
       previous set, and the next frame must take the whole group.
     - DR3
   * - errors
     - Case errors from a holding source. A discarded beat must meet
       ``s_axis_tready`` high. A pixel that starts the next line must wait
       out the short-line completion and the three flush clocks. ``STATUS``
       write-1-to-clear is then checked per bit, with no strobe and with the
       wrong byte strobe.
     - DR4
   * - truncated
     - Case truncated from a dropping source, 64 pixels in 80 clocks a line.
       WIDTH, HEIGHT, CORE and MARGIN are rewritten in the middle of the cut
       frame and restored before the good frame, so the cut frame must finish
       with its own settings and the good frame must come out exact.
       ``STATUS`` must be 0x4.
     - DR4
   * - pix_reset
     - ``pix_rst_n`` alone in the middle of a line of case basic, with output
       in flight and register traffic during the pulse. A frame offered at
       the release must be accepted within 6 clocks and come out exact, with
       ``STATUS`` cleared. A 40-pixel line under ``UPDATE_HOLD`` after a
       reset must show the reset WIDTH (no line end after 32 pixels,
       SHORT_LINE only). After a reset in mid-frame, the rest of the old
       frame without TUSER must be discarded as unframed.
     - DR5
   * - cfg_reset
     - ``cfg_rst_n`` alone in the middle of case basic, during a write. The
       frame in flight must complete exactly, a read offered at the release
       must complete within 7 ``cfg_clk`` cycles, every shadow must read its
       reset value, and case idle (which writes only WIDTH and HEIGHT) must
       run exactly with the reset values.
     - DR5
   * - resets
     - Six pulses (``pix_rst_n``, ``cfg_rst_n``, both) at random points of
       case basic under random flow. ``cfg_rst_n`` at 16 offsets around the
       start of frame of case axi: each frame must show either the reset
       WIDTH or the complete previous set (compared exactly), and both
       outcomes must occur. ``cfg_rst_n`` at 9 offsets around the same
       start of frame, each time right after ``AWREADY`` of a write that
       inverts every bit of ``MARGIN`` or of the knot word at 0x180 (edge
       class, coarse band). The write must not complete, and the frame must
       again show the reset WIDTH or the complete previous set, never the
       cut write. ``pix_rst_n`` at 10 offsets across a ``STATUS``
       read (old or cleared value, stable ``RDATA``) and at 8 offsets across
       a ``STATUS`` clear (the write completes). ``cfg_rst_n`` alone and with
       ``pix_rst_n`` at 12 offsets across a shadow write and a read. Every
       pulse is followed by an exact frame.
     - DR5
   * - sizes
     - Case sizes from a holding source with random gaps. Then case periods
       from a holding source without gaps, with the latency of every output
       pixel checked as in run sensor.
     -
   * - edges
     - Case edges as the first frame after reset, then case basic.
     - DR1
   * - axi
     - Every reset value. Unmapped reads and writes (SLVERR, data 0, no side
       effect) and read-only registers. Field masks, WIDTH and HEIGHT
       saturation, byte strobes and address bits [1:0]. W after AW and AW
       after W. A read and a write of one register offered together, at least
       once accepted on one edge, where the read must return the old value.
       Back-to-back writes with ``BREADY`` held high, where one of the two is
       a ``STATUS`` clear and both must take effect. A ``STATUS`` clear
       against a stream of unframed beats that ends at 13 different points.
       Then case axi.
     -

The review column names the case of the design review that the run covers.
DR6 to DR8 are covered by the physical checks, not by the bench. The start
of a frame during a register update is covered by case update and by the
last step of the update run.

Decisions
---------

The interface specification is read as follows where it is unclear. These
readings are candidates for the specification text.

* After a beat that completes a line, ``s_axis_tready`` is low for three
  clocks. This rule is applied only to a pixel of the open frame. A beat
  that is discarded (long line, short frame, unframed), or a start of frame
  that is taken into the one-entry register, may be accepted during those
  three clocks. The two rules otherwise contradict each other for a long
  line.
* "Discarded with ``s_axis_tready`` high" allows ``s_axis_tready`` to be low
  in the first clock of a run of discarded beats, because it is a register
  that follows the block's state one clock late. A dropping source may
  therefore lose one beat of a frame that is discarded anyway. It must never
  lose a pixel of a frame that is kept.
* "For up to 5 cycles after its release" is checked with one clock of slack.
  After ``pix_rst_n``, a beat offered at the release must be accepted no
  later than the seventh rising edge of ``pix_clk`` after the release. After
  ``cfg_rst_n``, a read must be accepted no later than the seventh rising
  edge of ``cfg_clk``.
* WIDTH and HEIGHT merge the written bytes first, keep bits [10:0] and then
  saturate, so 0xABCD0008 writes 8 and 0 writes 1.
* For a ``STATUS`` clear against events, the time of an unframed event is the
  edge that accepts its beat. ``STATUS`` is read at least 16 clocks after the
  last event. The bit must read cleared when the last event came at least 4
  clocks before the clear's AW and W handshake, and set when it came at or
  after the write response. In between, either value is accepted.
* A read and a write offered on the same cycle must be accepted on one edge
  in at least one of three tries. The interface specification implies this,
  because both readies are raised one clock after the valids.
* The specification does not say how a beat without TUSER after the last line
  of a frame ends without TLAST should be counted (long line or unframed).
  The bench does not depend on it.

Not covered
-----------

* The boundaries of section When writes take effect (a write whose handshake
  lands on the edge that accepts the first beat, or between that edge and the
  first output) are not aimed at. Only writes well before the start of frame
  and writes under ``UPDATE_HOLD`` are checked.
* A ``STATUS`` clear and an event on the same ``pix_clk`` edge are reached only
  by stepping the end of the events, as described above.
* After a start of frame loaded during ``cfg_rst_n``, the reset-value outcome is
  seen through WIDTH and the short line only. The rest of that active set is
  not compared. The same holds for the active set after ``pix_rst_n``.
* The cases are generated for ``COARSE_ROWS`` = 5, the value of the design.
  The bench reads the value from ``ID``, but 7 and 9 have not been run.
* Latency is not checked for the repeated lines of a frame cut by a
  SHORT_FRAME. The interface specification (section Pixel output) starts
  each one line period, or ``WIDTH`` + 3 clocks where that is longer, after
  the previous line start, but the block learns of the cut only when the
  cutting TUSER arrives. From a source with a fixed line period that is the
  clock on which the next line is due, and the first repeated line then
  starts one clock late.
* The latency check places each flush line one measured line period after
  the previous line start and does not apply the ``WIDTH`` + 3 floor of the
  interface specification (section Pixel output). All latency runs pass, so
  none of them has a frame with flush lines whose period is shorter than
  ``WIDTH`` + 3, which TLAST on a frame's first beat gives; the floor is not
  checked by the bench.
* Scan shift, four-state reset behaviour and power are covered by their own
  scripts, not by this bench.

Mutants
-------

The mutants that survive the twelve runs and that no port can show are
listed here with the reason.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - change
     - reason
   * - shp_window, row ``COARSE_ROWS`` - 1: the top-row compare against 5
       instead of 4
     - ``line_top_rows`` never exceeds ``COARSE_ROWS`` - 1, so both compares
       are false.
   * - shp_window, row ``COARSE_ROWS`` - 2: the top-row condition held false
     - It changes the window only while line 0 of a frame enters. Lines 0
       and 1 have no centre column, and every column history reloads at
       column 0 of the next line.
   * - shp_linebuf: ``read_command`` without its reset
     - During ``pix_rst_n`` the prefetch input is 0, so the command clears on
       the first edge of the pulse. The one read it may start there changes
       only the macro output, which the read data register (reset, and
       loaded only on the clock after a read) never takes.
   * - shp_stream_in: ``ahead_before_last`` held at 0, or
       ``next_before_last`` held at 1
     - The look-ahead uses it only where the line has already reached
       ``WIDTH``, and then ``after_full`` is true without it.
   * - shp_stream_in: ``ahead_last_line`` taken from the line counter on
       the start-of-frame clock
     - On that clock the counter holds ``HEIGHT`` + ``LATENCY.LINES`` of the
       previous frame, or 0 with the reset ``HEIGHT`` after ``pix_rst_n``,
       never ``HEIGHT`` - 1.
   * - shp_stream_in: ``beat_age`` leaves its saturated value 65,535
     - It shows only when a start of frame waits more than 65,535 clocks in
       the one-entry register and the next line starts within four clocks
       (``WIDTH`` 1), and then in one of five phases. Such a run takes over
       300,000 clocks and is not made.

Running
-------

The bench is built by Verilator with ``--binary --timing`` from the files of
design.json, the bench, and the kit models of the standard cells and of
``RM_IHPSG13_1P_512x64_c2_bm_bist`` with ``FUNCTIONAL`` defined. It runs from
the repository root, for example::

    obj/bench +test=sensor +period_ns=8

``signoff run`` with ``--only bench`` builds and runs all twelve runs the same
way. On the RTL at 8 ns, all twelve runs together take about 1.2 s of
simulation and about 880 us of simulated time.

Memory self-test bench
----------------------

Release 1.2's bench is the frozen bench with eco/tb.patch applied to its copy
under build/eco/src, and release 1.2's sign-off configuration runs it on the
patched RTL and on both netlists. It keeps the twelve runs and their names
and adds the self-test cases and the cases of the stream input's repairs to
them. The sensor and idle runs are unchanged,
so power activity comes from the same workloads.

=============== ==============================================================
run             self-test cases
=============== ==============================================================
backpressure    START with 23 pixels in the output FIFO and ``m_axis_tready``
                low is refused and the pixels leave unchanged (design review
                E1); a START after the FIFO drains runs; a frame after it
update          START and a TUSER beat accepted on the same edge, one edge
                before and two edges before, all refused with the frame
                exact; a frame offered during a test waits for it
errors          faults in buffers 0 and 2, then 1 and 3, then 0 and 3
                (FAIL 0101, 1010, 1001); START in mid-frame refused with DONE
                and FAIL kept; the next START clears them
pix_reset       a test cut by ``pix_rst_n`` with a read and a frame at the
                release; a failing test, its gate closed, then a
                ``pix_rst_n`` pulse, after which ``MEMTEST`` reads 0 (E3);
                START during the reset and 0 to 7 clocks after it
cfg_reset       a failing test with ``cfg_rst_n`` in mid-test, a read and a
                START at the release, the test completes with its FAIL
resets          each reset and both at 12 offsets into a START write
edges           faults in bits 63:60 (FAIL 0110) and a frame after
axi             ID 0x02, ``MEMTEST`` reset value, writes without START, START
                with every bit written, START while BUSY, reads next to DONE
=============== ==============================================================

The patch also adds three cases of the stream input, each of which fails on
release 1.1's RTL and passes on release 1.2's:

=============== ==============================================================
run             stream input cases
=============== ==============================================================
sizes           ten 64 x 2 frames, each line on consecutive clocks with 8
                idle clocks, 2 line periods plus 64 clocks from each frame's
                last pixel to the next start of frame, and ``m_axis_tready``
                low for 204 clocks through frame 3's flush lines; frame 4 may
                wait, and no later frame may meet ``s_axis_tready`` low
                (release 1.1 holds frames 4 to 10 back for 111, 115, 185,
                325, 605, 1,165 and 2,285 clocks)
errors          an 8 x 4 frame cut after two lines by 5 beats of the next
                frame, whose 6 further beats without TUSER come after the cut
                frame's output has left: they meet ``s_axis_tready`` high and
                ``STATUS`` reads 0x4 (release 1.1: 0xC)
errors          a 16 x 8 frame whose line 6 ends with TLAST on x = 5, with
                the output stalled from 8 to 40 clocks before that beat is
                offered (33 runs) and ``STATUS`` cleared 60 clocks into the
                stall: where the TLAST beat was accepted before the clear,
                ``STATUS`` reads 0 after the clear and 300 clocks after the
                stall ends (release 1.1 reads 0x1); at least one run must
                have its TLAST beat accepted before the clear
=============== ==============================================================

The bench takes the start of a frame's first line as the interface
specification defines it: the first edge, from the acceptance of the frame's
first beat on, after which ``s_axis_tready`` is high. It uses that start for
the line period of two-line frames and the times of their flush lines.

Every complete test is checked for its length (11,268 clocks from the
accepting edge to DONE, printed as ``FIGURE memtest_cycles``), 5,632 reads and
5,632 writes at each SRAM, the quiet edge on each side of the test port's use,
no functional access while ``A_BIST_EN`` is high, and polled reads that never
show BUSY and DONE together or a FAIL bit of a clean buffer.

Faults are injected by the bench's memory model (tb/shp_sram_model.sv in the
patched copy), which wraps the kit's behavioural SRAM core and reads its fault
settings from a package that the bench writes (tb/shp_sram_faults.sv). The
kit's files are neither copied nor edited. Each buffer can hold one fault at
one word and bit. The model computes the faulty word and gives it to the core
as a whole-word write, so the core's read and write paths are the kit's:

================ ================================================================
fault            behaviour
================ ================================================================
stuck at 0 or 1  every write leaves the bit at that value
transition       a write that would take the bit from 0 to 1 leaves it at 0
two addresses    every access to the second address reaches the first word
coupling         a write that raises bit b also sets bit b+1
mask             the bit is written even when its mask bit is 0
================ ================================================================

The model also asserts the ``A_BIST_EN`` rule (design review E5) on every
macro in every run, once the first reset has ended. Faults act on writes only,
so a stuck cell shows its old content until it is first written, and an
address fault acts in one direction. The project's scan shift script runs the
patched scan bench from the patched copy, which also checks that a shift
leaves every SRAM word unchanged and no memory enable rises.

Mutants drawn from the patched RTL by release 1.2's sign-off configuration are
caught in the new unit and the changed ports. The five that survive are the
ones of release 1.1 listed under Mutants above, with the same reasons: the
top-row compare of ``shp_window``, ``read_command`` without its reset, and
three in the look-ahead and beat age of ``shp_stream_in``.
