Hoverla-SHP integration notes
=============================

``hoverla_shp`` is delivered as one hard macro of 1,850 x 1,410 um. This note
gives what the chip level must provide and what it can rely on. Port
behaviour and the register map are in the Hoverla-SHP interface
specification. Figures are from the sign-off run named in section Figures.

Views
-----

``make handoff`` writes the views from the final database into
build/handoff/, each corner in an OpenROAD session of its own, and lists them
with their checksums, the commit and the flow run in build/handoff/MANIFEST.

========================= ============================================================
file                      content and use
========================= ============================================================
``hoverla_shp.gds``       layout with the standard cells and SRAMs merged, for the
                          chip's GDS, DRC and LVS
``hoverla_shp.lef``       abstract: size, pins with their layers and antenna figures,
                          obstructions on Metal1 to Metal5 and TopMetal1, for
                          placement and routing
``hoverla_shp_slow.lib``  timing model at the slow corner (1.08 V, 125 C), functional
                          mode, for chip timing
``hoverla_shp_fast.lib``  timing model at the fast corner (1.32 V, -40 C)
``hoverla_shp.v``         gate-level netlist without physical-only cells, for flat
                          timing, simulation and LVS
``hoverla_shp_slow.spef`` parasitics of the netlist at the slow corner (capacitance
``hoverla_shp_fast.spef`` x 1.12) and the fast corner (x 0.88), for flat timing
``hoverla_shp_typ.spef``  parasitics as extracted, for power
``hoverla_shp_func.sdc``  constraints of the functional mode and of scan shift, with
``hoverla_shp_shift.sdc`` the port budgets resolved against the block's own clock
                          pins, for timing the netlist with its SPEF
``hoverla_shp_power.rpt`` power at typical for the sustained and the idle workload
========================= ============================================================

The SDC copies name the block's internal clock pins (``-reference_pin``), so
they serve timing of the netlist, not of the Liberty model. The Liberty
models start their arcs at the ports, with no source latency and no input
drive, so the chip's own clock latency and drivers are added at the top.

Clocks
------

============ ========= ==================================================================
clock        period    source
============ ========= ==================================================================
``pix_clk``  8.0 ns    the pixel clock of the ISP
``cfg_clk``  16.0 ns   divided by two from ``pix_clk`` outside the block, rising edges
                       aligned with those of ``pix_clk``
============ ========= ==================================================================

The two clocks are timed as synchronous inside the block, with their rising
edges aligned at the pins. Every path between them runs from register to
register inside the block, and the Liberty models carry port arcs only, so a
chip timed with those models sees no path between the two clocks. The chip
must therefore keep the skew between the ``pix_clk`` and ``cfg_clk`` pins
within what the block allows, or time the crossings flat with the delivered
netlist and SPEF. A ``cfg_clk`` edge that arrives late at its pin eats the
hold slack of the ``pix_clk`` to ``cfg_clk`` paths and the setup slack of the
others; an early one does the reverse. The worst crossing slacks of release
1.1's final database with sign-off's parasitics, func mode, 5% derate and the
SDC's uncertainty (scripts/crossing_skew.tcl, which ``make signoff`` runs on
each release; record Release 1.2 layout, section Release 1.1 rebuilt) give:

======= ================================ ================================
corner  ``cfg_clk`` may arrive early by  ``cfg_clk`` may arrive late by
======= ================================ ================================
slow    0.463 ns (hold, ``cfg_clk`` to   1.545 ns (hold, ``pix_clk`` to
        ``pix_clk``)                     ``cfg_clk``)
fast    0.131 ns (hold, ``cfg_clk`` to   0.493 ns (hold, ``pix_clk`` to
        ``pix_clk``)                     ``cfg_clk``)
======= ================================ ================================

