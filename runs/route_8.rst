Route 8: data transition limit and input port diodes
====================================================

Route 8 holds every net to a transition of 0.8 ns in both modes (plan,
section Data transition) and puts a diode at every input port that reaches a
gate. Because the functional SDC is an input of synthesis, the flow ran again
from synthesis, on 8 threads (commit ``0fa958f``, the hand-off changes of
``9cb9c91`` on top). Routed figures are sign-off's unless the flow is named.

Before
------

Route 7 had no transition limit in its SDC, so repair worked to the slow
library's ceiling of 2.507 ns less the 15% margin. With the 0.8 ns limit
read into route 7's final database and sign-off's slow parasitics, 1,824
pins were over (3,141 over 0.64 ns, 381 over 1.263 ns), the worst
2.32 ns at ``u_front.u_window.entry_select[0]$_DFF_P_/D``. The worst nets were
small gates on long nets that no repair had reason to touch:

================================================ =============== ===== ================
net                                              driver          loads spread (um)
================================================ =============== ===== ================
``u_front.u_window.lane_decoded[0]``             ``nor3_2``      4     132 x 242
``_34366_``                                      ``nand3_1``     5     148 x 378
``_36728_``                                      ``nor3_1``      1     371 x 129
``_35135_``                                      ``nor2_1``      8     289 x 151
================================================ =============== ===== ================

Besides these, the ``scan_en`` tree reached the scan enables of the SRAM read
gates at 1.33 ns, and the enables of the register shadow clock gates reached
their ``GATE`` pins at up to 1.90 ns. None of this came from the clock offset
cells.

Result
------

The repair after placement inserted 1,125 buffers on 117 nets, the one after
global routing 43 on 44 nets, and the route repair 15 on 58 nets and 21 slew
buffers, most behind hold delay cells on long nets. The cell area grew by
15,170 um2 (1.8%). The
sign-off run (``signoff run``, whole) failed one check::

    FAIL  electrical   17 of 19 items passed
      fail slew/func/slow_1p08V_125C: 9 pins over; worst hold15335/A 0.8252 ns (at most 0.8)
    SIGNOFF FAIL hoverla_shp (not signed off): 28 passed; failed: electrical

All nine pins are on nets that the antenna repair loaded with diodes after
the last timing repair (two diodes on ``u_front.u_linebuf.address[4]``, five
behind ``fanout15843``). The own scripts found two more misses::

    FAIL insertion_delay: 3 clock pins over 2.70 ns at the slow corner, worst 2.712 ns
    at u_front.u_window.entry_select[2]$_DFF_P_/CLK; the pix_clk registers that take
    data from cfg_clk clock 0.102 ns from their senders at slow, more than 0.10 ns

The trunk had gained a stage. The logic tap sits at the centroid of the
logic's clock pins, which the new buffers moved 1 um past the second trunk
stage, so the trunk script placed a third stage at 763.56 um, one row below
the tap at 767.34 um. That put about 0.1 ns on every ``pix_clk`` pin (tap
arrival 0.677 ns against 0.571 ns in route 7).

================================== ============ ============
figure                             route 7      route 8
================================== ============ ============
pins over 0.8 ns, slow             1,824        9
worst data transition, slow        2.319 ns     0.825 ns
worst clock-path slew, slow        --           0.184 ns
setup slack, slow                  +0.772 ns    +0.714 ns
hold slack, fast                   +0.061 ns    +0.068 ns
insertion delay, slow              2.451 ns     2.712 ns
clock slew at typical              126 ps       144 ps
cell area                          825,806 um2  840,976 um2
wire length                        2.232 m      2.280 m
power (sign-off workload)          41.25 mW     41.88 mW
idle to full load                  14.75%       14.64%
IR drop, VSS                       0.224%       0.142%
================================== ============ ============

Every other check passed, DRC and LVS with the port diodes among them, and
so did every other own script: the clock-path slew at both corners in both
modes, the view agreement check (89 of 89 input pins with a diode's
diffusion area in the LEF, Liberty arcs within 2.2 ps of static timing), the
idle power breakdown, scan shift, gated flops and current density. The
stricter antenna deck was not run on route 8.

The transition limit does not raise the idle ratio. The buffers it adds sit
on data nets, which hardly switch in idle, and their leakage is in both
workloads.

Fixes
-----

* flow/route_repair.tcl: one more repair round after the antenna rounds,
  on a new extraction, and antenna rounds again for the nets it reroutes.
* flow/clock_trunk.tcl: a tap up to a quarter segment past a stage takes no
  stage of its own. At the tree stage of the next run the ``pix_clk``
  register mean came 0.1 ns earlier (2.325 ns against 2.425 ns, placement
  parasitics).

Both went into route 9.
