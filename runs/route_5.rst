Route 5: make signoff from a clean checkout
==========================================

``make signoff`` ran on a fresh clone of commit ``85b4ffd`` (route repair
against sign-off's slow extraction), with an empty build folder, 8 flow
threads and 8 sign-off jobs. It built every result from the committed files
and ran the whole ``signoff`` and the project's own scripts. Synthesis,
placement and the tree stage were those of route 4 (``cts_11``); only the
route repair differed.

Times (wall clock, one host)
----------------------------

=============================== =======
step                            minutes
=============================== =======
synthesis                       0.5
floorplan                       0.4
placement and scan stitching    3.4
clock tree and hold repair      1.5
global route and repair         2.7
detailed route, repair, antenna 35.6
fill, GDS, final report         2.3
hand-off views                  1
whole signoff run               31
own scripts and loop report     about 15
=============================== =======

From the clean checkout to the hand-off views took 48 minutes, and the whole
target about 95.

Route repair
------------

The first repair round, on the extraction scaled by 1.12, found 5 slew, 2
fanout and 2 capacitance violations (4 buffers, 3 resized cells), one setup
endpoint and 32 hold endpoints (33 hold buffers), and rerouted 245 nets. The
second round found one slew violation and 4 hold endpoints and rerouted 6
nets. ``repair_design`` could not rebuffer the worst net (``RSZ-0075
makeBufferedNet failed for driver _73931_/Y``), and the kit has no larger
nand3, so that net kept its slew.

Flow report of the final database (flow extraction, nominal capacitance)::

    slow  setup WNS   0.000 ns  TNS     0.000 ns  worst slack   0.733 ns
    slow  hold  WNS   0.000 ns  TNS     0.000 ns  worst slack   0.243 ns
    fast  hold  WNS   0.000 ns  TNS     0.000 ns  worst slack   0.071 ns
    cell area 826040 um2, macro area 600410 um2, utilization 56.2%

Sign-off
--------

Verdict: ``SIGNOFF FAIL``, 26 checks passed (DRC in 1,485 s, LVS, gate
simulation, equivalence, IR, power, crossings, antennas among them). The
failures::

    FAIL  electrical   17 of 20 items passed
            fail pending/port_buffers: nothing fails under the pending row: remove the row
            fail slew/func/slow_1p08V_125C: 3 pins over; worst _73933_/A 3.435 ns (at most 2.507)
            fail slew/shift/slow_1p08V_125C: the same 3 pins
    FAIL  slack        42 of 43 items passed
            fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row: remove the row
    FAIL  clocks       16 of 17 items passed
            fail pending/port_skew/func/slow_1p08V_125C/*: nothing fails under the pending row: remove the row
    FAIL  record       18 of 19 items passed
            fail setup_slack_ns: 0.1582, recorded as -1.6664

So setup (+0.158 ns), hold (+0.065 ns, fast corner), the SRAM input slew,
the port buffers and the port register skew all pass. What is left is the
slew of the one lane multiplexer net above, three pending rows that no longer
fail, and the record of route 3. Main figures: 48,544 synthesized cells,
826,040 um2 of standard cells, 2,233,500 um of wire, 41.33 mW, mean pix_clk
arrival 2.125 ns at slow, clock slew 143 ps at typical.

Own scripts on the final database, with sign-off's parasitics:

=================== ============================================================
script              result
=================== ============================================================
insertion delay     2.468 ns slow, 1.108 ns fast (limit 2.7); SRAMs 0.484 ns
                    (slow) and 0.208 ns (fast) ahead of their read registers
idle power          14.92% (6.006 of 40.269 mW), every pin annotated
current density     at most 16.55% of the DC limit (Metal1)
scan shift          a pattern through all 8 chains, 5,472 flops
gated flops         96.8% (5,299 of 5,476), at most one gate on a path
reset (four-state)  no control output unknown in 64 cycles after reset
floorplan check     pass (utilization 52.7% at placement)
loops               class +6.413 ns, smoother +2.647 ns, SRAM read +0.917 ns
=================== ============================================================

The loop report failed in this run, because the target ran
``scripts/report_loops.tcl`` in ``openroad``, which reads no netlist without
a technology (``ORD-2010``); the figures above come from running it in
``sta`` on the same netlist and parasitics, as the target now does. Idle
power rose from 13.8% (route 3) to 14.92% with the added clock stages, whose
buffers run in idle.

The largest skew between a pair of registers that exchange data across the
two clocks is -0.845 ns at slow, from a shadow register to the clock gate of
the active registers (``u_regfile.u_active_gate``), whose gating check sees
the gate's own clock pin.