So the ``cfg_clk`` pin may lead the ``pix_clk`` pin by at most 0.131 ns and
lag it by at most 0.493 ns, both at the fast corner. Release 1.2's final
database gives 0.124 ns early and 0.555 ns late at fast, and 0.451 and
1.575 ns at slow (record Release 1.2), so with release 1.2 the ``cfg_clk``
pin may lead by at most 0.124 ns and lag by at most 0.555 ns.

Insertion delay from the clock pin to the register and SRAM clock pins, with
sign-off parasitics, the 5% late derate and the assumed ``sg13g2_buf_2`` at
the clock pin (limit 2.7 ns):

=========== ======= ====== ======== ======== ========
clock       corner  pins   min ns   mean ns  max ns
=========== ======= ====== ======== ======== ========
``pix_clk`` slow    4,463  1.585    2.156    2.501
``cfg_clk`` slow    1,013  1.904    2.256    2.394
``pix_clk`` fast    4,463  0.687    0.915    1.052
``cfg_clk`` fast    1,013  0.795    0.941    1.001
=========== ======= ====== ======== ======== ========

The latest pin at slow is ``u_regfile.status[1]``, one of the four status
registers that the block clocks later on purpose, to meet the ``cfg_clk``
registers that read them; at fast it is a window select register of the
lowest line buffer (``u_front.u_window.entry_select[2]``). Each SRAM clocks
about 0.3 ns before its own read registers, by design (0.258 to 0.294 ns at
slow).

Inside the block the two trees are balanced where data crosses between them,
with the pins' rising edges aligned: the mean arrival of the registers that
capture from the other clock is within 0.1 ns of that of the registers that
launch to them. It is -0.036 ns from the ``pix_clk`` status registers to
``cfg_clk`` and -0.077 ns from ``cfg_clk`` to the ``pix_clk`` registers at
slow, and 0.026 and -0.004 ns at fast. Any skew between the two clock pins
that the chip adds comes on top of these.

Port timing
-----------

Port budgets count from the mean clock arrival at the block's registers:

=========================== ============== =============== ===============
ports                       input delay    output delay    load assumed
=========================== ============== =============== ===============
``s_axis_*``, ``m_axis_*``  3.2 ns         3.6 ns          10 fF
``s_axil_*``                8.8 ns         8.8 ns          20 fF
resets, test ports          4.0 ns         4.0 ns          10 fF
=========================== ============== =============== ===============

Every input is assumed driven by ``sg13g2_buf_2``. Every output is driven by
a flip-flop through an output buffer, except the constant outputs, which come
from tie cells, and the scan outputs, which pass an AND gate with
``scan_en``. Minimum delays are 0. Every net
inside the block, the port nets included, is held to a transition of 0.8 ns.

Views against the design
------------------------

``make signoff`` compares the views with the final database
(scripts/check_views.py, ``make views-check``).

* Every LEF pin is in the GDS at the same rectangle, on the pin layer (Metal2
  10/2, Metal3 30/2, TopMetal1 126/2) and on the drawing layer, with its text
  label (datatype 25), and the GDS has no pin that the LEF lacks. The LEF's
  size equals the GDS outline.
* Each of the 168 ports has one LEF pin, on the edge, layer and position of
  the pin plan (section Pins).
* Every input pin that reaches a gate (89) carries the diode's diffusion area.
* The SPEF files equal sign-off's extraction net by net: 51,849 nets,
  393.662 pF at slow and 309.306 pF at fast.

The Liberty models were compared with static timing of the routed design at
the same corner, with the same SPEF and the same settings (no source latency,
no input drivers, no on-chip variation, no uncertainty). All 450 arcs and 168
pin capacitances of each model agree, the largest difference being 2.3 ps
(slow) and 2.2 ps (fast) on a clock-to-output arc. The worst value of each
group in the models:

