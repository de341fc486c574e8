Route 4: window select, SRAM drivers, port buffers and clock branches
====================================================================

Route 4 answers the four failures of the whole sign-off run on route 3
(runs/signoff_1.rst). It rebuilt from synthesis, since the RTL changed, on 8
threads. Figures at placement and after the tree rest on placement
parasitics; routed figures on the flow's extraction, unless sign-off is
named.

Changes
-------

* RTL (reason in doc/plan.rst section RTL freeze): the window's lane select
  is one registered one-hot copy per line buffer (``entry_select``), so each
  select net stays beside its multiplexers. Synthesis keeps the 24 flops
  apart (``(* keep *)`` on the process).
* ``flow/sram_drivers.tcl`` (before detailed placement): an ``sg13g2_buf_2``
  two rows above each of the 288 driven SRAM inputs. Timing repair runs
  without buffer removal (``SKIP_BUFFER_REMOVAL``) so that they stay. A first
  try made them dont_touch, and hold repair after the tree then stopped with
  ``RSZ-3009`` on a net that feeds one of them.
* ``flow/scan_stitch.tcl``: a ``sg13g2_buf_4`` at every scan port that had no
  port buffer (``scan_in[2]``, ``scan_in[7]``, and ``scan_out[0..7]`` behind
  their AND gates, in place of the tie cells).
* ``flow/clock_trunk.tcl`` and ``flow/backend.mk``: each tap feeds separate
  branches, each with its own ``sg13g2_buf_16`` stages: clock gates, the gate
  of the active registers, ungated registers, ungated registers on port
  paths (found by timing paths from the data inputs and to the outputs, and
  the pix_clk registers that send to cfg_clk), and SRAMs. The ungated
  cfg_clk registers get a branch of their own below the cfg_clk stages.
* Margins from placement on: ``SLEW_MARGIN`` and ``CAP_MARGIN`` 15,
  ``SETUP_SLACK_MARGIN`` 0.2 ns. Route repair: 15% slew and capacitance
  margin, setup to 0.1 ns, no long-wire buffering.
* Diodes beside the gates that the SRAM outputs drive, as at the SRAM inputs.

Clock branches
--------------

The tree stage was run six times from the same placed database, each in
about four minutes, and the arrivals read at every register clock pin
(slow corner, placement parasitics). Port registers here are those on timing
paths from the data inputs or to the outputs in the flow's constraints.

======= ====================================== ======= ============= ============= ==========
run     stages: gates, active gate, ungated,   pix     port regs     cfg senders   SRAM early
        port, SRAM, cfg, cfg ungated           mean ns from mean ns  to pix takers of reads
======= ====================================== ======= ============= ============= ==========
cts_6   0, 0, 1, --, 0, 5, 4                   1.965   up to +0.50   -0.07         0.50-0.74
cts_7   0, 0, 1, 5, 0, 5, 4                    1.984   +0.91 - +1.10 --            --
cts_8   as cts_7, port finder fixed            1.987   +0.92 - +1.10 --            --
cts_9   2, 3, 0, 0, 3, 9, 6                    2.315   -0.70 - +0.39 +0.05         0.38-0.53
cts_10  2, 3, 1, 1, 3, 9, 4                    2.319   -0.49 - +0.24 +0.05         0.38-0.53
cts_11  2, 3, 1, 3, 3, 9, 4                    2.326   -0.30 - +0.23 +0.05         0.38-0.53
======= ====================================== ======= ============= ============= ==========

In ``cts_7`` the port finder took ``scan_en`` as a data input, which reaches
every scan register, and put 5,707 cells on the port branch; ``scan_en`` and
``test_mode`` are left out from ``cts_8`` on (329 cells). Stages before the
ungated registers did not move them as expected, because the tree builder
gives each branch a tree about five levels deep across the die whatever the
stages (one stage: 2.41 to 2.46 ns; none: 1.70 ns). The gated branches were
therefore held back instead (``cts_9``), which moved the pix_clk mean from
1.97 to 2.32 ns, and the port branch was then set to the mean by its own
stages (about 0.25 ns each there).

