Whole sign-off run on route 6: SIGNOFF PASS
===========================================

Route 6 is the flow of commit ``9e81e2f``: the build of the clean rebuild
(runs/route_5.rst) with the route stage and everything after it run again,
since only ``flow/route_repair.tcl`` had changed. Synthesis, floorplan,
placement and the tree are those of route 5, reused because the content of
their inputs was unchanged. ``make signoff SIGNOFF_FLAGS=--record`` then ran
the final stage, the hand-off views, the whole ``signoff`` run (8 jobs) and
the project's own scripts, and exited 0.

Route repair
------------

Round 1 found 5 slew violations (4 buffers, 3 resized cells), put one
``sg13g2_buf_4`` beside ``_73931_``, whose net ``_31338_`` repair_design
could not rebuffer, repaired one setup endpoint and 32 hold endpoints, and
rerouted 252 nets. Round 2 found no slew or setup violation and 5 hold
endpoints, and rerouted 11 nets. One antenna round followed. The route stage
took 37.6 minutes.

Flow report of the final database (flow extraction, nominal capacitance)::

    slow  setup WNS   0.000 ns  TNS     0.000 ns  worst slack   0.913 ns
    slow  hold  WNS   0.000 ns  TNS     0.000 ns  worst slack   0.243 ns
    fast  hold  WNS   0.000 ns  TNS     0.000 ns  worst slack   0.067 ns
    cell area 826071 um2, macro area 600410 um2, utilization 56.2%

Verdict
-------

::

    SIGNOFF PASS hoverla_shp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` is not applicable in this run only because ``--record`` wrote the
figures to runs/signoff.csv instead of comparing them; a later run compares
against them. signoff/pending is empty.

================ ======================================================================
check            result
================ ======================================================================
slack            setup +0.658 ns (func, slow: ``u_regfile.settings[667]`` to
                 ``u_sharpen.u_gain.upper_knot[14]``), hold +0.062 ns (func and shift,
                 fast: ``u_regfile.settings[924]`` to ``u_classify.right_sum[5]/SCD``),
                 hold +0.270 ns at slow; shift setup +25.9 ns
electrical       19 of 19; worst slew 2.208 ns against 2.507 (``_77336_/A2``); every
                 switching port has a buffer
clocks           port registers 0.303 ns (pix_clk, 72 registers) and 0.182 ns
                 (cfg_clk, 97) from the mean at slow, limit 0.5; clock slew 143 ps at
                 typical, limit 150
drc              862 KLayout rules, 0 markers, GDS matches the database; density not
                 checked (a note of the check); SRAM not checked inside
lvs              10 of 10; the SRAM a black box
ir               0.221% (VSS) and 0.122% (VDD), limit 3%, supplies ideal at the
                 TopMetal1 pins
power            41.33 mW, test ``sensor``, typical corner, 100% of pins annotated
gatesim          24 of 24 (every bench run on the synthesized and the final netlist)
equiv, rtl       pass with ``scan_en`` and ``test_mode`` at 0; ``scan_out`` not compared
others           lock, design, size, structure, placement, antenna, crossings, grid,
                 parasitics, corners, coverage, macros, constrained, exceptions, sdc,
                 routing, bench, mutants, goals: pass
================ ======================================================================

Main figures (runs/signoff.csv, written by this run): 48,544 synthesized
cells, 826,071 um2 of standard cells, die 2,608,500 um2, core 2,538,350 um2,
2,233,515 um of wire, 41.33 mW, 23,354 timed endpoints, 4 exceptions.

Own scripts
-----------

On the final database, with the parasitics of this run:

=================== ============================================================
script              result
=================== ============================================================
insertion delay     2.468 ns slow, 1.108 ns fast (limit 2.7), latest at
                    ``u_front.u_window.entry_select[2]``; SRAMs 0.484 ns (slow)
                    and 0.208 ns (fast) ahead of their read registers
idle power          14.92% (6.006 of 40.269 mW), every pin annotated
current density     at most 16.55% of the DC limit (Metal1), vias 7.21%
scan shift          a pattern through all 8 chains, 5,472 flops, 1,262 cycles
gated flops         96.8% (5,299 of 5,476), at most one gate on a path
reset (four-state)  no control output unknown in 64 cycles after reset
floorplan check     pass; utilization 52.7% at placement
=================== ============================================================

Worst paths of the loops and the SRAM read (build/checks/loops.rpt, slow
corner, this run's parasitics):

============================================ ========
path                                         slack ns
============================================ ========
class hysteresis loop                        +6.413
gain smoother loop                           +2.647
SRAM read (macro to read register)           +0.917
============================================ ========

Clock balance
-------------

Read with the slow parasitics of this run at every register clock pin:

* pix_clk registers: mean 2.232 ns, from 0.915 ns
  (``u_pix_reset.clear_stages[1]``, which the tree builder left on its
  branch's root net) to 2.468 ns.
* cfg_clk registers that send settings (916): mean 2.108 ns; pix_clk
  registers that take them (918, the active registers): mean 2.021 ns. They
  differ by 0.087 ns (plan: within 0.1 ns).
* pix_clk status registers that send to cfg_clk (4): 1.959 ns; the cfg_clk
  registers that take them: 2.183 ns, 0.224 ns apart (plan: within 0.1 ns).
* SRAMs 0.44 to 0.54 ns ahead of their read registers (plan: 0.3 ns).
* The largest skew of any one pair that crosses between the clocks, from the
  insertion delay script, is -0.845 ns, from a shadow register to the clock
  pin of the active registers' gate, whose gating check sees it.

Not covered by this run
-----------------------

* The kit's antenna deck with diodes counted only where a lower metal joins
  them (a stricter copy of the deck, run by hand on this GDS, not committed)
  flags one gate pair: the hold delay cell behind ``s_axil_rready`` (at
  1484.3, 1395.4 um), with a cumulative ratio of 201.3 against 200, from the
  port's Metal3 route. ``signoff`` antenna and the flow's check pass it.
  Input ports get no diode in this flow.
* Density, the inside of the SRAM macro, and glitch power are not judged,
  as the notes of drc, lvs and power say.