====================== ======================= =============== ===============
ports                  figure                  slow ns         fast ns
====================== ======================= =============== ===============
``s_axis_*`` inputs    setup / hold            1.179 / 1.525   0.350 / 0.645
``m_axis_*`` outputs   clock to output         2.799 (max)     0.988 (min)
``s_axil_*`` inputs    setup / hold            0.225 / 1.461   0.024 / 0.638
``s_axil_*`` outputs   clock to output         3.218 (max)     1.108 (min)
resets                 setup / hold            -1.010 / 1.239  -0.393 / 0.496
``pix_clk``            latency min / max       1.420 / 2.292   0.620 / 0.968
``cfg_clk``            latency min / max       1.537 / 2.189   0.653 / 0.919
====================== ======================= =============== ===============

The models carry no on-chip variation and no clock uncertainty, so the chip
adds its own. Against the block's own sign-off timing, with 5% derates and
0.24 ns (setup) and 0.05 ns (hold) of uncertainty, the models are short by up
to 0.42 ns of setup and 0.20 ns of hold at slow (0.31 and 0.11 ns at fast),
and their minimum clock to output at fast is up to 0.055 ns later than
sign-off's.

Pins
----

Every signal pin is 0.3 um wide and 0.8 um deep at the die edge. Positions
are pin centres from the south-west corner, along the edge:

====== ====== ================================================ ========= ========= =======
edge   layer  ports                                            first um  last um   pitch
====== ====== ================================================ ========= ========= =======
west   Metal3 ``s_axis_tdata[15:0]``, ``s_axis_tvalid``,       942.06    1021.86   4.2
              ``s_axis_tready``, ``s_axis_tuser``,
              ``s_axis_tlast``
east   Metal3 ``m_axis_tdata[15:0]``, ``m_axis_tvalid``,       942.06    1021.86   4.2
              ``m_axis_tready``, ``m_axis_tuser``,
              ``m_axis_tlast``
north  Metal2 ``scan_en``, ``test_mode``, then ``scan_in[i]``  340.32    585.12    14.4
              and ``scan_out[i]`` for each chain
north  Metal2 ``pix_rst_n``, ``pix_clk``                       900.96    924.96    24.0
north  Metal2 ``cfg_rst_n``, ``cfg_clk``, then every           1075.2    1588.8    4.8
              ``s_axil_*`` port by channel (AW, W, B, AR, R)
====== ====== ================================================ ========= ========= =======

The supply pins are on TopMetal1 (section Power and layers). Nothing is on
the south edge, where the SRAMs sit.

Every input pin that reaches a gate has an ``sg13g2_antennanp`` diode on its
net just inside the core, so the wire that the chip draws to the pin is
discharged there and the block's gates need no protection from the chip. The
LEF gives each pin's ``ANTENNAGATEAREA`` (the gates on its net inside the
block) and ``ANTENNADIFFAREA`` (the diode of an input, the driver of an
output), summed from the cell LEFs, for the chip's antenna check. The block's
own wire to the pin is not in the figures (no ``ANTENNAPARTIALMETALAREA``).
The unused inputs (``s_axis_tdata[15:10]``, ``s_axil_awaddr[1:0]``,
``s_axil_araddr[1:0]``) reach no gate and have no diode.

Resets
------

``pix_rst_n`` and ``cfg_rst_n`` are asserted asynchronously and released
inside the block through a synchronizer of its own clock. They need no
sequencing between them. The minimum assertion is 8 ``pix_clk`` cycles and 4
``cfg_clk`` cycles, with the clocks running. The ports of a domain open at
most 5 of its cycles after release.

Stream timing
-------------

The block accepts one pixel per clock without a stall when each line of
``WIDTH`` pixels is followed by at least 3 idle clocks, and each frame by at
least 2 line periods plus 64 clocks of vertical blanking, counted from the
frame's last pixel. The sensor timing of the product (1,920 pixels in 2,000
clocks, 50 idle lines) meets both.

