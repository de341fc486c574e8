Route 7: clock offsets for the SRAMs and the status registers
============================================================

Route 7 answers the two plan targets that route 6 missed (runs/signoff_2.rst,
section Clock balance): the four pix_clk status registers clocked 0.224 ns
before the cfg_clk registers that read them (plan: within 0.1 ns), and the
SRAMs clocked 0.44 to 0.54 ns before their read registers at slow (plan:
0.3 ns). It reran the tree stage and every later stage of route 6's build on
8 threads; synthesis and placement are those of route 5 by content. Figures
after the tree rest on placement parasitics, routed figures on the flow's
extraction, unless sign-off is named.

The measure
-----------

scripts/insertion_delay.tcl now judges both targets (commit ``4d8fed9``): it
fails when the mean arrival of the registers that capture from the other
clock is more than 0.1 ns from that of their senders (each direction, slow
and fast), or, with a built tree, when an SRAM's lead over the mean of its
own read registers is outside 0.3 +- 0.1 ns at slow. It rejects
``tests/cases/insertion_delay/cfg_late.sdc`` on the placed design (in CI) and
``tests/cases/insertion_delay_built/sram_late.sdc`` on the final design
(``make built-selftest``, part of ``make signoff``). On route 6's database
it would fail.

Trial trees
-----------

Each trial reran the tree stage from the placed database on 4 threads, and
the figures were read with the script above (slow corner, placement
parasitics). Stages are SRAM, status and cfg_clk.

======== ================================= ========== ============ =================
trial    change                            status gap cfg to pix   SRAM leads (ns)
======== ================================= ========== ============ =================
cts_6_s4 status branch of 4 stages, SRAM 4 +0.693      -0.052       0.28 - 0.43
cts_6_s5 status branch 5, SRAM 5           +0.581      -0.052       0.18 - 0.33
cts_6_s6 status branch 6, SRAM 6           +0.483      -0.051       0.07 - 0.23
t3       offset cells, SRAM 2, cfg_clk 9   -0.011      -0.049       0.30 - 0.35
t2, t4   offset cells, SRAM 2, cfg_clk 8   +0.041      +0.055       0.30 - 0.35
======== ================================= ========== ============ =================

A branch of their own left the four status registers with a tree of one level,
0.5 ns earlier than on the ungated registers' tree, and each ``buf_16`` stage
moved them by only 0.1 ns; seven more stages would have cost about 150 uW of
idle power (a stage drew 22 uW in route 6's idle run), against a margin of
0.08 points (about 32 uW). A stage also moves an SRAM by 0.1 ns, and the two
SRAM pairs differ by 0.15 ns in the arrival of their read registers. So the
offsets are set by cells in front of the pins instead (flow/clock_offsets.tcl,
doc/plan.rst section Clock tree), and the branch that served one register
(``u_pix_reset.clear_stages[1]``, 0.915 ns in route 6) and the three stages
that served one register at the lower row tap were taken out.

The trial ``t1`` first put the lone register of the row tap on that tap's
gate branch: the tree builder then built that branch differently and clocked
the read registers of two SRAMs 0.2 ns earlier, so the lone registers got a
``buf_4`` of their own outside the tree. With two SRAM stages every SRAM needs
a driver, which the offset code sizes, and the leads come within 0.05 ns of
0.3. The cfg_clk stages went from 9 to 8, since route 6 read the
cfg_clk-to-pix_clk balance 0.036 ns worse routed than at placement (-0.052 to
-0.088 ns), and 8 stages give +0.055 ns at placement.

Routing
-------

Two tries stopped at the end of the route stage with ``Design has unrouted
nets`` (``detail_route.tcl``), about 37 minutes in each, with no database
written. The first try added offset cells in the route repair before the
incremental global route had started, so the global router never saw their
nets; the second try added a report, which named the three nets (``FLW-0992
net clock_offset_status2_drive_net14428 has no wire`` and two more), and the
nets around a removed offset cell and any net without a wire were added to
the rerouted set. The third try starts the incremental global route before
the offset cells are placed, and routed every net (``FLW-0995 0 nets without
a wire after the repair``).

In the route repair of the third try, on the extraction scaled by 1.12, the
status registers read 0.13 ns before their target (1.950 to 1.956 ns against
2.081 ns), as the placement estimate had read the ungated tree late, and each
got a driver; after the second extraction they stood within 0.016 ns of the
target. Hold repair added 219 buffers after the tree (route 6: 242) and 29
plus 1 after routing. Global route: no overflow (Metal2 41.5%, Metal3 39.1%).
Detailed route took 12 minutes and the repair rounds 17.

Flow report of the final database (flow extraction, nominal capacitance)::

    slow  setup WNS   0.000 ns  TNS     0.000 ns  worst slack   0.777 ns
    slow  hold  WNS   0.000 ns  TNS     0.000 ns  worst slack   0.257 ns
    fast  hold  WNS   0.000 ns  TNS     0.000 ns  worst slack   0.080 ns
    cell area 825806 um2, macro area 600410 um2, utilization 56.2%

    clock    sinks      count     min    mean     max
    cfg_clk  gate         121   1.465   1.496   1.526
    cfg_clk  register    1013   1.640   2.000   2.185
    pix_clk  gate         105   0.882   1.620   1.658
    pix_clk  register    4459   1.827   2.182   2.407
    pix_clk  sram           4   1.659   1.754   1.790

Clean rebuild
-------------

``make signoff FLOW_CORES=8 SIGNOFF_CORES=4`` ran on a fresh clone of commit
``7a6b215`` with an empty build folder, beside the sign-off run of
runs/signoff_3.rst and a CI run. During its detailed routing the clone was
moved forward to ``73de271``, which changes only the clock tracing of the
own scripts (no flow input), so its stages kept their hashes and its own
scripts ran in their fixed form. It rebuilt synthesis to the hand-off views,
ran the whole ``signoff`` and every own script, and exited 0 after 81
minutes::

    SIGNOFF PASS hoverla_shp: 30 passed; not applicable: frozen, rebuilt, levels, faults

``record`` passed here: all 19 figures of runs/signoff.csv matched. Setup
+0.771981 ns, hold +0.061269 ns, 825,806 um2 and 41.25 mW are the same as in
runs/signoff_3.rst, and so are the own scripts' figures (insertion delay
2.451 ns, balances -0.019 and -0.002 ns, SRAM leads 0.316, 0.314, 0.373 and
0.264 ns, idle power 14.75%, current density 13.89%, loops +6.406, +2.493
and +0.792 ns). The GDS files differ in their bytes (the stream carries a
date); their content was not compared beyond what ``signoff`` compares.
