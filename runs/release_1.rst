Release 1.0: clean checkout of commit fc8648c
=============================================

Release 1.0 is commit ``fc8648c``, built from a fresh clone of it with an
empty build folder, on 8 threads::

    make signoff FLOW_CORES=8 SIGNOFF_CORES=8

Once the final stage had written the GDS, ``signoff`` also ran as a release
on the same clone, beside the hand-off stage of ``make signoff``::

    signoff run signoff/hoverla_shp.toml --release -j 6 --out build/signoff/release

Both runs ended in SIGNOFF PASS, and ``make signoff`` exited 0 with every own
script passing. No file of the clone was edited during the runs, and the
clone's inputs are those of route 10 (record Route 10), whose flow commit
``9199b57`` differs from ``fc8648c`` in records and documents only.

Times
-----

=================================================== ============
step                                                time
=================================================== ============
synthesis to the final database and GDS (flow)      57 min 27 s
hand-off views, ``signoff`` (8 jobs), own scripts   46 min 2 s
and their bad inputs
``make signoff`` in all                             103 min 29 s
``signoff run --release`` (6 jobs, alongside)       9 min 51 s
=================================================== ============

Verdicts
--------

``make signoff`` (every check, the kit's extra DRC rules included)::

    PASS  drc          3 of 3 items passed, 1452 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hoverla_shp: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run --release``::

    PASS  drc          3 of 3 items passed, 462 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hoverla_shp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run checked 590 rules of the kit's deck and ``make signoff``'s
run 862: for a design of over 10,000 cells a release leaves the kit's extra
rules out (``signoff help decks``). Both found no marker. ``record``
compared the 19 figures of runs/signoff.csv, written by route 10, and all
matched.

Same design as route 10
-----------------------

The final netlist (``6_final.v``) and DEF (``6_final.def``) are byte for
byte those of route 10 (MD5 ``5c60620e...`` and ``071b627b...``), and the
routed picture is the same file (runs/routed.png). Every item text of the
release report equals that of a ``--release`` run on route 10's database
in the working tree, except the paths it names. The GDS files differ in
their bytes (the stream carries a date) and not in size.

Figures
-------

Route 7 is the last route without the transition limit, the port diodes,
the trunk fix and the later repair rounds (records Signoff 3 and Route 7).

=================================== ================= =================
figure                              route 7           release 1.0
=================================== ================= =================
setup slack, slow                   +0.772 ns         +0.699 ns
hold slack, fast                    +0.061 ns         +0.076 ns
hold slack, slow                    +0.268 ns         +0.251 ns
data transition, worst (slow)       2.319 ns          0.773 ns
                                    (limit 2.507)     (limit 0.8)
clock-pin slew, typical             126 ps            86.3 ps
port register skew, pix_clk         0.307 ns          0.314 ns
port register skew, cfg_clk         0.172 ns          0.179 ns
insertion delay, slow               2.451 ns          2.657 ns
insertion delay, fast               1.102 ns          1.202 ns
balance status to cfg_clk, slow     -0.019 ns         0.000 ns
balance settings to pix_clk, slow   -0.002 ns         0.013 ns
SRAM leads, slow                    0.264 to 0.373 ns 0.226 to 0.365 ns
idle to full load                   14.75%            14.56%
cell area                           825,806 um2       837,770 um2
power (sign-off workload)           41.25 mW          41.86 mW
IR drop VSS / VDD                   0.224% / 0.112%   0.129% / 0.142%
current density, worst              13.89%            15.73%
class loop / smoother loop          +6.406 / +2.493   +6.358 / +2.680 ns
SRAM read path                      +0.792 ns         +0.704 ns
strict antenna reading              201.3 at          no marker
(by hand)                           ``s_axil_rready``
=================================== ================= =================

Own scripts
-----------

On the final database with the parasitics of the ``make signoff`` run:

=================== ============================================================
script              result
=================== ============================================================
insertion delay     2.657 ns slow, 1.202 ns fast (limit 2.7), latest at
                    ``u_front.u_window.entry_select[2]``
clock balance       0.000 ns (pix_clk to cfg_clk) and 0.013 ns (cfg_clk to
                    pix_clk) at slow; 0.008 and -0.000 ns at fast; limit 0.1
SRAM lead           0.295, 0.226, 0.365 and 0.334 ns (``g_buffer[0..3]``), slow
clock-path slew     0.166 ns slow, 0.108 ns fast, func and shift (limit 0.8)
idle power          14.56% (5.941 of 40.802 mW), every pin annotated; the
                    tree above the gates is 60.4% of idle
current density     at most 15.73% of the DC limit (Metal1), vias 4.89%
scan shift          a pattern through all 8 chains, 5,472 flops, 1,263 cycles
gated flops         96.8% (5,299 of 5,476), at most one gate on a path
reset (four-state)  no control output unknown in 64 cycles after reset
floorplan check     pass
loops               class +6.358 ns, smoother +2.680 ns, SRAM read +0.704 ns
views               LEF equal to the GDS and the pin plan; Liberty arcs within
                    3.2 ps of static timing (450 arcs at each corner, largest at
                    ``s_axil_rdata[21]``); SPEF equal to sign-off's
bad inputs          22 rejected on this database (``make built-selftest``)
=================== ============================================================

By hand on the release GDS
--------------------------

Two readings that neither ``signoff`` nor ``make signoff`` makes were run
by hand on this clone's ``6_final.gds``:

* the stricter copy of the kit's antenna deck (the recipe of ``signoff help
  closing``), 7 min 56 s: no marker;
* the kit's density deck (``density.drc``), 5 min 53 s, with the block's
  outline as the chip: every layer is inside its maximum, and Activ, Metal1
  to Metal5 and both top metals are below their minima, as expected before
  the chip's fill (integration notes, section Density and fill).