The output of pixel (x, y) leaves 22 clocks plus 2 lines after the input of
pixel (x, y + 2), which is the delay that the chroma path must match.
``LATENCY`` reports both parts.

Programming
-----------

Registers written on the bus take effect at the next start of frame. To
change a group of settings atomically, set ``CTRL.UPDATE_HOLD``, write the
group, and clear ``UPDATE_HOLD``. The group then takes effect at the first
start of frame after the clear. ``STATUS`` bits are sticky and cleared by
writing 1.

Power and layers
----------------

The supply pins are the block's TopMetal1 straps, 4.0 um wide and 50.4 um
apart for each of ``VDD`` and ``VSS`` (108 and 111 pin shapes), which the
chip grid joins from TopMetal2. Signals use Metal1 to Metal5, and the block
draws nothing on TopMetal2, which belongs to the chip. The static drop limit
of 3% per rail is the block's own share. With every pin shape fed as an
ideal source, the block drops 0.126% (VSS) and 0.118% (VDD) at the sign-off
workload's power. The chip grid's drop to the block's pins adds to it, so
the chip must budget its part within the total that the product allows.

Power at the typical corner (1.20 V, 25 C) with ``pix_clk`` at 125 MHz,
from the testbench's sustained and idle runs on the final netlist with
typical parasitics (build/handoff/hoverla_shp_power.rpt):

======================== ============== ==========
group                    sustained mW   idle mW
======================== ============== ==========
clock network            18.130         3.106
registers                15.250         0.928
combinational logic      5.459          0.031
standard cells           38.839         4.065
of which leakage         0.011          0.011
SRAM macros (4)          1.410          0.002
======================== ============== ==========

Idle is 10.47% of full load for the standard cells (limit 15%, and 11% for
release 1.1). The SRAM row
is the macros' own Liberty model (internal energy on the clock, input and
output pins by operation, and 396 nW of leakage each), and the array's power
beyond it is not known here. The Hoverla-SHP specification, section Idle power,
splits the clock network further.

Test
----

``test_mode`` and ``scan_en`` are high during scan shift, which runs at
25 MHz on both clocks. In functional operation both must be held low.

======= =========== ======== ================ =================
chain   clock       flops    input            output
======= =========== ======== ================ =================
0       ``pix_clk`` 743      ``scan_in[0]``   ``scan_out[0]``
1       ``pix_clk`` 751      ``scan_in[1]``   ``scan_out[1]``
2       ``pix_clk`` 736      ``scan_in[2]``   ``scan_out[2]``
3       ``pix_clk`` 743      ``scan_in[3]``   ``scan_out[3]``
4       ``pix_clk`` 744      ``scan_in[4]``   ``scan_out[4]``
5       ``pix_clk`` 742      ``scan_in[5]``   ``scan_out[5]``
6       ``cfg_clk`` 507      ``scan_in[6]``   ``scan_out[6]``
7       ``cfg_clk`` 506      ``scan_in[7]``   ``scan_out[7]``
======= =========== ======== ================ =================

The chains hold all 5,472 flip-flops, each a scan flop with its data on
``SCD`` and its enable on ``SCE``. A chain shifts on the rising edge of its
clock, and its output changes after that edge. The longest chain needs 751
shift cycles, so a pattern takes 752 ``pix_clk`` cycles at 25 MHz with the
capture cycle. ``scan_out[i]`` is gated by ``scan_en`` and is 0 in
functional operation. In ``test_mode`` every clock gate is opened by
``scan_en``, and the reset synchronizer outputs follow the reset pins.

Release 1.2 is stitched again with its self-test's flip-flops: its layout
(record Release 1.2) has six ``pix_clk`` chains of 750 to 752 flip-flops and the two ``cfg_clk`` chains of 507 and 506 (5,518 in all),
so its patterns take 753 cycles.

