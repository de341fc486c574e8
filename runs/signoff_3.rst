Whole sign-off run on route 7: SIGNOFF PASS
===========================================

Route 7 is the flow of commit ``7a6b215`` (runs/route_7.rst): the tree stage
and every later stage of route 6's build run again with the clock offset
cells, synthesis and placement reused by content. ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_CORES=6`` then ran the hand-off views, the
whole ``signoff`` run and the project's own scripts. The ``signoff`` run
passed; two own scripts failed on the new clock cells (below), were fixed in
commit ``73de271`` and were run again on the same database and parasitics.

Verdict
-------

::

    SIGNOFF PASS hoverla_shp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` is not applicable because ``--record`` wrote the figures to
runs/signoff.csv. signoff/pending is empty.

================ ======================================================================
check            result
================ ======================================================================
slack            setup +0.772 ns (func, slow: ``g_buffer[3]`` SRAM ``A_DOUT[9]`` to
                 its read register), hold +0.061 ns (func and shift, fast:
                 ``u_sharpen.center_delay[6]`` to ``horizontal_product[50]/SCD``),
                 hold +0.268 ns at slow; shift setup +25.98 ns
electrical       19 of 19; worst slew 2.319 ns against 2.507
                 (``u_front.u_window.entry_select[0]/D``)
clocks           port registers 0.307 ns (pix_clk, 72 registers) and 0.172 ns
                 (cfg_clk, 97) from the mean at slow, limit 0.5; clock slew 126 ps
                 at typical, limit 150
drc              862 KLayout rules, 0 markers, GDS matches the database; density not
                 checked (a note of the check); SRAM not checked inside
lvs              10 of 10; the SRAM a black box
ir               0.224% (VSS) and 0.112% (VDD), limit 3%, supplies ideal at the
                 TopMetal1 pins
power            41.25 mW, test ``sensor``, typical corner, 100% of pins annotated
others           lock, design, size, structure, placement, antenna, equiv, grid,
                 parasitics, corners, macros, bench, crossings, constrained,
                 exceptions, sdc, coverage, routing, rtl, gatesim, mutants, goals: pass
================ ======================================================================

Main figures (runs/signoff.csv, written by this run): 48,544 synthesized
cells, 825,806 um2 of standard cells, die 2,608,500 um2, 2,232,257 um of
wire, 41.25 mW, 23,354 timed endpoints, 4 exceptions.

Own scripts
-----------

On the final database, with the parasitics of this run:

=================== ============================================================
script              result
=================== ============================================================
insertion delay     2.451 ns slow, 1.102 ns fast (limit 2.7), latest at
                    ``u_front.u_window.entry_select[2]``
clock balance       status registers to their cfg_clk readers: -0.019 ns (slow),
                    -0.011 ns (fast); settings from cfg_clk to the active
                    registers: -0.002 ns (slow), -0.013 ns (fast); limit 0.1
SRAM lead           0.316, 0.314, 0.373 and 0.264 ns before the read registers
                    (``g_buffer[0..3]``), at slow; plan 0.3 +- 0.1
idle power          14.75% (5.928 of 40.188 mW), every pin annotated
current density     at most 13.89% of the DC limit (Metal1), vias 7.34%
scan shift          a pattern through all 8 chains, 5,472 flops, 1,262 cycles
gated flops         96.8% (5,299 of 5,476), at most one gate on a path
reset (four-state)  no control output unknown in 64 cycles after reset
floorplan check     pass; utilization 52.7% at placement
bad inputs          ``sram_late.sdc`` rejected on this database
=================== ============================================================

In the first pass the scan shift script reported ``chain 2 mixes clocks:
pix_clk 736 unknown 1`` and the gated flops script stopped with ``clock net
clock_offset_lone0_0_net14141 is driven by sg13g2_dlygate4sd3_1``: both
traced clocks through buffers, inverters and gates only, and the lone
register of the lower row tap is now clocked through delay cells. The
scripts take the kit's delay cells as repeaters since ``73de271``; the rows
above for these two come from that second run.

Worst paths of the loops and the SRAM read (build/checks/loops.rpt, slow
corner, this run's parasitics):

============================================ ========
path                                         slack ns
============================================ ========
class hysteresis loop                        +6.406
gain smoother loop                           +2.493
SRAM read (macro to read register)           +0.792
============================================ ========

The SRAM read lost 0.125 ns against route 6 (+0.917 ns), since the SRAMs now
clock 0.3 ns rather than about 0.5 ns before their read registers.

Not covered by this run
-----------------------

* The kit's antenna deck with diodes counted only where a lower metal joins
  them (a stricter copy of the deck, run by hand on this GDS in about 7
  minutes, not committed) flags the same gate pair as on route 6: the hold
  delay cell behind ``s_axil_rready`` (at 1484.3, 1395.4 um), with a
  cumulative ratio of 201.3 against 200, from the port's Metal3 route.
  ``signoff`` antenna and the flow's check pass it. Input ports get no diode
  in this flow.
* Density, the inside of the SRAM macro, and glitch power are not judged,
  as the notes of drc, lvs and power say.
