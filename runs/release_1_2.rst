Release 1.2
===========

Release 1.2 carries the memory self-test (Hoverla-SHP specification, section
Memory self-test) and three repairs of the stream input (record Release 1.2
layout, section Stream input repairs). This record covers the route stage
that mends the first layout's transition miss, and the sign-off of its
result: ``signoff`` with ``--record`` and with ``--release`` both end in
SIGNOFF PASS. It was first built in the working tree; a later build of both
releases from a clean checkout with an empty build folder gave the same
final databases and SIGNOFF PASS again (section Clean-checkout rebuild).

All runs are on 8 threads, in the working tree of the same machine as record
Release 1.2 layout, so the stages before the route (synthesis to CTS, of
commit ``392cf66``'s flow files, unchanged since) came from that record's
build, and only the route stage and those after it ran again.

Route stage
-----------

The route repair of release 1.1 (flow/route_repair.tcl) ends with a third
round whose new buffers drive nets that the resizer judged without wires,
and with antenna rounds that put diodes on them; nothing extracted those
nets again. Release 1.2's variant now ends its route with slew rounds in the
router's own session (flow/route_repair_final.tcl, commit ``70fb795``):
each extracts the wires as sign-off does, puts an ``sg13g2_buf_4`` beside
the driver of every net over 0.76 ns (the limit less 5%), routes the
touched nets again and runs the antenna rounds. Release 1.1's route files
and hook are unchanged. The fix on the routed database that record Release
1.2 layout tried (flow/route_fix.tcl, outside the build) is superseded and
was taken out of the tree; it ran at commit ``d895dad``.

================================ ============================ ============================
step                             first try (``70fb795``)      second try (``3fdfabf``)
================================ ============================ ============================
repair rounds 1 to 3             1,267, 156, 47 nets          the same
                                 rerouted, as in the first
                                 layout
slew round 4                     2 buffers (net15654 behind   the same
                                 ``fanout15656``, net13266
                                 behind ``place13268``), 25
                                 nets rerouted, 1 antenna
                                 round
slew round 5                     no net over 0.76 ns          the same, then a detailed
                                                              route
patch rectangles in the DEF      0                            77,843 (release 1.1:
                                                              75,623)
router violations                0                            0
================================ ============================ ============================

The first try ended on round 5's extraction, which writes every wire again
without the router's minimum-area patches. Its sign-off (stopped during DRC)
passed the electrical check, with no pin over the transition limit, and
failed the routing check: 8,750 Metal2, 664 Metal3 and 226 Metal4
minimum-area faults and 4 Metal2 spacing faults. The second try follows
every extraction with a detailed route, as release 1.1's repair rounds do,
and the router writes the patches back. The second try's detailed route
step took 1 h 01 min, beside a CI run for its first 20 minutes.

Stale parasitics
----------------

The first ``make signoff-memtest`` on the second try was given ``--record
--release`` together, which ``signoff`` refuses (SIGNOFF ERROR: the record is
written in a run of its own). The make target went on to its own
measurements, which then read the first layout's SPEF from the sign-off
folder on the new database: the insertion delay script warned that
``fanout15656`` was not connected to net15654 (STA-1651) and still passed.
That run was stopped. scripts/signoff_matches.py (commit ``e85405c``) now
runs ahead of the own measurements and of the bad-input checks of each
release: it fails unless the sign-off folder's report gives the final
database's own SHA-256. On that folder it failed ("read another
.../6_final.odb"); its three bad inputs in tests/cases/signoff_matches are
rejected in ``make ci``.

Sign-off
--------

``signoff run signoff/hoverla_shp_memtest.toml --record`` on the second try
(23 min 17 s): SIGNOFF PASS, 30 passed, not applicable rebuilt, levels,
faults and record (18 figures written to runs/signoff.csv, commit
``c410968``). ``signoff run signoff/hoverla_shp_memtest.toml --release`` at
commit ``c410968``: SIGNOFF PASS, 31 passed (record 20 of 20 against
runs/signoff.csv), not applicable rebuilt, levels and faults.

======================== ========================== =============================
figure (sign-off)        release 1.1                release 1.2
======================== ========================== =============================
setup, slow              +0.397 ns                  +0.155 ns (``settings[920]``
                                                    to ``s_axis_tready``)
hold, fast / slow        +0.079 / +0.268 ns         +0.050 / +0.194 ns (fast:
                                                    ``s_axis_tdata[0]`` to
                                                    ``beat_pixel[0]``)
transition, slow         0.756 ns                   0.726 ns (``sram_driver_25``)
power (sign-off          39.89 mW                   39.98 mW (goal 41.85)
workload)
logic cells / registers  38,913 / 5,472             39,372 / 5,518
utilization (final)      56.4%                      57.1%
wire length              2.231 m                    2.338 m
IR drop                  0.126%                     0.184%
clock-pin slew, typical  105.5 ps                   105.6 ps
port register skew       0.153 ns                   0.157 ns
DRC, LVS, antenna,       clean                      clean
routing
[frozen] pins, pin       not judged                 release 1.1's, 0 changes
order, outline
coverage, lines /        99.7% / 98.3%              99.7% / 98.5%
branches
mutants, all / control   90% / 80%                  93.3% / 85%
======================== ========================== =============================

Own measurements
----------------

``make checks-memtest`` and ``make built-selftest-memtest`` on the second
try's database, with the ``--record`` run's parasitics (both exited 0):

* insertion delay: latest clock pin 2.455 ns at slow and 1.041 ns at fast
  (target 2.66 ns), balance -0.002 and -0.079 ns at slow, 0.005 and
  0.002 ns at fast (within 0.1 ns), SRAM leads 0.367, 0.298, 0.287 and
  0.321 ns (0.3 +- 0.1 ns);
* idle power on the final netlist with sign-off's typical parasitics: idle
  3.870 mW (target 4.5 mW), 10.01% of full load (target 11%), sustained
  38.647 mW (below 40.80 mW); the tree above the ``pix_clk`` gates takes
  1.895 mW;
* current density at most 19.9% of the limit (Metal1);
* scan shift through all 5,518 scan flip-flops in 8 chains; gated flops
  96.8% (5,344 of 5,522); the four-state reset;
* the floorplan check on release 1.2's own placed database (utilization
  53.5%, SRAM rows, keep-outs, pin sides, chains);
