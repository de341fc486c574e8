Hoverla-SHP specification
=========================

Hoverla-SHP sharpens the luma plane of the camera ISP. It takes one 10-bit
pixel per clock from the demosaic stage, splits the neighbourhood of each pixel
into fine, mid and coarse bands, scales each band by a gain that depends on the
local class of the image, and passes the result to noise reduction. It is
hardened as one flat macro, ``hoverla_shp``, in IHP SG13G2 at 125 MHz, with four
single-port 512x64 SRAMs as line buffers (section Size).

What is seen at the ports and registers is given in the Hoverla-SHP interface
specification. This document defines the arithmetic, the pipeline, the clocks
and resets, and the physical plan. The Python reference model follows this
document bit for bit.

Image model
-----------

A frame is an image of ``WIDTH`` x ``HEIGHT`` pixels ``p(x, y)``, each an
unsigned 10-bit value, with x from 0 to ``WIDTH`` - 1 and y from 0 to
``HEIGHT`` - 1. ``WIDTH`` is 1 to 1920 and ``HEIGHT`` is 1 to 1200.

Reads outside the image replicate the nearest edge pixel:
``p(x, y) = p(clamp(x, 0, WIDTH - 1), clamp(y, 0, HEIGHT - 1))``.

A frame that arrives short or malformed is first turned into a full
``WIDTH`` x ``HEIGHT`` image by the rules of the interface specification
(section Stream errors): a short line is completed with its last pixel, and
missing lines repeat the last line received. Every output pixel is then
computed from that image.

Arithmetic conventions
----------------------

Every right shift is arithmetic and rounds half up:
``rshift(v, n) = floor((v + 2^(n-1)) / 2^n)`` for n > 0, and
``rshift(v, 0) = v``. ``sat(v, lo, hi)`` limits v to the range lo..hi.

Band-pass filters
-----------------

Three separable symmetric kernels produce the bands. Each kernel has a vertical
and a horizontal coefficient set. A set of N taps is stored as its
(N + 1) / 2 unique coefficients ``c[0]`` (centre) to ``c[(N - 1) / 2]``, each a
signed 8-bit value with 6 fraction bits (64 is 1.0).

=========  ================  ==================
band       vertical taps     horizontal taps
=========  ================  ==================
fine       3                 3
mid        5                 5
coarse     ``COARSE_ROWS``   7
=========  ================  ==================

``COARSE_ROWS`` is a design parameter (5, 7 or 9). The window is
``COARSE_ROWS`` rows by 7 columns, and the design has ``COARSE_ROWS`` - 1 line
buffers. See section Size for the value chosen.

For a band with vertical coefficients ``v`` (half-length ``a``) and horizontal
coefficients ``h`` (half-length ``b``)::

    V(x, y) = rshift(v[0] * p(x, y) + sum_{i=1..a} v[i] * (p(x, y - i) + p(x, y + i)), 6)
    H(x, y) = rshift(h[0] * V(x, y) + sum_{j=1..b} h[j] * (V(x - j, y) + V(x + j, y)), 6)
    band(x, y) = sat(H(x, y), -2047, 2047)

``V`` at a column outside the image is the ``V`` of the nearest edge column,
because it is computed from replicated pixels. ``V`` fits in 16 signed bits
and ``H`` in 20 signed bits for every coefficient value, so no intermediate
result is saturated.

Classifier
----------

Each pixel is labelled flat (0), texture (1) or edge (2).

The gradient is the 3x3 Sobel magnitude ``G = |Gx| + |Gy|`` (0 to 8184), with::

    Gx = p(x+1, y-1) + 2 p(x+1, y) + p(x+1, y+1) - p(x-1, y-1) - 2 p(x-1, y) - p(x-1, y+1)
    Gy = p(x-1, y+1) + 2 p(x, y+1) + p(x+1, y+1) - p(x-1, y-1) - 2 p(x, y-1) - p(x+1, y-1)

The activity is taken from the 5x5 neighbourhood (rows y - 2 to y + 2,
columns x - 2 to x + 2)::

    S1 = sum p          S2 = sum p^2
    T  = (25 * S2 - S1^2) >> 12

``25 * S2 - S1^2`` is 625 times the variance. It is never negative and at
most 163,258,524 (twelve or thirteen pixels at 1023, the rest at 0), so ``T``
is 0 to 39,858. ``>> 12`` here is a plain truncating shift. The shift keeps
``T`` below the largest 16-bit threshold, so a threshold of 0xFFFF turns the
texture class off.

The class has hysteresis on the class of the previous pixel of the same line,
``prev``. At x = 0, ``prev`` is flat::

    edge_threshold    = EDGE_LO    if prev == edge    else EDGE_HI
    texture_threshold = TEXTURE_LO if prev == texture else TEXTURE_HI
    class = edge    if G >= edge_threshold
            texture if T >= texture_threshold
            flat    otherwise

Soft coring and gain curves
---------------------------

Each band value ``b`` is cored with its band's ``CORE`` (0 to 255)::

    m  = max(|b| - CORE, 0)            (0 to 2047)
    bc = m if b >= 0 else -m

