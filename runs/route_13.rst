Route 13: the route repair's leaf fix on route 12's tree
========================================================

Route 13 reran only the route stage, on 6 threads, from route 12's own CTS
database (commit ``13ba945``), with the route repair of the commit after it:
a clock leaf with far pins over 0.165 ns at slow takes the next buffer size
instead of a copy, and the offset cells are sized again after that in the
third round. The third round resized ten leaves, nine of them in the ungated
registers' tree::

    [INFO FLW-0989] clock net clknet_5_21_0_pix_clk_logic_port_0_net: clkbuf_5_21_0_pix_clk_logic_port_0_net resized to sg13g2_buf_8
    [INFO FLW-0990] repair round 3: 155 nets rerouted

The insertion delay script on the routed database with the flow's extraction
(both corners read the same unscaled SPEF, so these figures are only a
comparison between the two runs, not sign-off figures):

=================================== ============== ==============
figure (flow extraction)            route 12       route 13
=================================== ============== ==============
latest clock pin, slow              2.624 ns       2.385 ns
                                    (status[1])    (entry_select[2])
balance status to ``cfg_clk``, slow -0.147 ns      +0.089 ns
balance settings to ``pix_clk``     -0.077 ns      -0.078 ns
SRAM leads, slow                    0.199 to 0.277 0.205 to 0.286
hold slack, slow / fast (stage)     +0.062 /       +0.076 /
                                    +0.026 ns      +0.018 ns
setup slack, slow (stage)           +0.603 ns      +0.603 ns
=================================== ============== ==============

On route 12 the same reading gave 2.624 ns where sign-off's parasitics gave
2.731 ns, and -0.147 ns where they gave -0.212 ns. Route 13 did not go on to
the final stage or ``signoff``. The net over the transition limit in route 12
(``net12129``) is not touched by this fix, and the lead of ``g_buffer[2]``
stays within 0.005 ns of its lower bound.
