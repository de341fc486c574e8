Route 10: the slow leaf clock net split
=======================================

Route 10 reran the route stage of route 9 in the working tree, on 8 threads,
with the leaf clock net split of commit ``9199b57``: synthesis, placement and
the tree are those of route 9 by content. ``make signoff`` then built the
final database and the hand-off views and ran the whole ``signoff`` and every
own script on them (with ``--record``). It is not a clean-checkout release
run.

The route repair found one net over 0.165 ns at slow and moved the three
southern window select registers to a copy of its buffer::

    [INFO FLW-0997] clock net clknet_3_0__leaf_u_front.u_window.entry_clk: 3 of 5 pins moved
    to a copy of clkbuf_3_0__f_u_front.u_window.entry_clk
    [INFO FLW-0990] repair round 3: 7 nets rerouted

Sign-off
--------

::

    PASS  clocks       16 of 16 items passed
      slew/func/typ_1p20V_25C: 86.282 ps (at most 150), u_regfile.settings[918]$_SDFF_PP0_/CLK
    PASS  electrical   19 of 19 items passed
      slew/func/slow_1p08V_125C: 0 pins over; worst sram_driver_3/A 0.7731 ns (at most 0.8)
    PASS  drc          3 of 3 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hoverla_shp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

================================== ============ ============
figure                             route 9      route 10
================================== ============ ============
setup slack, slow                  +0.699 ns    +0.699 ns
hold slack, fast                   +0.076 ns    +0.076 ns
clock-pin slew, typical            152.5 ps     86.3 ps
insertion delay, slow              2.615 ns     2.657 ns
insertion delay, fast              1.178 ns     1.202 ns
port register skew, pix_clk        0.315 ns     0.314 ns
clock-path slew, slow              0.194 ns     0.166 ns
idle to full load                  14.57%       14.56%
cell area                          837,708 um2  837,770 um2
power (sign-off workload)          41.84 mW     41.86 mW
IR drop, VDD                       0.142%       0.142%
================================== ============ ============

Every own script passed on the same database: clock balance 0.000 and
0.013 ns at slow, 0.008 and -0.000 ns at fast; SRAM leads 0.226 to
0.365 ns; clock-path slew at most 0.166 ns at slow and 0.108 ns at fast in
both modes (at the input of the new copy); idle power 14.56% of full load;
current density at most 15.73%; scan shift; gated flops 96.8%; four-state
reset; floorplan; loops +6.358 and +2.680 ns and SRAM read +0.704 ns; and the
agreement of the views with the design (Liberty within 3.2 ps). Each script
that judges the built design rejected its bad inputs on this database (22
cases), and ``make signoff`` ended with exit 0 after 54 minutes (final
database, hand-off views, sign-off with 12 jobs, own scripts).

The split moved the worst clock-pin slew at typical from 152.5 ps to 86 ps
(now at ``u_regfile.settings[918]``), and the three registers now clock
later: the insertion delay rose from 2.615 ns to 2.657 ns at slow, the
closest of all targets to its limit (2.7 ns).

The stricter copy of the kit's antenna deck, run by hand on route 10's GDS
(9 minutes), reports nothing.
