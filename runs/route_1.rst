First route
===========

The first route started from the trunk clock tree (``cts_5``). Before global
routing, 292 ``sg13g2_antennanp`` diodes were placed beside the driven SRAM
inputs (``flow/pre_global_route.tcl``), because the SRAM abstract gives those
pins no gate area and the antenna checker would otherwise see nothing to
protect. Global routing used the layer adjustments of
``flow/routing_layers.tcl`` (Metal1 0.8, Metal2 0.65, Metal3 0.5, Metal4 and
Metal5 0.15) and ended without overflow::

    Metal2          180770         74987           41.48%             0 /  0 /  0
    Metal3          310145        123555           39.84%             0 /  0 /  0
    Total          1448498        309232           21.35%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 3006482 um

Repair on the global-route estimate found 13 setup endpoints at -0.381 ns
(clock gate enables of the output FIFO) and ended at +0.021 ns, with 9 hold
buffers. Antenna repair after global routing, with a ratio margin of 30,
went from 101 violations to none with 56 diodes. The detailed router went from
13,423 violations in its first pass to none, in 751 s, and the check after it
added 9 diodes and routed clean again.

Timing on extracted parasitics, func mode:

========================= ======== ========
figure                    global   detailed
                          route    route
========================= ======== ========
setup WNS, slow (ns)      0.021    -0.766
setup TNS, slow (ns)      0        -6.403
hold worst, slow (ns)     >0.05    0.123
hold worst, fast (ns)     >0.05    0.029
pix_clk latest pin (ns)   --       2.280
========================= ======== ========

The global-route column is the repair's own estimate. The failing path runs
from ``u_front.u_window.entry_lane[0]`` to ``u_front.u_window.window[163]``.
One ``sg13g2_nand3_1`` (``_74737_``) drives a 0.232 pF net with 3.1 ns of
slew, and two ``sg13g2_buf_1`` repeaters before it drive 0.150 and 0.231 pF::

     2    0.232    3.117    2.600    7.641 v _74737_/Y (sg13g2_nand3_1)
                                    -0.766   slack (VIOLATED)

The global router's estimate (the platform's layer values) saw far less
capacitance on these long window select nets than the extraction does, so no
repair before detailed routing could see them. The fix is a repair on
extracted parasitics after detailed routing (``flow/route_repair.tcl``). It
was first run on the routed database in a session of its own. There,
``repair_design`` added 4 buffers and ``repair_timing`` resized 6 cells and
reached +0.122 ns, but the detailed router stopped when it read back the wires
of the SRAM pins::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(703.12, 202.55) end=(703.2, 203.28), layer Metal2 on net net14583

The repair therefore runs as the detailed route stage's closing hook, in the
router's own session, where a second pass had already worked for the antenna
diodes. The GDS of this run was kept as a fallback and is not the result.