* clock-path slew at most 0.205 ns at slow (limit 0.8 ns);
* the views against the design;
* loops: class loop +6.206 ns, smoother loop +2.619 ns, SRAM read
  +0.721 ns at slow;
* crossing skew: ``cfg_clk`` may reach its pin 0.124 ns early and 0.555 ns
  late at fast (0.451 and 1.575 ns at slow);
* every bad input of the built-design checks was rejected on this database.

By hand
-------

On the second try's GDS (SHA-256 ``c027009b...``), outside ``make signoff``:

* the stricter copy of the kit's antenna deck (the rule that counts a driver
  joined only by a higher metal taken out, as ``signoff help closing`` gives
  it), 7 min 12 s: two markers in each of Ant.b_Metal3 to Ant.b_TopMetal2,
  all on the two gate areas of one input, the A pin of hold buffer
  ``hold15315`` on ``g_buffer[0]``'s ``write_data[18]``, at a cumulative
  ratio of 201.8 against 200 (Metal3 alone 192.2). The same deck read 201.0
  on the first try. ``signoff help closing`` lets a ratio up to 220 stand
  in this copy of the deck; ``signoff``'s antenna check passes it.
  Release 1.1's GDS had no marker;
* the kit's density deck, 5 min 20 s, with the block's outline as the chip:
  Activ 33.49%, Metal1 27.00%, Metal2 14.00%, Metal3 16.88%, Metal4
  13.91%, Metal5 11.44%, TopMetal1 15.78%, TopMetal2 0%. No layer is over a
  maximum; Activ, Metal1 to Metal5 and both top metals are under their
  minima, as in release 1.1, for the chip's fill to raise (integration
  notes, section Density and fill).

The layout picture is runs/routed_1_2.png (flow/image.tcl on the second
try's final database).

Clean-checkout rebuild
----------------------

A fresh clone of commit ``6f51588``, with its build folder linked to an
empty folder, on the same machine. ``make signoff`` runs its two halves one
after the other; here they ran as separate make commands, all on 8 threads:

* ``make signoff-1-1 FLOW_CORES=8 SIGNOFF_CORES=8`` (release 1.1: flow,
  hand-off views, ``signoff``, own measurements and their bad inputs) and
  ``make memtest-final memtest-handoff FLOW_CORES=8`` (release 1.2's patched
  sources, flow and hand-off views) side by side from 20:12 UTC;
* ``make signoff-memtest FLOW_CORES=8 SIGNOFF_CORES=8`` once release 1.1's
  final database was there, since release 1.2's ``[frozen]`` check reads it.
  Its flow stages were found done by their input hashes and did not run
  again;
* then ``signoff run signoff/hoverla_shp.toml --release -j 8`` and
  ``signoff run signoff/hoverla_shp_memtest.toml --release -j 8``, each with
  its own ``--out`` folder.

=============================== ======================= =======================
step                            release 1.1             release 1.2
=============================== ======================= =======================
synthesis to final database     60 min                  78 min (beside 1.1)
hand-off views                  5 min                   8 min
``signoff``, whole run          SIGNOFF PASS, 30        SIGNOFF PASS, 31
                                passed, 23 min          passed, 24 min
own measurements and bad        all pass, 31 bad        all pass, 31 bad
inputs                          inputs rejected         inputs rejected
make command                    exit 0, 113 min 30 s    exit 0 (flow 85 min
                                                        15 s, sign-off part
                                                        62 min 55 s)
``signoff run --release``       SIGNOFF PASS, 30        SIGNOFF PASS, 31
                                passed, record 19 of    passed, record 20 of
                                19, 7 min 21 s          20, 8 min 16 s
=============================== ======================= =======================

The whole ``signoff`` of release 1.2 passed the record check (20 of 20
against runs/signoff.csv) without ``--record``, so its figures equal those
written at ``c410968``. Both releases' ``5_route.odb``, ``6_final.odb`` and
``6_final.def`` are byte for byte those of the working-tree builds that
signed off (release 1.1 ``6_final.odb`` SHA-256 ``dcbe22f7...``, release 1.2
``ff104c5b...``), and the GDS files differ only in their date records (a
record-by-record comparison with BGNLIB and BGNSTR left out). The hand-off
Liberty, LEF, netlist and constraints are equal to the working tree's; the
SPEFs differ in their date line only, and the power reports and manifests
in paths, dates and commit. The own measurements printed the figures of
section Own measurements.

What was not run
----------------

* The strict antenna and density decks ran by hand on the working-tree
  GDS only; the clean build's GDS equals it apart from dates.
* ``make signoff`` was not run as one command: its two halves ran as
  separate make commands, the flows side by side (section Clean-checkout
  rebuild).