Each class and band has a gain curve of nine knots ``k[0..8]``, unsigned 8-bit
with 6 fraction bits (64 is 1.0). Knots are spaced ``2^s`` apart, with the
band's ``SPACING`` s from 0 to 7. The target gain at ``m`` is::

    i = m >> s
    t = k[8]                                              if i >= 8
    t = k[i] + rshift((k[i+1] - k[i]) * (m - (i << s)), s) otherwise

``t`` always lies between its two knots, so it is 0 to 255.

Gain smoother
-------------

Each band has a smoother that runs along the line over the target gains of
successive pixels, with the band's shift ``SMOOTH`` k from 0 to 3::

    g(0) = t(0)                                  at x = 0
    g(x) = g(x-1) + rshift(t(x) - g(x-1), k)     for x > 0

``g`` stays between the smallest and largest target seen, so it is 0 to 255.
With k = 0 the smoother passes the target through.

Combination and clamp
---------------------

::

    detail = rshift(bc_fine * g_fine + bc_mid * g_mid + bc_coarse * g_coarse, 6)
    low    = min of the 3x3 pixels around (x, y) - MARGIN
    high   = max of the 3x3 pixels around (x, y) + MARGIN
    out    = sat(sat(p(x, y) + detail, low, high), 0, 1023)

``MARGIN`` is 0 to 1023. The 3x3 neighbourhood replicates edges as above.

Pipeline
--------

The datapath never stalls. A column strobe moves one window column per clock,
and every stage carries a valid bit and moves on each clock, so latency in
clocks is fixed. Column strobes come from accepted input beats and from flush
beats that the block makes itself:

* three beats at every line end, which repeat the last column, so the right
  edge needs no special case;
* whole lines at frame end, (``COARSE_ROWS`` - 1) / 2 of them, which repeat
  the last line, and the lines that complete a short frame.

A line of ``WIDTH`` pixels therefore takes ``WIDTH`` + 3 column strobes. Output
pixel ``x`` is computed when column ``x`` + 3 enters the window. At the column
that carries the line-start flag, every column history (the window, the
vertical results of each band, the activity column sums and the 3x3 minimum
and maximum) loads the entering value into all its left positions, which is
the left-edge replication. Rows outside 0..``HEIGHT`` - 1 select row 0 or the
last row at the column entry, so stale SRAM data from an earlier frame is never
selected.

Each flush line starts one input line period, or ``WIDTH`` + 3 clocks where
that is longer, after the previous line start, since a line cannot start
before the previous line's ``WIDTH`` + 3 columns have passed. The period is
the number of clocks between the last two line starts of the frame, or
``WIDTH`` + 3 where fewer than two lines were accepted. A line starts with the
acceptance of its first pixel; the first line of a frame starts at the first
edge, from that acceptance on, after which ``s_axis_tready`` is high, so that
a start of frame that waited for the previous frame's drain does not count its
wait into the period. When the first beat carries TLAST, the ready is low
while line 0 is completed, and the period leaves out that completion. The
period counter runs ungated, so blanking longer than the pipeline does not
stop it. A flush line that has no output credit when it is due starts as soon
as credit returns, and the next one follows a line period, or ``WIDTH`` + 3
clocks where that is longer, after that start.

Latency
-------

Output pixel (x, y) leaves ``L`` clocks after input pixel
(x, y + (``COARSE_ROWS`` - 1) / 2) was accepted, when the input line is offered
without gaps and ``m_axis_tready`` stays high. For rows whose source line is a
flush line, the time of acceptance is that of the flush line start plus x.
``L`` is a constant of the design and is read from the ``LATENCY`` register,
with the line part (``COARSE_ROWS`` - 1) / 2 beside it.

``L`` is 22 clocks, made up as follows.

=================== ====== =====================================================
part                clocks path
=================== ====== =====================================================
front end           6      input register, column issue, row select at column
                           entry, window, and the 3 columns by which the centre
                           trails the entering column
sharpening          14     vertical pass (3), horizontal pass and band (3),
                           classifier in parallel, coring and gain curve (4),
                           smoother (1), products, detail and clamp (3)
output              2      output register of the FIFO, handshake
=================== ====== =====================================================

The SRAM words are prefetched: the read of word w + 1 of every line buffer is
issued when the last column of word w is issued, and the read of word 0 on
the last flush column of the line before. The write of a word goes out one
clock after the column that completes it, so a read and a write never fall on
one clock.

Output FIFO and input credit
----------------------------

Backpressure from ``m_axis_tready`` is absorbed by a 32-entry output FIFO. The
block issues a column strobe only when the FIFO can hold every output already
in flight plus the new one, and ``s_axis_tready`` is a register that is low
when it cannot. With ``m_axis_tready`` high the FIFO holds at most one pixel,
so credit never limits the rate.

Start of frame and the active registers
---------------------------------------

Registers are written as shadows on ``cfg_clk``. The active set on ``pix_clk``
is loaded from the shadows when a start-of-frame beat enters the column strobe,
which happens only with the datapath empty, so no pixel is computed with a mix
of two frames' settings. While ``CTRL.UPDATE_HOLD`` is set, the load is
skipped and the previous active set stays. Clearing it lets every write made
meanwhile take effect together at the next start of frame.

