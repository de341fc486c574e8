Whole sign-off run on route 3
=============================

``signoff run signoff/hoverla_shp.toml -D results=build/snap/route3 --record``
judged a copy of the route 3 results (synthesized netlist, 6_final.odb and
6_final.gds of commit ``d525f6f``) in both modes at the slow, typical and fast
corners. It took 29 minutes on 6 cores, most of it in DRC.

::

    FAIL  electrical   12 of 19 items passed
    FAIL  slack        41 of 42 items passed
            fail setup/func/slow_1p08V_125C: -1.6664 ns (at least 0), u_front.u_window.entry_lane[0]$_DFF_P_/Q
            to u_front.u_window.window[167]$_DFF_P_/D; 189 of 11414 endpoints miss
    FAIL  clocks       14 of 16 items passed
    PASS  drc          3 of 3 items passed, 1733 s
    PASS  lvs          10 of 10 items passed, 561 s
    figures: ... power_mw=40.752 period_ns=8 setup_slack_ns=-1.6664 hold_slack_ns=0.055402 ...
    SIGNOFF FAIL hoverla_shp (not signed off): 26 passed; failed: slack, clocks, electrical

The three failing checks were listed in signoff/pending after the run had
started, so this run still reports FAIL. A timing-only run with the list in
place followed (below). Every other check passed: function (bench, coverage,
mutants, gate simulation on the synthesized and final netlists), logic (size,
equivalence, RTL match, structure, crossings), layout (placement, macros,
grid, routing, antennas, power, IR drop), DRC without the density rules, LVS,
and the SDC, constraint and exception checks.

The earlier run on route 2 (with the trunk's clashing net names renamed in a
copy of the database) had failed antennas, structure, gate simulation, power
and IR drop as well. Route 3 cleared those. It also made setup worse, from
-0.169 ns on 9 endpoints to -1.666 ns on 189, as runs/route_3.rst explains.

============================ ========== ==========
figure                       route 2    route 3
============================ ========== ==========
setup WNS, slow (ns)         -0.169     -1.666
hold WNS (ns)                +0.050     +0.055
antenna nets over the ratio  2          0
clock pins over fanout 8     11         0
pins over slew, slow         82         78
ports without a buffer       --         10
checks failed                9          3
============================ ========== ==========

The project's own scripts ran on the same netlist and database, with the
run's extracted parasitics: insertion delay 2.466 ns at slow (limit 2.7 ns),
idle power 13.8% of full load (5.48 of 39.7 mW), 96.8% of flops behind a
clock gate, grid current at most 15.8% of the DC limit, a pattern through all
eight scan chains, and no unknown control output after reset. ``make signoff``
runs the same steps in one command. It was not run end to end from a clean
checkout in this pass.

With signoff/pending in place, ``signoff run --only timing`` on the same copy
reports the three checks as open and nothing else::

    OPEN  electrical   12 of 19 items passed, 66 s
    OPEN  slack        41 of 42 items passed, 66 s
    OPEN  clocks       14 of 16 items passed, 115 s
    SIGNOFF PARTIAL hoverla_shp (not signed off): 5 passed; open: slack, clocks, electrical
