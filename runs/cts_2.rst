Clock trunk for pix_clk
=======================

The trunk replaces the stock tree (``cts_1``) above the clock gates. It is
derived from this floorplan, not from the 1,580 um die that the plan first
assumed. The pix_clk pin is at (937, 1410) um over the middle SRAM channel.
The taps are the centroid of the logic loads above the SRAM array
(y = 807.7 um, 261 loads: 105 gates and the ungated registers) and a point
20 um above each SRAM row (y = 494.8 and 222.7 um). With the flow's clock
wire estimate of 2.5 ohm and 0.145 fF per um, a ``sg13g2_buf_16`` stage over
320 um costs about 0.15 ns at the slow corner, and segments are capped at that
length. The stages stand at y = 1398 (beside the pin), 1078, 808, 495 and
223 um, four 270 to 320 um segments in place of the plan's 800 um ones,
because the estimated wire is too resistive for longer runs. A tap buffer
hangs off the trunk at each tap, and the tree builder gets the tap nets and
the 226 gated clock nets (``-clk_nets``). cfg_clk gets a buffer at its pin.

Four trunk runs followed, each from the same placed database and 1.5 minutes
long. Each fix came from the latest clock pins and the worst paths of the
run before.

===== ============================================ ====== ====== ====== =========
run   change                                       pix    pix    hold   worst
                                                   max ns mean   cells  setup ns
===== ============================================ ====== ====== ====== =========
cts_1 stock tree                                   3.157  2.896  2,689  --
cts_2 trunk, taps, cfg_clk pin buffer              2.648  2.092  2,820  0.024
cts_3 6 stages before ungated registers, 2 before  2.894  2.133  172    --
      SRAMs, 7 before cfg_clk
cts_4 the 913-register gate takes the trunk        2.945  1.973  271    0.029
      directly
cts_5 3 stages before ungated registers            2.648  1.962  108    0.060
===== ============================================ ====== ====== ====== =========

In ``cts_2`` the registers that no gate holds were clocked straight from the
tap tree at 1.09 ns, while the gated ones came 0.3 ns (gate) and up to 1.2 ns
(the gated tree) later. cfg_clk reached its registers at a mean of 1.31 ns
against 2.09 ns for pix_clk. The worst setup path ran from an active register
(``u_regfile.settings[907]``, 913-register gate) to the ungated
``u_front.u_stream_in.credit[5]``, and 1,187 endpoints failed hold.

Ungated registers and cfg_clk were then held back by ``sg13g2_buf_16``
stages beside their taps (``CTS_UNGATED_STAGES``, ``CTS_CFG_STAGES``), which
cut hold cells from 2,820 to 172. Six stages overshot, because the ungated
registers are spread over the whole die and their own tree is five levels
deep, so the output FIFO pointers reached 2.94 ns::

    2.945 u_stream_out.read_pointer[2]$_DFFE_PN0P_/CLK
    2.939 u_pix_reset.sync_stages[0]$_DFF_PN0_/CLK

Three stages brought them back to 2.648 ns. The gate of
``u_regfile.active_clk`` now takes the trunk directly (``CTS_WIDE_GATE_FANOUT``
300), which moved its clock pin from 1.4 to 0.64 ns.

Result of ``cts_5`` at the slow corner, placement parasitics:

======== ========= ====== ======= ======= =======
clock    sinks     count  min ns  mean ns max ns
======== ========= ====== ======= ======= =======
cfg_clk  gates     121    1.377   1.499   1.538
cfg_clk  registers 1,013  1.317   1.994   2.125
pix_clk  gates     105    0.640   1.332   1.407
pix_clk  registers 4,438  1.540   1.962   2.648
pix_clk  SRAMs     4      1.707   1.715   1.723
======== ========= ====== ======= ======= =======

On the class register the clock path is 0.05 ns at the port, 0.45 ns of
trunk, 0.12 ns tap buffer, 0.72 ns of tap tree (five levels), 0.26 ns in the
gate and 0.26 ns below it, 1.87 ns in all. The tap tree is the part over
budget (0.72 against 0.6 for the whole leaf tree).

Open points:

* The SRAMs are clocked 0.14 ns after their read registers
  (``u_front.u_linebuf.g_buffer[2]``: A_CLK 1.71 ns, ``read_data[26]`` 1.57 ns),
  not 0.3 ns ahead of them. The read path still has 0.55 ns of setup slack
  here. Setting ``CTS_SRAM_STAGES`` to 0 should move the SRAMs about 0.25 ns
  earlier and was not run.
* The cfg_clk and pix_clk means are 0.03 ns apart, but the balance was not
  measured at the exchanging registers alone (shadow and active registers,
  status and read data).
* The stage delays are the slow corner's. The hold-back stages are buffers like
  the trunk, so the balance should hold at the fast corner, but it was not
  measured there.