TUSER and TLAST travel with each pixel into the output FIFO, so output framing
never reads a register that has since changed.

Clocks
------

``pix_clk`` runs at 125 MHz (8.0 ns). ``cfg_clk`` runs at 62.5 MHz (16.0 ns),
is divided from ``pix_clk`` outside the block, and its rising edges align with
those of ``pix_clk``. Paths between the two domains are timed as synchronous
with an 8 ns budget, and there are no synchronizers between them. Only the
start-of-frame load of the active registers, status reads, the write strobe and
its address and data cross.

The AXI4-Lite write strobe is high for exactly one ``cfg_clk`` cycle and low for
at least one ``cfg_clk`` cycle between writes. The ``pix_clk`` domain detects
its rising edge, so two writes on consecutive ``cfg_clk`` cycles cannot merge.

Clock gating
------------

Every register bank of the datapath is clocked through ``shp_clock_gate``
(the kit's ``sg13g2_slgcp_1``), enabled by its stage valid or load enable. Every
clock path has at most one clock gate. In idle every bank gate is closed. The
following run ungated, so that an event during idle is never lost: the input
handshake, the busy detector, the line-period counter and flush control, the
FIFO pointers, the pixel status bits, the edge detector of the write strobe,
the active-register load enable and the reset synchronizers. In ``test_mode``
every gate's test enable is ``scan_en``.

Resets
------

Each reset is asserted asynchronously and released through ``shp_reset_sync``
(two flip-flops) in its own domain. Registers whose outputs cross to the other
clock (shadows, the write strobe with its address and data, the pixel status
bits) take a synchronous clear instead. That clear comes from the synchronizer
output through two more flip-flops without a reset, so it changes only on a
clock edge and every such register clears on the same edge.

========== ============================ =========================================
reset      minimum assertion            effect
========== ============================ =========================================
pix_rst_n  8 ``pix_clk`` cycles          drops the frame in flight and the FIFO,
                                        clears the active registers to their
                                        defaults and the status bits, holds
                                        ``s_axis_tready`` and ``m_axis_tvalid``
                                        low. Register access continues.
cfg_rst_n  4 ``cfg_clk`` cycles          returns the shadows to their defaults,
                                        holds the AXI4-Lite ready and valid
                                        outputs low and drops a transfer in
                                        progress. The pixel path runs on with
                                        its active set until the next start of
                                        frame.
========== ============================ =========================================

After release the ports of that domain stay closed until the synchronous clear
has released, at most 5 cycles of the domain's clock. A transfer offered in
that time is accepted when the ready rises, never lost. A start of frame
loaded while ``cfg_rst_n`` is asserted gets either the complete previous set or
the complete defaults. In ``test_mode`` the synchronizer outputs follow the
reset pins.

Test
----

Eight scan chains, six on ``pix_clk`` and two on ``cfg_clk``, are stitched by
placement. No chain mixes clocks or ends on a synchronizer's first stage. The
SRAMs are outside the chains. Shift runs at 25 MHz with ``scan_en`` and
``test_mode`` high.

Memory self-test
----------------

Release 1.2 tests the four line-buffer SRAMs through their test ports. One
engine, ``shp_memory_test`` on ``pix_clk``, drives every macro in parallel and
keeps a FAIL bit for each. Software starts it through ``MEMTEST`` (Hoverla-SHP
interface specification, section Memory self-test), between frames. It is
added to release 1.1's routed layout as a functional ECO (section Memory
self-test ECO below).

The algorithm is March C-, run with a solid background and then with a
checkerboard, followed by one pass over the bit mask. For a logical value d at
address a, bit i of the word is d with the solid background and
d xor a[0] xor i[0] with the checkerboard, so neighbouring bits and
neighbouring words differ. Each background takes the elements below, with
N = 512 words, "up" from address 0 and "down" from address 511:

======= ========= ========================= ===========
element order     operations per address    operations
======= ========= ========================= ===========
M0      up        write 0                   N
M1      up        read 0, write 1           2N
M2      up        read 1, write 0           2N
M3      down      read 0, write 1           2N
M4      down      read 1, write 0           2N
M5      up        read 0                    N
======= ========= ========================= ===========

The mask pass M6 follows the checkerboard's M5, which leaves checkerboard 0 in
the array. It runs up, and at each address writes 1 with the mask enabling only
the bits whose index has the parity of the address, then reads. The enabled
bits become 1 and the masked bits already hold 1, so every word must read all
ones, and a bit that ignores its mask reads 0. M6 takes 2N operations.

There is one operation per cycle, 22N = 11,264 in all. The engine raises
``A_BIST_EN`` one edge after the edge that accepts START, presents the first
operation one edge later, drops ``A_BIST_MEN`` one edge after the last
operation and ``A_BIST_EN`` one edge after that. The last read's result reaches
FAIL on the next edge, where BUSY falls and DONE rises, 11,268 cycles after
START was accepted. ``A_BIST_DIN`` and ``A_BIST_BM`` carry one value for the
even bits and one for the odd bits, so each is two nets wide at the engine.