``cts_11`` went on to routing: setup +0.573 ns, hold +0.068 ns (slow) and
+0.047 ns (fast), 242 hold buffers, latest clock pin 2.594 ns
(``u_front.u_window.entry_select[0]``). The cfg_clk registers that send
settings clock 0.05 ns before the pix_clk registers that take them (plan:
within 0.1 ns). The four pix_clk status registers that send to cfg_clk clock
0.14 ns before the cfg_clk registers that take them. The SRAMs clock 0.38 to
0.53 ns ahead of their read registers (plan: 0.3 ns). Two registers stand
apart: ``u_pix_reset.clear_stages[1]`` at 0.96 ns, left on the root net of
its branch by the tree builder, and ``g_buffer[1].u_sram.read_pending`` at
1.30 ns on a row tap's port branch, which has no tree below its stages.
Neither is a port register in func mode.

Routing
-------

Global route had no overflow (Metal2 41%, Metal3 39% used) and met setup
after its repair (+0.149 ns). Detailed routing with the route repair and two
antenna rounds took 38.5 minutes; the repair found 4 slew, 2 fanout and 1
capacitance violations and 5 hold endpoints, and rerouted 50 nets.

Flow report of the final database (flow extraction, nominal capacitance)::

    slow  setup WNS   0.000 ns  TNS     0.000 ns  worst slack   0.492 ns
    slow  hold  WNS   0.000 ns  TNS     0.000 ns  worst slack   0.075 ns
    fast  hold  WNS   0.000 ns  TNS     0.000 ns  worst slack   0.004 ns
    cell area 825536 um2, macro area 600410 um2, utilization 56.2%

Sign-off
--------

``signoff run --only timing,routing,antenna`` on the final database::

    PASS  antenna      1 of 1 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   17 of 20 items passed
            fail pending/port_buffers: nothing fails under the pending row
            fail slew/func/slow_1p08V_125C: 3 pins over; worst _73933_/A 3.435 ns (at most 2.507)
    FAIL  slack        39 of 42 items passed
            fail hold/func/fast_1p32V_m40C: -0.008412 ns, u_sharpen.center_delay[5] to
                 u_sharpen.u_bandpass.u_coarse.horizontal_sum[60]/SCD; 1 of 11456 endpoints
            fail setup/func/slow_1p08V_125C: -0.10614 ns, u_front.u_window.entry_select[1] to
                 u_front.u_window.window[186]; 1 of 11456 endpoints
    FAIL  clocks       16 of 17 items passed
            fail pending/port_skew/func/slow_1p08V_125C/*: nothing fails under the pending row
    PASS  routing      6 of 6 items passed

The SRAM inputs, the port buffers and the port register skew (0.303 ns on
pix_clk, 0.184 ns on cfg_clk, func, slow) now pass. The setup miss (from 189
endpoints at -1.666 ns to one at -0.106 ns) and the slew miss are one net: a
``sg13g2_nand3_1`` of a lane multiplexer (``_73931_``) drives 0.25 pF to the
window at 3.42 ns of slew. The flow's extraction reads the rule file's
nominal capacitance, and sign-off's slow corner 1.12 times it, so the route
repair never saw the net over its limit.

Extracting the route-4 database in the flow with the capacitance scaled by
1.12 (``adjust_rc``) gave sign-off's figures exactly (-0.106 ns, 3.42 ns on
``_73931_/Y``). ``repair_design`` and ``repair_timing`` on that extraction
reached +0.288 ns setup and +0.081 ns hold (29 hold buffers), before
rerouting. ``flow/route_repair.tcl`` now extracts that way, repairs hold to
0.08 ns, and runs a second round on the rerouted nets (route 5).
