Route 9: release candidate from a clean checkout
================================================

Route 9 carries both fixes of route 8: a repair round after the antenna
diodes, and a trunk whose taps take no stage of their own within a quarter
segment of the one before. It was built twice with the same result: in the
working tree, from route 8's placed database with the tree stage and every
later stage run again, and as the release candidate, from a clean checkout
of ``6f3855d`` with an empty build folder. Both final netlists have the same
checksum, so the flow repeats exactly on 8 threads.

The release candidate
---------------------

``make signoff FLOW_CORES=8 SIGNOFF_CORES=6`` in the clean checkout built
every stage through the final database in 68 minutes, and then stopped in
the hand-off stage::

    FAIL handoff_power: the groups of the sustained window do not add up to its total

The power report read the group rows of ``report_power``, which carry three
significant digits, and their sum missed the total by more than the check's
0.1%. Commit ``3a703df`` takes the groups from OpenSTA at full precision
instead (they agree with the total within 0.01%). It changes no input of a
flow stage, so the checkout was moved to ``3a703df`` and ``make signoff``
run again in the same folder: the stage hashes were unchanged, so only the
hand-off stage and what follows ran. That second part took 52 minutes, with 8 sign-off jobs.

Sign-off
--------

The whole ``signoff run`` failed one check::

    FAIL  clocks       14 of 16 items passed
      fail slew/func/typ_1p20V_25C: 152.49 ps (at most 150), u_front.u_window.entry_select[2]$_DFF_P_/CLK; 1 of 5472 pins over
    PASS  record       19 of 19 items passed
    SIGNOFF FAIL hoverla_shp (not signed off): 29 passed; failed: clocks

The pin is one of three window select registers of the lowest line buffer.
Their leaf clock net also drives two select registers 230 um further north,
and its ``buf_16`` sits beside those two, so the three southern pins see the
whole wire (216 x 242 um over five pins): 0.19 ns at slow and 152 ps at
typical. Route 8 had the same net at 144 ps. Every other check passed,
electrical among them: no pin is over the 0.8 ns transition limit (worst
0.773 ns at slow on the flow's extraction).

Every own script passed in the same run, and each rejected its bad inputs
on the final database (22 cases):

* insertion delay 2.615 ns at slow (limit 2.7) and 1.178 ns at fast; clock
  balance 0.000 ns (status to ``cfg_clk``) and 0.013 ns (settings to
  ``pix_clk``) at slow, 0.008 and -0.000 ns at fast; SRAM leads 0.226 to
  0.365 ns;
* clock-path slew at most 0.194 ns at slow and 0.125 ns at fast, in both
  modes, against 0.8 ns;
* idle power 14.57% of full load (5.941 of 40.784 mW), with the breakdown
  adding up within 0.2 uW;
* current density at most 15.73% of the limit (Metal1), scan shift through
  all eight chains, gated flops 96.8%, no unknown control output after
  reset, floorplan;
* loops +6.358 ns (class hysteresis) and +2.680 ns (gain smoother), SRAM
  read +0.704 ns;
* the hand-off views agree with the design: Liberty arcs within 3.2 ps of
  static timing at both corners, the LEF pins on the plan's edges, layers and
  positions and equal to the GDS, 89 of 89 gate-driving input pins with a
  diode's diffusion area, and both SPEF files equal to sign-off's.

================================== ============ ============
figure                             route 8      route 9
================================== ============ ============
setup slack, slow                  +0.714 ns    +0.699 ns
hold slack, fast                   +0.068 ns    +0.076 ns
clock slew at typical              144.5 ps     152.5 ps
mean clock latency, slow           2.208 ns     2.118 ns
port register skew                 0.313 ns     0.315 ns
cell area                          840,976 um2  837,708 um2
wire length                        2.280 m      2.277 m
power (sign-off workload)          41.88 mW     41.84 mW
IR drop, VSS                       0.142%       0.142%
================================== ============ ============

The stricter copy of the kit's antenna deck, run by hand on the working
tree's route 9 GDS (9 minutes), reports nothing. Route 7's GDS had one gate
pair behind ``s_axil_rready`` at 201.3, which the port diode now covers.

Fix
---

flow/route_repair.tcl: in the round after the antenna rounds, a leaf clock
net with a register clock pin over 0.165 ns at slow gets a copy of its
buffer on the same input net, placed at the centre of the pins beyond the
widest gap along the net's longer side, and those pins move to it. The pins
keep their depth in the tree. On route 9's database the rule picks exactly
this net and moves ``entry_select[0]`` to ``[2]``. Route 10 reran the route
stage with it.
