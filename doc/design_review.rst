Hoverla-SHP design review
=========================

The plan was reviewed against the requirements before design work, by working
concrete cases through it (area and pins against the floorplan, timing budgets
across boundaries and corners, clock and power plans, and the design's own
hazards). A second review of the plan later added cases R1 to R5. Each fault
below was fixed in the plan, and each is covered by the testbench run or flow
check named in the last column. Runs are the testbench's ``+test=`` entries
(Hoverla-SHP verification plan).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - A line ends with three flush beats, so the horizontal history holds the
       previous line's right edge when column 3 of the next line enters. Bands
       at x = 0 to 2, the activity sums at x = 0 and 1, the class and the
       smoother load are wrong on every line, and X after reset.
     - high
     - A line-start flag travels with the column strobe, and every column
       history loads the entering value into all its left positions.
     - ``edges`` (flat left half, stripes to the right edge, first frame after
       reset), ``sizes``
   * - DR2
     - Flush lines started right after the last input line make the last three
       output rows leave 77 to 231 clocks early at sensor timing, so a chroma
       delay set from the latency register is wrong.
     - high
     - Each flush line starts one measured input line period after the
       previous line start.
     - ``sensor`` checks the output time of every pixel against ``LATENCY``,
       the last rows included
   * - DR3
     - A status clear written while the pipeline clock is gated off reaches
       flops whose clock is stopped and is lost. A start of frame at idle could
       find its load enable unclocked.
     - high
     - Status bits, the write strobe's edge detector and the load enable run
       ungated, and the gate enables include ``s_axis_tvalid`` through the
       stage valids.
     - ``update`` (clear during idle, read back, then a frame from idle with
       new settings)
   * - DR4
     - A start of frame inside a frame loads the new active set at once, so the
       rest of the old frame runs with the new width and gains.
     - high
     - The active set loads only when a frame's first beat enters an empty
       pipeline. After case R1 below, the input of a frame that cuts another
       short is discarded rather than held.
     - ``errors``, ``truncated``
   * - DR5
     - ``cfg_rst_n`` falling just before the load edge clears shadows
       asynchronously while the active flops capture them, so a frame runs with
       a mix of old, default and metastable values. The same holds for
       ``s_axil_rdata`` during ``pix_rst_n``.
     - medium
     - Registers whose outputs cross to the other clock take a synchronous
       clear.
     - ``resets``, ``pix_reset``, ``cfg_reset``
   * - DR6
     - With the flow's stock tree and two gates in series, insertion to the
       farthest SRAM read flops is 3.04 ns, over the 2.7 ns limit.
     - high
     - At most one gate on any clock path, and a hand-placed ``sg13g2_buf_16``
       trunk with the tree builder working below its taps (budget 2.25 ns).
     - scripts/insertion_delay.tcl at every clock pin (flops, gates, SRAMs)
       at slow and fast on the routed design: 2.65 ns at slow with the trunk,
       against 3.16 ns with the stock tree (runs record cts_2)
   * - DR7
     - SRAM input hold at the slow corner is about 1.0 ns, so ``A_DIN`` hold
       misses by 0.53 ns. Separate write buses per SRAM do not fit the west
       channel.
     - low
     - Delay cells are budgeted in the channels, hold is repaired at both
       corners, and one shared 60-bit write bus feeds every SRAM.
     - sign-off hold at slow and fast in every mode (met on the first routed
       design), and the global route without overflow (runs record route_1)
   * - DR8
     - 0.85 mm2 of cells and 0.90 mm2 of SRAM in 2,050 x 1,550 um is 55.1%
       utilization, not 53%.
     - low
     - The outline is set from the first synthesis at 53%.
     - floorplan check in CI (utilization of the placed design)
   * - R1
     - A frame cut short after 100 of 1,200 lines makes the next frame wait
       with ``s_axis_tready`` low for about 1,100 line periods. A sensor cannot
       pause, so that frame is truncated too, and every later frame in turn.
     - high
     - While a short frame is completed, ``s_axis_tready`` stays high and the
       input is discarded. The first TUSER beat after the drain starts the next
       frame, so one fault costs at most the following frame.
     - ``truncated`` (a source that does not pause)
   * - R2
     - The synchronous clears come from a synchronizer output that asserts
       asynchronously, so about 1,000 shadow flops can clear on different edges
       or go metastable.
     - medium
     - The clear passes through two more flip-flops without a reset, so every
       register clears on one edge. Ready outputs stay low until it releases.
     - ``resets``, ``cfg_reset``
   * - R3
     - Two writes on consecutive ``cfg_clk`` cycles keep the write strobe high
       for two cycles, so the pixel domain sees one edge and the second write
       (a status clear) is lost.
     - medium
     - The register bus takes a write only after the previous response, so the
       strobe is low for at least one cycle between writes.
     - ``axi`` (writes offered on consecutive cycles with ``BREADY`` high)
   * - R4
     - If the line-period counter is gated by the pipeline busy term, it stops
       in blanking, and the flush lines at frame end start early.
     - medium
     - The line-period counter and flush control run ungated.
     - ``sensor`` (latency of the last rows with 80 clocks of blanking a line)
   * - R5
     - A start of frame that falls between the writes of one gain curve runs a
       frame with a curve that nobody programmed.
     - medium
     - ``CTRL.UPDATE_HOLD`` keeps the previous active set while it is set, and
       clearing it releases every write together.
     - ``update``

