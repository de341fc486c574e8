Route after the first full sign-off run
=======================================

The full sign-off run on the database of ``route_2`` found six kinds of
fault in the layout and the netlist. All of their fixes change stages at or
after placement, so they went into one rebuild from placement. The scan
stitching changed, so placement, the clock tree and routing all ran again
on 8 threads.

Name clash
----------

The clock trunk script gave each buffer and its output net the same name
(``cfg_clk_held_0``, ``pix_clk_trunk_0``, ``cfg_clk_root`` and so on). Yosys
and Verilator refuse such a netlist::

    Cannot add cell `\cfg_clk_held_0' because a signal with the same name was already created

and the sign-off extraction left those nets without parasitics (``25 of
50512 loaded nets have no or partial parasitics``). Every net made by the
trunk script now takes a ``_net`` suffix, and so do the nets of the new scan
output gates and clock split buffers.

Scan output in functional mode
------------------------------

The interface specification holds ``scan_out`` at 0 while ``scan_en`` and
``test_mode`` are low, and the gate-level simulation of the final netlist
stopped on ``scan_out is 0x10 in functional operation``. The last register of
each chain now drives its port through an ``sg13g2_and2_1`` with ``scan_en``
(``scan_out_0_gate`` to ``scan_out_7_gate``), placed at the port buffer. The
placed-design check counts such a port as held in func mode, in the same way
as a tied port, because ``set_case_analysis 0`` on ``scan_en`` leaves it
without a path.

Clock fanout
------------

The tree builder left the root buffer of eleven small gated trees driving 32
leaf buffers (``clkbuf_0_u_sharpen.u_classify.square_history_clk``,
``clkbuf_0_u_sharpen.u_gain.product_clk`` and others) against the kit's
fanout limit of 8, and ``repair_design`` does not touch clock nets. After the
tree is built, the clock stage hook now splits the loads of every clock
driver with more than 8 loads by bisection into groups of at most 8, each
behind a ``sg13g2_buf_16`` at the centre of its group::

    [INFO FLW-0960] 26 clock buffers added on 11 nets over a fanout of 8

Slew, capacitance and setup against the sign-off extraction
-----------------------------------------------------------

The sign-off extraction reads about 12% more capacitance at the slow corner
than the flow's. The window select paths (``u_front.u_window.entry_lane[*]``
to ``window[*]``) showed +0.41 ns in the flow and -0.17 ns in sign-off. Slew
at the SRAM inputs reached 1.02 ns against the macro's 0.595 ns
(``g_buffer[1]`` ``A_WEN``, ``A_DIN[40]``), 105 pins were over the slew limit
(worst ``place11447/A``, 3.48 ns), and
``u_front.u_linebuf.g_buffer[1].u_sram.read_pending`` drove 445 fF against
300 fF. The repair on extracted parasitics at the end of detailed routing
found these nets, but ``repair_design`` rebuffers a net on its own Steiner
estimate, which runs short of the routed wire, and inserted only 4 buffers
for 30 slew violations in ``route_2``.

That repair now runs with a 20% slew and capacitance margin and buffers
every wire over 600 um, and ``repair_timing`` repairs setup to 0.3 ns::

    [INFO RSZ-0034] Found 48 slew violations.
    [INFO RSZ-0035] Found 6 fanout violations.
    [INFO RSZ-0036] Found 2 capacitance violations.
    [INFO RSZ-0037] Found 173 long wires.
    [INFO RSZ-0038] Inserted 204 buffers in 225 nets.
    [INFO RSZ-0094] Found 61 endpoints with setup violations.
           0* | ... |   -0.395 |      -74.1 |       -3.2 |     61 | u_front.u_window.window\[169\]$_DFF_P_/D
        final | ... |    0.191 |      -73.1 |        0.0 |      1 | u_front.u_window.window\[169\]$_DFF_P_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO FLW-0990] 641 nets rerouted after repair

``repair_timing`` reached +0.191 ns on ``window[169]``, not the 0.3 ns it
was given. ``makeBufferedNet`` failed again on the select net driver
``_74737_`` and on ``_76753_``, so those paths were only upsized. The log
also warns ``EST-0027 no estimated parasitics. Using wire load models``
after the first buffers go in, which means that the repair judges every net
it has just changed without any wire. That is a likely reason why both
repairs fall short of their targets.

Antennas
--------

The route repair hook ran one antenna round after its reroute, and two nets
kept over the limit in ``route_2`` (``net14618``, ratio 431, and
``g_buffer[0].u_sram.read_pending``, ratio 280, against 200). The hook now
repairs and reroutes until ``check_antennas`` is clean, for at most four
rounds. The 641 rerouted nets came back with 39 antenna nets. The first
round added 63 diodes and left one, and the second added 2::

    [INFO ANT-0002] Found 0 net violations.
    [INFO FLW-0991] antenna repair ended after 2 rounds

Port register skew
------------------

The port register skew (0.539 ns on pix_clk and 0.666 ns on cfg_clk against
0.5 ns) was not addressed in this run.

Results
-------

The flow's own report of the final database::

    slow  setup WNS  -1.036 ns  TNS   -81.120 ns  worst slack  -1.036 ns
    slow  hold  WNS   0.000 ns  TNS     0.000 ns  worst slack   0.174 ns
    fast  hold  WNS   0.000 ns  TNS     0.000 ns  worst slack   0.052 ns

The sign-off check (``signoff run --only timing,routing,antenna``) on the
same database::

    PASS  antenna      1 of 1 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   12 of 19 items passed
            fail slew/func/slow_1p08V_125C: 78 pins over; worst u_front.u_linebuf.g_buffer[0].u_sram.u_macro/A_DIN[44] 1.353 ns (at most 0.5952)
            fail port_buffers: 10 ports meet logic with no buffer or pad between: scan_in[2], scan_in[7], scan_out[0], scan_out[1], scan_out[2] and 5 more
    FAIL  slack        41 of 42 items passed
            fail setup/func/slow_1p08V_125C: -1.6664 ns (at least 0), u_front.u_window.entry_lane[0]$_DFF_P_/Q to u_front.u_window.window[167]$_DFF_P_/D; 189 of 11414 endpoints miss, by 185 ns in all
    FAIL  clocks       14 of 16 items passed
            fail port_skew/func/slow_1p08V_125C/pix_clk: 0.56927 ns (at most 0.5)
            fail port_skew/func/slow_1p08V_125C/cfg_clk: 0.66143 ns (at most 0.5)
    PASS  routing      6 of 6 items passed

================================== =============== =============== ===================
figure                             route_2         route_3         note
================================== =============== =============== ===================
setup WNS, slow, flow (ns)         0 (+0.407)      -1.036          TNS -81.1
setup worst, slow, sign-off (ns)   -0.169          -1.666          189 endpoints miss
hold worst, sign-off (ns)          +0.050          +0.055
nets without full parasitics       25              0
clock drivers over fanout 8        11              0
SRAM input slew, slow (ns)         1.024           1.353           limit 0.595
pins over slew, slow               105             78
pins over capacitance              1               0
antenna nets after final route     2               0
ports without a buffer             not reported    10              scan ports
port register skew pix_clk (ns)    0.539           0.569           limit 0.5
port register skew cfg_clk (ns)    0.666           0.661           limit 0.5
standard-cell area (um2)           819,349         822,593         no fill
pix_clk latest pin (ns)            2.280           2.416           limit 2.7
route stage time (s)               1,701           2,596
================================== =============== =============== ===================

The netlist written with the final database (``6_final.v``) has 50,647 nets
and 50,814 instances and no name shared between the two. No clock net drives
more than 8 loads.

Setup is much worse than in ``route_2``. The worst path is again the window
select, and its select net now carries 0.191 pF on an ``sg13g2_inv_1``
(``_74509_/Y``, 1.20 ns slew) and 0.235 pF on the ``sg13g2_buf_1`` behind it
(``fanout14741``, 1.48 ns). ``repair_design`` split the long wires with
``sg13g2_buf_1`` cells, ``repair_timing`` then judged the changed nets
without parasitics (``EST-0027``), and the 641 rerouted nets came back
longer than both repairs assumed. The SRAM inputs got worse for the same
reason. A later run must estimate the changed nets from the incremental
global route (``estimate_parasitics -global_routing``) before
``repair_timing``, and should extract once more after the partial reroute
and repeat the repair.

What failed or went unchecked
-----------------------------

* Setup at the slow corner fails in the flow (-1.036 ns) and in sign-off
  (-1.666 ns). ``route_2`` stays the best routed result for setup.
* The SRAM data inputs still exceed the macro's 0.595 ns slew limit.
* The scan ports fail the port buffer check. The AND gates drive
  ``scan_out`` without a buffer, because those ports had none behind their
  tie cells, and ``scan_in[2]`` and ``scan_in[7]`` go straight to a scan
  input.
* The port register skew was not worked on.
* The chain tracers in ``scripts/check_floorplan.tcl`` and
  ``scripts/scan_shift.tcl`` follow buffers and delay cells only, so
  ``make flow-check`` now stops with ``chain 0 ends at '', not
  scan_out[0]``. A copy that also follows ``sg13g2_and2`` from pin A to X
  passed on this placement, with all 5,451 scan flops in 8 chains.
* The gate-level simulation, the scan shift simulation, DRC and LVS were not
  run on this database, and ``make handoff`` was not run, so the hand-off
  views are still those of ``route_2``.