Every read is compared where the data already is:

* Bits 59:0 are compared after the existing read register of ``shp_sram``.
  The register's gate opens for a test read as for a functional read, since its
  enable is now a functional read or a test read one cycle earlier, so the SRAM
  read path, the tightest designed path, gets no new cell. The compare is made
  beside the read register and gives one mismatch bit per SRAM to the engine.
* Bits 63:60 carry no function and no load in release 1.1. Each macro gets four
  compare registers of its own for them, clocked by the same read gate beside
  ``A_DOUT`` (design review E4).

The engine sends the expected even and odd values two cycles after each read,
aligned with the read register. Each FAIL bit is sticky for the test.

``A_BIST_CLK`` joins the net of ``A_CLK`` at each macro, so the test uses the
SRAM's own clock branch and its 0.3 ns lead. ``A_BIST_EN`` selects clock,
enables, address and data inside the macro, but the Liberty model gives it no
setup or hold arc, so no timing check sees it. It therefore changes only on an
edge where ``A_MEN`` and ``A_BIST_MEN`` are low in the cycle before and in the
cycle after (design review E5). A ``pix_rst_n`` pulse ends a test by the same
sequence, because the engine takes the synchronous pixel clear, never the
asynchronous reset. The memory model of the testbench asserts the rule on every
macro in every run.

The engine's registers, the ``MEMTEST`` status among them, sit behind one clock
gate, which is open while a test runs, while a START is being decided and while
the pixel clear is asserted, so that a ``pix_rst_n`` pulse after a test clears
DONE and FAIL (design review E3). The engine has no ungated register. Its
seven status registers send to ``cfg_clk`` through the bus read data, and sit
on the engine's gated tree about 0.6 ns before the ``cfg_clk`` registers that
read them, so the ECO gives them delay cells of their own against the mean of
those readers, as release 1.1's four status registers have (section Clock
tree), and the clock balance is measured again on the ECO's database. Its registers are scan
flip-flops in the ``pix_clk`` chains. With ``scan_en`` high, ``A_MEN`` and
``A_BIST_MEN`` are held low at every macro, so a shift never writes an SRAM.

The test ports have the functional ports' Liberty constraints, and the same
clock, so the engine's outputs need the hold delay that the functional inputs
have:

=============================== ============= ============= =============
pin (macro Liberty)             slow setup    slow hold     fast hold
=============================== ============= ============= =============
``A_BIST_ADDR``                 -0.74 ns      0.85 ns       0.34 ns
``A_BIST_DIN``, ``A_BIST_BM``   -0.94 ns      1.05 ns       0.41 ns
``A_BIST_MEN``, ``_WEN``        0.32 ns       0.38 ns       0.18 ns
``A_BIST_REN``                  -0.08 ns      0.41 ns       0.19 ns
``A_BIST_EN``                   none          none          none
=============================== ============= ============= =============

The figures are at the smallest table slews. Against the SRAM's 0.3 ns lead
and a clock-to-output of about 0.35 ns at the slow corner, ``A_BIST_DIN`` and
``A_BIST_BM`` need about 0.45 ns of delay beyond their wires, which hold repair
adds on the new nets. Setup has over 6 ns of slack on every test input. The
compare path, from the read register through a 64-bit compare to the FAIL
register, has a whole cycle.

Every new register is behind a gate: the engine's 29 behind its own gate and
the 16 compare registers behind the SRAM read gates. The gated share therefore
goes from 5,299 of 5,476 clock pins to 5,344 of 5,521, 96.8% either way,
against the 90% required. In idle both kinds of gate stay closed, so only the
engine gate's clock pin on its leaf and the new cells' leakage are added, an
estimate of about 10 uW against release 1.1's 4.065 mW (release 1.1's 40,000
cells leak 11.6 uW). In the sustained workload the compare logic toggles with
every functional read. scripts/idle_power.tcl measures both workloads on the
ECO's final netlist with its sign-off parasitics.

Size
----

The coarse kernel height sets the number of line buffers and most of the
area. The first full synthesis (OpenROAD-flow-scripts, Yosys with the area
script, the slow library) was run at every allowed height, and cells were
counted with buffers aside, since the flow removes the mapper's buffers before
placement and repair adds its own.

=============== ====== ============ =========== ======= ======= ===================
``COARSE_ROWS`` SRAMs  logic cells  buffers     flops   gates   cell area incl.
                                                                SRAMs (mm2)
=============== ====== ============ =========== ======= ======= ===================
5               4      38,671       9,570       5,451   226     1.26
7               6      40,413       43,069      5,649   231     1.89
9               8      42,067       44,870      5,848   236     2.23
=============== ====== ============ =========== ======= ======= ===================

The planning figure was about 32,000 cells, and 5 rows comes nearest to it,
so ``COARSE_ROWS`` is 5. The design therefore has four SRAMs, the coarse
kernel is 5 x 7, and ``LATENCY.LINES`` is 2. The line buffers, window and
filters are written for every allowed height, so the choice is one parameter.

Floorplan
---------

