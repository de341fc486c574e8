Route 11: trial F routed without the global route stage's repair
=================================================================

Route 11 routed CTS trial F (record CTS 12) on 8 threads from route 10's
placement, with the repair inside the global route stage skipped
(``SKIP_INCREMENTAL_REPAIR``), after that repair had stopped there with
GRT-0183. The route repair after detailed routing then did the work that the
skipped repair did in route 10::

    [INFO RSZ-0034] Found 118 slew violations.
    [INFO RSZ-0046] Found 37 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 38 hold buffers.
    [INFO FLW-0990] repair round 1: 566 nets rerouted

Most of the 118 slew violators were nets driven by the CTS hold buffers, each
a ``dlygate4sd3_1`` on a net to the SRAM drivers of both row channels
(``slew buffer on net15266, driven by hold15268``). Round 3 split 12 leaf
clock nets whose far pins were slow, ten of them leaves of the ``buf_4`` tree
of the ungated registers and two of the SRAM tree.

The stage report (flow extraction) closed setup with +0.181 ns at slow but
left hold at -0.088 ns (slow) and -0.027 ns (fast). The worst path ends at an
SRAM data input, whose hold time is 1.010 ns at slow::

    u_front.u_linebuf.g_lane[0].lane_pixel[2]$_DFF_P_/CLK   1.831
    sram_driver_129/X                                         2.978
    u_front.u_linebuf.g_buffer[1].u_sram.u_macro/A_CLK      2.050
    library hold time                                         1.010
    slack (VIOLATED)                                         -0.088

Trial F's SRAM clocks arrived late (its ``buf_4`` SRAM tree, record CTS 12),
and the split of the SRAM tree's leaf in round 3 moved them again after the
last hold repair. Trial H's ``buf_16`` SRAM tree removes the cause. Route 11
went no further than the route stage; no ``signoff`` ran on it.

============================== ============
figure (flow extraction)       route 11
============================== ============
setup slack, slow              +0.181 ns
hold slack, slow               -0.088 ns
hold slack, fast               -0.027 ns
cell area                      830,514 um2
latest pix_clk register, slow  2.612 ns
detailed route violations      0
============================== ============
