Clock tree from the stock builder
=================================

The first clock tree was built by the tree builder alone, from the placed
database, with the kit's settings (``CTS_CLUSTER_SIZE`` 8,
``CTS_BUF_DISTANCE`` 100) and the constraints read again before repair. The
builder started at each clock port and balanced every gated branch against the
deepest one::

    [INFO CTS-0011]  Clock net "pix_clk" for macros has 109 sinks.
    [INFO CTS-0036]  inserted 103 delay buffers
    [INFO CTS-0037] Total number of delay buffers: 122
    [INFO RSZ-0046] Found 1229 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2689 hold buffers.

Late arrival at the slow corner, placement parasitics:

======== ========= ====== ======= ======= =======
clock    sinks     count  min ns  mean ns max ns
======== ========= ====== ======= ======= =======
cfg_clk  registers 1,013  1.467   1.521   1.579
pix_clk  gates     105    1.544   2.387   2.652
pix_clk  registers 4,438  2.698   2.896   3.157
pix_clk  SRAMs     4      2.866   2.947   2.983
======== ========= ====== ======= ======= =======

Every pix_clk register was over the specification's 2.7 ns. The path to the
class register shows where the time went. The port net alone took 0.46 ns,
because the root buffer stood far from the pin and the assumed port driver
(``sg13g2_buf_2``) saw 157 fF. Below it came a chain of ``sg13g2_buf_16`` at
100 um spacing and about 0.12 ns each, then up to five delay buffers that
matched the branch to the 913-register tree of ``u_regfile.active_clk``.
cfg_clk ended 1.4 ns ahead of pix_clk, and most of the 2,689 hold buffers
sat on the paths between the two domains.

The tree was replaced by the trunk in ``flow/clock_trunk.tcl``, recorded in
the clock trunk run (``cts_2``).