The SRAMs are outside the chains. Release 1.1 writes them during a shift,
since their enables come from registers in the chains, which is harmless
because the next frame starts from its first line. Release 1.2 holds every
SRAM's ``A_MEN`` and ``A_BIST_MEN`` low while ``scan_en`` is high.

Release 1.2 tests the four line-buffer SRAMs itself, through their test ports,
for production test and for the camera's power-on self-test. The test is
started over the register bus and needs no test pin:

#. Stop the stream: finish the frame, let the output FIFO drain and offer no
   new beat. A START is refused (``MEMTEST.REFUSED``) while a frame is in the
   pipeline, a pixel waits in the output FIFO or a start-of-frame beat waits.
#. Write 1 to ``MEMTEST`` bit 0 (START).
#. Poll ``MEMTEST`` until DONE (bit 1) is 1. The test takes 11,268
   ``pix_clk`` cycles, 90.1 us at 125 MHz, during which ``s_axis_tready`` is
   low and the stream must wait.
#. Read FAIL (bits 11:8). Bit n set means that line buffer n read a wrong
   value. A set bit is a failing part.

The test runs March C- with a solid and a checkerboard background and a pass
over the bit mask, on all 64 bits of every word (Hoverla-SHP specification,
section Memory self-test). It finds stuck, transition and address faults and
coupling between neighbouring bits and words, and a bit that ignores its
mask. It does not test retention, it runs only at the block's own 125 MHz,
and it reaches the SRAMs through their test ports, so the functional address
and data inputs are exercised only by the pixel stream. The line buffers'
contents are lost, which the next frame does not notice because it starts from
its first line. A ``pix_rst_n`` pulse stops a test and clears ``MEMTEST``.

Density and fill
----------------

The block's GDS contains filler cells in every free site of the rows, and no
metal or active fill. The sign-off configuration leaves ``signoff``'s
density rules out, since they judge a filled layout. The kit's density
deck (``density.drc`` of the kit's KLayout rule decks) was run by hand on the
release 1.1 GDS, with the block's outline as the chip area; its global
readings are below. The SRAM layouts are part of the GDS and count.

=========== ========= ========== ========== ================================
layer       density   kit min    kit max    rules the deck reports
=========== ========= ========== ========== ================================
Activ       33.38%    35%        55%        AFil.g
GatPoly     23.80%    15%        none       none
Metal1      26.80%    35%        60%        M1.j; M1Fil.h in 2 windows
Metal2      13.84%    35%        60%        M2.j; M2Fil.h in 12 windows
Metal3      16.61%    35%        60%        M3.j; M3Fil.h in 12 windows
Metal4      13.49%    35%        60%        M4.j; M4Fil.h in 12 windows
Metal5      11.44%    35%        60%        M5.j; M5Fil.h in 12 windows
TopMetal1   15.78%    25%        70%        TM1.c
TopMetal2   0%        25%        70%        TM2.c
=========== ========= ========== ========== ================================

Every finding is a minimum: no layer and no 800 x 800 um window is over a
maximum (AFil.g3 and the MnFil.k rules report nothing), so the block needs
fill and no removal. The chip's fill must raise Activ, Metal1 to Metal5 and
both top metals over the block's area to the kit's minima, with the block's
GDS in place, and the chip's density run is the one that counts: the
block's own reading takes its outline as the whole chip. TopMetal2 over the
block is free for the chip's grid (section Power and layers).

Figures
-------

The figures in this note come from release 1.1: ``make signoff`` on a clean
checkout of commit ``e723e71`` with an empty build folder, flow on 8 threads.
That run's whole ``signoff`` (SIGNOFF PASS), its own scripts and its
hand-off views give them; ``signoff run --release`` on the same build also
ended in SIGNOFF PASS (run record Release 1.1). The density table and the
stricter antenna reading were run by hand on the same GDS. The insertion
delay table (section Clocks) was measured on the same final database with
that run's sign-off parasitics, by the same clock arrival reading as the own
insertion delay script; its maxima equal that script's.