The block is one flat macro of 1,850 x 1,410 um (ratio 1.31), with the core
inset by 10.08 um (whole sites) and 11.34 um (whole rows). The outline was set
from the first placement at 53% utilization: 0.732 mm2 of cells after scan and
placement repair plus 0.600 mm2 for four SRAMs is 1.332 mm2, which needs
2.51 mm2 of core. The width is set by the SRAM array (two SRAMs of 784.48 um,
a 100 um middle channel and at least 60 um at each side), and the height
follows from the area.

============================ ======================================================
region                       place
============================ ======================================================
SRAMs                        two rows of two at the south, the lowest row on the
                             core edge, flipped (MX) so the pin edge faces north
row channel                  80.8 um above the lower row, for its read flops and
                             input drivers
middle and side channels     100.6 um between the columns, about 80 um at the west
                             and east sides
keep-outs                    rows cut 10 um beside each SRAM and 4 um at its pin
                             edge, so the read flops sit next to ``A_DOUT``
logic                        north of the array; stream input at mid-height of the
                             west edge, output on the east edge
register bus and clocks      north edge: ``pix_clk`` over the middle channel, the
                             register bus and ``cfg_clk`` at 0.72 of the width, the
                             test ports at 0.25
============================ ======================================================

Global placement runs with partial blockages over the channels (25% in the row
and middle channels, 40% at the sides) and soft blockages where the vertical
channels open into the core, so the placer cannot crowd the channel mouths.
The partial blockages are removed before detailed placement.

Signals route on Metal1 to Metal5. Nothing is drawn on TopMetal2, which belongs
to the chip.

Power grid
----------

============ ====================================================================
layer        use
============ ====================================================================
Metal1       0.44 um rails in every row
Metal5       horizontal straps, 1.6 um wide, every 37.8 um for each net, which
             also cross the SRAMs' Metal4 supply pins (``VDD!``, ``VDDARRAY!``,
             ``VSS!``)
TopMetal1    vertical straps, 4.0 um wide, every 50.4 um for each net, which are
             the block's supply pins
============ ====================================================================

The static drop limit is 3% of 1.2 V, or 36 mV, per rail. The grid was sized
for 200 mW, against about 123 mW estimated at placement (typical corner, 20%
input activity, no clock tree). That is about 1.2e-7 A/um2 over the logic. A
TopMetal1 strap fed at both ends drops 1.2e-7 x 50.4 x (0.021 / 4) x
1410^2 / 8 = 7.9 mV, the rail via stacks about 1 mV and the SRAM feeds
(10 mA peak each) about 4 mV, about 13 mV (1.1%) in all. The busiest
TopMetal1 strap end carries 5.6 mA against a DC limit of 60 mA. The Metal5
pitch is finer than the drop needs because the grid generator needs a strap of
each net in every channel.

Clock tree
----------

``pix_clk`` runs from its pin down the middle channel on a trunk of
``sg13g2_buf_16`` stages 320 um apart, or up to 400 um before a tap, with one
tap for the logic above the array and one for each SRAM row channel. At each
tap the loads split into branches, each behind its own chain of ``buf_4``
stages (about 0.13 ns each at the slow corner), and the tree builder works
only below the branch nets and the gates' outputs:

=============================== ================================================
branch                          stages from the tap (flow/backend.mk)
=============================== ================================================
clock gates                     1 (``CTS_GATE_STAGES``)
gate of the active registers    3, from the trunk itself (``CTS_WIDE_GATE_STAGES``)
ungated registers               1 (``CTS_PORT_STAGES``); a tap with fewer than 8
                                of them drives them from one ``buf_4`` instead,
                                without a tree
SRAMs                           1 (``CTS_SRAM_STAGES``)
=============================== ================================================

``cfg_clk`` is buffered at its pin and held back by 7 stages to the arrival of
the active registers that take its settings; its ungated registers get 1 more.

The cells follow the clock's activity. Above the gates both clocks run at full
rate in every workload, so the tree builder is given ``buf_4`` only, and the
trees that lead to clock gates are set to ``buf_8`` after it (flow/post_cts.tcl),
since the gated registers' insertion delay passes through them. The SRAM tree,
whose last level spans an SRAM pair with about 190 fF of wire, is set to
``buf_16``. Below the gates the buffers are set back to ``buf_16``, the cell of
release 1.0, so that the gated branches keep their delay and balance.

Two clock offsets of this plan are finer than a stage (about 0.1 ns), so they
are set by cells in front of the clock pins (flow/clock_offsets.tcl): after the
tree, on placement parasitics, and again after detailed routing, on extracted
parasitics scaled for each corner as sign-off scales them, where the cells are
sized again behind the clock leaves that the route repair resizes, and a group
still short of its target gets more cells in the first round.

* Each SRAM clocks 0.3 ns before the mean of its own read registers at the slow
  corner, since the macro's clock-to-output is 6.4 to 6.6 ns there.
* The two clocks are balanced within 0.1 ns at the registers that exchange
  data: the mean arrival of the registers that capture from the other clock
  is within 0.1 ns of the mean arrival of the registers that launch to them,
  in both directions and at both corners. The 918 active registers are balanced
  by the ``cfg_clk`` stages; the four pixel status registers, which send to
  ``cfg_clk``, get delay cells in front of them.