Memory self-test
----------------

The memory self-test of release 1.2 and its ECO were reviewed the same way
before the patch was written. Runs are those of the patched testbench, which
release 1.2's sign-off configuration runs on the RTL and on both netlists.
Release 1.2 is now laid out again from the patched RTL rather than by the ECO
(plan, section Memory self-test ECO), so E2 applies to the ECO alone, which
is kept outside the build, and the scripts named for E3 and E4 run on
release 1.2's own database.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A frame ends with ``m_axis_tready`` low and up to 32 pixels in the
       output FIFO. The input side is idle after a fixed drain of 16 clocks,
       so START is accepted, and forcing ``m_axis_tvalid`` low while a pixel is
       offered breaks AXI4-Stream.
     - high
     - START is accepted only with no frame in the pipeline, the output FIFO
       empty and no start-of-frame beat waiting. ``m_axis_tvalid`` is not
       forced.
     - ``backpressure`` (START with ``m_axis_tready`` low and pixels in the
       FIFO is refused, the pixels leave unchanged, a START after the FIFO
       drains runs)
   * - E2
     - The ECO copies the cones of the changed registers (``s_axis_tready``,
       the SRAM read enables, the bus read data) and sweeps the gates and hold
       buffers of release 1.1 left without a load, so a frozen placement check,
       which fails on any removed cell, fails.
     - medium
     - Each removed cell is listed under the frozen check's exceptions with
       its reason. Every remaining cell keeps its place.
     - the ECO configuration's frozen check, and the ECO report of added,
       removed, resized and moved cells
   * - E3
     - A test ends with DONE and a FAIL bit set, and the engine's gate closes.
       A ``pix_rst_n`` pulse then reaches status registers whose clock is off,
       so they keep DONE and FAIL. Made ungated instead, seven new senders to
       ``cfg_clk`` pull the clock balance from -0.036 ns to about +0.13 ns,
       over 0.1 ns.
     - medium
     - The engine's gate also opens while the pixel clear is asserted, so no
       register of the engine is ungated.
     - ``pix_reset`` (failing test, gate closed, ``pix_rst_n`` pulse,
       ``MEMTEST`` reads 0), and scripts/insertion_delay.tcl on the ECO
       database
   * - E4
     - The compare registers for bits 63:60 of four macros on the engine's
       one gate make a clock net of about 2,040 um and 16 pins, about 300 fF
       against the 38 fF that a gate drives, and the ECO builds no tree, so
       clock slew and insertion delay fail.
     - medium
     - Each macro's compare registers for bits 63:60 are clocked from that
       macro's read gate.
     - scripts/clock_slew.tcl and scripts/insertion_delay.tcl on the ECO
       database at both corners
   * - E5
     - ``A_BIST_EN`` has no setup or hold arc in the macro's Liberty, yet
       selects clock, enables, address and data inside the macro. Dropping it
       on the edge of the last test read lands about 1 ns after the macro's
       clock, inside the 0.85 ns hold of ``A_ADDR`` at the slow corner, and no
       timing check sees it.
     - medium
     - ``A_BIST_EN`` changes only on an edge with ``A_MEN`` and
       ``A_BIST_MEN`` low in the cycle before and the cycle after.
     - an assertion in the testbench's memory model on every macro, in every
       run on the RTL and on both netlists
