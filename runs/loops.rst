Loop and SRAM read paths on the routed design
=============================================

The class hysteresis and the gain smoother are one-pixel recursions, and the
SRAM read is the tightest path of the plan. Their worst paths were read on the
route 3 netlist with the slow-corner parasitics of the whole sign-off run
(``scripts/report_loops.tcl``, func mode, 5% derate, 0.24 ns uncertainty,
propagated clocks).

============================================ ================================= ========
path                                         start and end                     slack ns
============================================ ================================= ========
class loop                                   ``pixel_class[0]`` to itself      +6.272
gain smoother loop                           ``u_smooth.gain[17]`` to ``[23]`` +2.443
SRAM read                                    ``g_buffer[2]`` macro to          +0.606
                                             ``read_data[29]``
============================================ ================================= ========

The smoother loop holds the data path below, from the register through the
subtract, the static shift and the add::

   0.340    2.137 ^ u_sharpen.u_smooth.gain[17]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   0.320    2.457 ^ fanout13079/X (sg13g2_buf_1)
   0.445    2.902 ^ place11830/X (sg13g2_buf_1)
   0.288    3.190 ^ _73625_/Y (sg13g2_xnor2_1)
   ...
   0.166    5.873 ^ _73721_/Y (sg13g2_nand2b_1)
   0.113    5.986 v _73723_/Y (sg13g2_nand2_1)

Its clock runs 1.80 ns through the trunk, the logic tap tree, the loop's own
gate and two buffers. Both loops close with margin, so the setup misses of the
design lie elsewhere (the window select nets, signoff/pending).