* The lone ungated registers of a tap (one at the lower row channel) are held
  back to the mean of the ``pix_clk`` registers.

scripts/insertion_delay.tcl judges both plan offsets on the final database
with sign-off's parasitics, beside the insertion delay: it fails when the two
means differ by more than 0.1 ns, or when an SRAM's lead is outside 0.3 ns
+- 0.1 ns at the slow corner.

Idle power
----------

With the stream idle, every bank gate is closed and what runs is the clock
network above the gates, the ungated registers and the ``cfg_clk`` tree. The
idle run of the testbench on the final netlist with typical parasitics
(``make signoff``, scripts/idle_power.sh) splits the standard-cell power as
follows (release 1.0, typical corner, uW):

================================== ======= ========= ========== ==========
group                              cells   idle      sustained  idle share
================================== ======= ========= ========== ==========
``pix_clk`` trunk and taps         8       210.8     210.8      100%
``pix_clk`` tree above the gates   144     3,590.9   3,590.9    100%
``pix_clk`` clock gates            105     200.4     451.3      44%
``pix_clk`` gated branches         1,515   1.8       14,810.6   0%
``pix_clk`` registers behind gates 4,297   5.6       14,336.3   0%
``pix_clk`` ungated registers      162     891.9     864.4      103%
``cfg_clk`` tree, gates, branches  568     976.1     976.9      100%
``cfg_clk`` registers              1,013   30.9      33.3       93%
logic and data buffers             44,226  32.9      5,528.7    1%
all standard cells                         5,941.4   40,803.2   14.6%
of which leakage                           11.6      11.6
================================== ======= ========= ========== ==========

A cell's switching power is that of the net it drives, so the clock wires
count with the buffers above them and each register's clock pin with the
register. The idle share of release 1.0 is 14.56% of full load against the
limit of 15%.

Release 1.0's tree
~~~~~~~~~~~~~~~~~~

The tree builder had no buffer list, so it chose ``sg13g2_buf_16`` as root,
leaf and only buffer, at clusters of 8 and a buffer distance of 200 um, and
every held-back stage was a ``buf_16`` too. At 125 MHz and the typical corner a
``buf_16`` takes 18.5 uW of internal power whatever it drives, against about
4.5 uW for a ``buf_4`` and 9 uW for a ``buf_8``, and its input is 17.0 fF
against 3.7 fF and 8.6 fF, so that every level of the tree also drove the
heavy inputs of the next. The 113 ``buf_16`` above the ``pix_clk`` gates used
2,086 uW inside the cells and 1,398 uW on their nets (7.8 pF, 69 fF a net).
The parts of the clock network that run in idle, from the release 1.0 netlist
(idle window, uW):

=================================== ====== ======= ===========================
part                                cells  idle    what it drives
=================================== ====== ======= ===========================
``pix_clk`` trunk and taps          8      210.8   trunk wire, 320 um a stage
tree of the ungated registers       49     1,540.8 162 registers across the die
tree of the clock gates             37     1,250.6 104 gates
trees on the tap nets               9      204.9   2 or 3 branch heads a tap
held-back stages (gate, port, wide) 13     299.6   the next stage, 8 um away
SRAM branch                         12     222.7   4 SRAM clock pins
offset cells, lone driver, loads    24     72.2
``cfg_clk`` tree to its gates       37     640.8   121 gates and a branch head
``cfg_clk`` stages, root, ungated   16     196.7
``cfg_clk`` gates and loads         141    137.8
=================================== ====== ======= ===========================

Each held-back stage bought about 0.11 ns at the slow corner for 22 uW. The two
levels that the tree builder put on each tap net, which drives only the heads
of the branches, added 0.25 ns to every ``pix_clk`` pin for no balance.

Release 1.1 targets
~~~~~~~~~~~~~~~~~~~

Release 1.1 holds the idle standard-cell power to at most 11% of full load and
4.5 mW, and the sustained power below release 1.0's 40.80 mW, all measured as
above. The network above the gates runs in both windows, so a cut of x mW
there brings the share to (5.94 - x) / (40.80 - x), and 11% needs x of at
least 1.63 mW, 4.5 mW at least 1.44 mW. The insertion delay at the slow corner
stays at or below 2.66 ns at every clock pin, release 1.0's 2.657 ns, since the
neighbours' budgets assume the specification's 2.7 ns. ``make signoff`` applies
these targets (Makefile, ``IDLE_TARGETS`` and ``INSERTION_TARGETS``) and
signoff/hoverla_shp.toml bounds sign-off's power at 41.85 mW.

The cuts, planned from the reading above and tried at CTS on release 1.0's
placement (placement parasitics, ``make stage-checks``):

=================================== ======== ======== ==============================
group                               1.0 (uW) CTS (uW) change
=================================== ======== ======== ==============================
``pix_clk`` trunk and taps          215.6    210.5    none
``pix_clk`` tree above the gates    3,660.9  1,927.8  ``buf_4`` trees and stages,
                                                      ``buf_8`` to the gates, no tap
                                                      trees, 6 stages fewer
