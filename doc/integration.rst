Hoverla-SHP integration notes
=============================

``hoverla_shp`` is delivered as one hard macro of 1,850 x 1,410 um with its
GDS, LEF abstract, Liberty models at the slow and fast corners, gate-level
netlist, SPEF and SDC. ``make handoff`` writes these views into
build/handoff/. This note gives what the chip level must provide and what it
can rely on. Port behaviour and the register map are in the Hoverla-SHP
interface specification.

Clocks
------

============ ========= ==================================================================
clock        period    source
============ ========= ==================================================================
``pix_clk``  8.0 ns    the pixel clock of the ISP
``cfg_clk``  16.0 ns   divided by two from ``pix_clk`` outside the block, rising edges
                       aligned with those of ``pix_clk``
============ ========= ==================================================================

The two clocks are timed as synchronous inside the block. The chip must keep
their rising edges aligned at the pins within the skew that its own timing of
the divider allows, and must create ``cfg_clk`` as a generated clock of
``pix_clk`` so that the paths between them are timed. The block's insertion
delay is at most 2.7 ns from either clock pin to every clock pin inside it,
which the neighbours' port budgets assume.

Port budgets count from the mean clock arrival at the block's registers:

=========================== ============== =============== ===============
ports                       input delay    output delay    load assumed
=========================== ============== =============== ===============
``s_axis_*``, ``m_axis_*``  3.2 ns         3.6 ns          10 fF
``s_axil_*``                8.8 ns         8.8 ns          20 fF
resets, test ports          4.0 ns         4.0 ns          10 fF
=========================== ============== =============== ===============

Every input is assumed driven by ``sg13g2_buf_2``. Every output comes
straight from a flip-flop. Minimum delays are 0.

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
least 2 line periods plus 64 clocks of vertical blanking. The sensor timing of
the product (1,920 pixels in 2,000 clocks, 50 idle lines) meets both.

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

The supply pins are the block's TopMetal1 straps (4.0 um wide, every 50.4 um
for each of VDD and VSS), which the chip grid joins from TopMetal2.
Signals use Metal1 to Metal5, and the block draws nothing on TopMetal2, which
belongs to the chip. The static drop limit of 3% per rail is the block's own
share. The chip grid's drop to the block's pins adds to it, so the chip must
budget its part within the total that the product allows.

Test
----

``test_mode`` and ``scan_en`` are high during scan shift, which runs at
25 MHz on both clocks. Eight chains run from ``scan_in[i]`` to
``scan_out[i]``: chains 0 to 5 are clocked by ``pix_clk`` and chains 6 and 7
by ``cfg_clk``. The SRAMs are not in the chains, and their BIST ports are tied
inactive. In functional operation ``scan_en`` and ``test_mode`` must be held
low.