``cfg_clk`` tree, gates, branches   937.3    581.7    ``buf_8`` to the gates, ``buf_4``
                                                      stages, 4 stages fewer
``pix_clk`` ungated registers       891.9    892.0    none (RTL frozen)
``pix_clk`` gated branches          1.8      1.8      none, ``buf_16`` kept
hold buffers, sustained             36.4     40.4     223 and 228 cells
all standard cells, idle            5,977.6  3,882.5
all standard cells, sustained       41,075.0 38,983.7
idle share                          14.55%   9.96%
=================================== ======== ======== ==============================

The 1.0 column is release 1.0's database at CTS under the same estimate, which
reads within 0.7% of its final figures. The gated branches run only while
their gate is open, and are left as release 1.0 built them, so that the gated
registers' insertion delay and balance do not move. The clock gates and the
ungated registers need RTL changes to cut, and the RTL is frozen.

The first clean run of these changes (commit ``13ba945``, run record Route 12)
measured, on its final netlist with sign-off's typical parasitics, 3.981 mW
idle against 38.752 mW sustained (10.27%), with the tree above the gates at
1,994.2 uW and the ``cfg_clk`` group at 619.5 uW, and 314 hold buffers
(38.3 uW sustained) against release 1.0's 360 (66.3 uW). It missed the
insertion delay (2.731 ns at ``u_regfile.status[1]``), so it is not a
release.

Release 1.1 (commit ``e723e71``, run record Release 1.1) measured 4.065 mW
idle against 38.838 mW sustained (10.47%), with the tree above the gates at
2,077.3 uW and the ``cfg_clk`` group at 621.9 uW, 313 hold buffers (37.3 uW
sustained), 39.89 mW of sign-off power and 2.501 ns of insertion delay at
slow, which meets every target above. Its route repair reads the extraction
scaled for each corner as sign-off scales it, resizes the slow clock leaves
in its first round and sizes the offset cells behind them. The thirteen
leaves that it resized put 150 uW back on the tree above the gates against
the CTS trial.

Data transition
---------------

Every net of both modes is held to a transition of at most 0.8 ns
(``set_max_transition`` in the SDC of each mode), which is 10% of the
``pix_clk`` period. The kit's delay tables are indexed at 0.019, 0.097, 0.174,
0.329, 0.641, 1.263 and 2.507 ns of input transition, and its setup and hold
tables at 0.019, 0.516, 1.263 and 2.507 ns. At 0.8 ns every lookup
interpolates between two points below 1.263 ns, well inside the characterized
range, where the sparse top of the tables and the library's own ceiling of
2.507 ns would otherwise set the limit. A transition of that length is also
where a net's delay becomes sensitive to coupling and where the short-circuit
current of its loads grows.

The idle power budget does not bind the limit. In idle the data nets hardly
switch, so their transitions add almost nothing there, and the buffers that
the limit adds cost leakage in both workloads alike (the breakdown under Idle
power). The clock paths stay far below the limit, since sign-off holds the
clock pins to 150 ps at the typical corner.

The flow repairs to the limit with a margin of 15% from placement on and 10%
in the route repair, where a net that the resizer cannot rebuffer takes a
buffer beside its driver from 0.76 ns (5%). The route repair's last round
judges the nets of the buffers that it adds without their wires, and the
antenna rounds after it add diodes. Release 1.2's route therefore ends with
slew rounds in the router's own session: each extracts the wires again as
sign-off does, gives every net over 0.76 ns a buffer beside its driver,
routes the touched nets again and runs the antenna rounds on them, until no
net is over or three rounds have run. The extraction writes the wires again
without the router's minimum-area patches, so a round that finds no net over
ends with a detailed route, which writes them back. ``make signoff`` measures the clock paths on their own
(scripts/clock_slew.tcl): the slew at every pin of both trees, buffers, gates
and clock pins, at both corners in both modes, against the SDC's limit.

RTL freeze
----------

The RTL is frozen at ``COARSE_ROWS`` = 5 with the outline above: a die of
1,850 x 1,410 um (2,608,500 um2, ratio 1.31) and a core inset of 10.08 um
and 11.34 um, set in flow/config.mk. A change to the RTL after the freeze
needs a reason from a report, a review or a failing test, and its commit
message gives it.

Changes after the freeze:

* ``shp_window`` (window select): the lane select register was one 3-bit
  register whose decoded nets reached the lane multiplexers of all four line
  buffers across the die. The sign-off timing of the routed design (route 3,
  slow corner) failed setup by 1.666 ns on 189 endpoints, all from
  ``u_front.u_window.entry_lane`` to ``window``. Each line buffer now has its
  own registered one-hot copy (``entry_select``), kept apart in synthesis by
  a keep attribute, so that every select net stays beside its multiplexers.
  Behaviour is unchanged: the bench passes all twelve runs and the mutant
  figures are the same.
* Release 1.2 adds the memory self-test and three repairs of the stream
  input. The frozen RTL is not edited: the change is a patch, eco/rtl.patch,
  that make applies to a copy under build/eco/src, and the patched RTL is
  laid out again by release 1.1's flow on release 1.1's floorplan (section
  Memory self-test ECO).

Memory self-test ECO
--------------------

Release 1.2 is not made by this ECO. Its route stage did not converge while
it kept release 1.1's wiring (record ECO 1), and the repairs of the stream
input widened the change, so release 1.2 is laid out again from the patched
RTL by release 1.1's flow and settings, on release 1.1's floorplan, as the
flow variant memtest (flow/memtest.mk). Sign-off's [frozen] check holds
release 1.1's ports, pin shapes, pin order and outline, so that release 1.2's
abstract takes release 1.1's place in the chip; the cells inside are placed
and routed again. The one difference in the flow is at the end of the route
stage: after release 1.1's route repair, slew rounds (flow/route_repair_final.tcl)
extract the last wires again and give every net over 0.76 ns a buffer beside
its driver (section Data transition). The ECO's scripts stay in the tree outside the build
(flow/eco.mk, flow/eco_*.tcl, flow/eco_netlist.py, flow/eco_frozen.py) and
ran as described below at commit fce2cce.

Release 1.1's views were in chip integration when the self-test was added, so
it is added to release 1.1's routed database without moving a port, a pin, the
outline, the grid or any cell that stays. ``make`` still builds release 1.1
first, from the frozen sources, and the ECO then works on its final database
(flow/eco.mk). Each stage saves a database and runs again only when the
content of its inputs changes.

=========== ======================= ===============================================
stage       script                  work
=========== ======================= ===============================================
sources     flow/eco.mk             copy of rtl/, tb/, scripts/ and tests/cases/
                                    with eco/rtl.patch and eco/tb.patch applied
synth       flow/eco.mk             the patched RTL through release 1.1's synthesis
insert      flow/eco_insert.tcl,    changed endpoints found, their cones copied in
            flow/eco_netlist.py     by name, dead cells swept, new flip-flops made
                                    scan flip-flops
place       flow/eco_place.tcl      new cells legalised with every release 1.1 cell
                                    locked
scan        flow/eco_scan.tcl       new scan flip-flops stitched into the nearest
                                    ``pix_clk`` chains
clock       flow/eco_clock.tcl      the engine's gate joined to a leaf of the gate
                                    trees, buffers below it
route       flow/eco_route.tcl,     SRAM diodes, repair on placement estimates,
            flow/eco_procs.tcl      incremental routing
repair      flow/eco_repair.tcl     status register offsets, repair on extracted
                                    parasitics, antennas, fill
final       ORFS final report, GDS, 6_final.odb, .v, .def, .gds of the ECO, and
            flow/eco_changes.tcl    its cells and nets against release 1.1's
=========== ======================= ===============================================

An endpoint (a register's data or reset pin, a clock gate's enable, a macro
input or an output port) has changed when its fan-in cone in the patched
netlist differs from the one in release 1.1's synthesized netlist. Registers,
gates and macros are matched by name. Cones that differ in structure are then
proved equal or not with ABC, so that a cone that synthesis merely rebuilt keeps
its release 1.1 cells. A cone that cannot be proved in time counts as changed.
Each changed cone is copied whole from the patched netlist and joined to the
existing drivers of its start points. Cells of release 1.1 whose outputs no
longer reach a load are removed, and the ECO's report lists each with its
reason: gates of replaced cones, buffers on dead nets and the tie cells that
held the SRAM test inputs (design review E2). Cells that had no load in
release 1.1 already, the clock tree's dummy loads among them, stay.

New cells start at the mean of the placed cells that they connect to, SRAM
pins left out, and the engine's registers in the middle channel between the
SRAM rows, and are then legalised with every release 1.1 cell locked. The test
inputs of the SRAMs get their diodes as the functional inputs did in release
1.1. Slew, capacitance and fanout are repaired on the ECO's own nets only,
first on placement estimates and then on extracted parasitics scaled per
corner as sign-off scales them, with every other net and every release 1.1
cell away from the changed cones held by dont_touch. The incremental global
route reroutes only nets that change in its own session, so the route stage
makes each touched net again, with its pins, type and rule, inside that
session. That global route also reroutes untouched nets where the new ones
crowd them and destroys their wiring, so the wiring of each clock net that
the ECO does not change is kept aside while it runs, and put back with the
net's own guides before the detailed route. Signal nets are left to it,
because with all wiring kept the detailed router found too little room at
the new pins. Release 1.1 wires next to the new ones can still
move where the SRAM pin edges are crowded, so timing is repaired on every
path after routing. The setup margin (0.1 ns) stays under release 1.1's worst
setup slack (+0.397 ns), so a path that the router left alone keeps its
cells, and the hold margin (0.08 ns) is that of release 1.1's own route
repair, just above its worst fast hold slack (+0.079 ns). The repair stage
reports every release 1.1 cell that it resized, and the final stage compares
the ECO's cells and wires with release 1.1's (eco_changes.rpt). From the
insert stage's list of removed cells and that comparison, flow/eco_frozen.py
writes the [frozen] table of the ECO's sign-off configuration: each removed
cell and each resized cell that legalisation shifted, with its reason, under
the exceptions, and it fails without writing when a release 1.1 cell moved
without being resized (make eco-selftest gives it such a report).
