ECO 1: memory self-test on release 1.1's database
=================================================

The memory self-test (Hoverla-SHP specification, section Memory self-test) was
added to release 1.1's final database by the ECO flow of flow/eco.mk. The start
database is release 1.1's as make rebuilt it from a clean checkout of
``e723e71``: the working tree's build folder was filled from that clean run,
and the one later flow change (a comment in flow/route_repair.tcl) reruns the
route stage with the same result, so the route, final and hand-off stamps were
carried over rather than rerun. The ECO's stages ran on 4 threads (insert,
scan) and 8 threads (the others).

Patch
-----

======================= ======= ======= ===================================================
file                    lines   bytes   content
======================= ======= ======= ===================================================
eco/rtl.patch           705     23,789  new ``shp_memory_test`` (29 registers, one clock
                                        gate), test port and compare in ``shp_sram``,
                                        ``MEMTEST`` and ID in ``shp_regfile``, the stream
                                        interlock in ``shp_stream_in``, ports through
                                        ``shp_linebuf``, ``shp_front`` and the top
eco/tb.patch            1,260   49,666  memory model with faults and the ``A_BIST_EN``
                                        assertion, bench package, self-test cases in the
                                        twelve runs, SRAM check in the scan bench
======================= ======= ======= ===================================================

``signoff run signoff/hoverla_shp_memtest.toml --only
lock,design,bench,coverage,mutants -j 8`` on the patched copy passes every
check: the bench's twelve runs (38 s, ``FIGURE memtest_cycles 11268``),
coverage of 99.7% of lines (732 of 734) and 98.5% of branches (269 of 273),
with nothing of the engine left uncovered, and mutants 28 of 30 and 17 of 20
in control logic (release 1.1: 27 of 30 and 16 of 20). The five survivors
are all in release 1.1's logic and are the same mutants that survive release
1.1's own run, each listed with the reason that no port can show it in the
verification document, section Mutants: a constant bit of the top-row compare
in ``shp_window`` (line 51), ``read_command`` of ``shp_linebuf`` without its
reset, bit 2 of ``beat_age`` stuck at 0, and ``!stale`` and
``next_before_last`` stuck in ``shp_stream_in``. None is in the new unit. The patched bench also passes
on the synthesized netlist from three random starts and from all ones (the
gate-level check, run once on a private copy of the project while the patch
was written).

Insertion
---------

The insert stage compared 12,593 endpoints of release 1.1's and the patched
synthesized netlists. 2,953 cones differ in structure, of which ABC proved
2,374 equal, so 579 endpoints changed: the 564 SRAM test inputs, the four
``A_MEN``, ``read_pending``'s and ``s_axis_tready``'s data, seven bits of the
bus read data (0, 1, 2 and 8 to 11, whose read multiplexer now has
``MEMTEST``) and the two response bits (0x060 is now mapped).

============================== =======
item                           count
============================== =======
cells added                    1,795 (45 registers, 1 clock gate, 1,703 gates,
                               46 ties)
cells removed                  1,015 (417 gates of replaced cones, 33 buffers and
                               1 diode on dead nets, 564 ties of the test inputs)
nets created                   1,794
nets removed                   1,014
nets touched                   2,879
============================== =======

These are the counts of the insert stage as it is now. The five route tries
below ran on an earlier insert stage that also swept the clock tree's dummy
loads (1,422 cells removed, 3,281 nets touched), a fault described under
Clock tree dummy loads.

Each changed cone is copied whole, so the seven read data bits bring a full
copy of their read multiplexer (about 1,300 of the 1,703 gates), placed in the
register file and joined to every shadow register of those bits. Reusing the
equal parts of release 1.1's multiplexer would have been smaller; the
comparison does not look for shared sub-cones.

Route trials
------------

Four route attempts of the ECO ended in a fault of the ECO flow, not of the
patch, and a fifth was running when the session ended (section Fifth route).

#. Repair stopped with RSZ-3006 (``Failed to insert buffer before loads``):
   every release 1.1 cell was dont_touch, the bus read data registers among
   them, so no buffer could go in front of their changed data pins. Cells at
   the edge of a changed cone are no longer held.
#. Timing repair on placement estimates, before the first route, chased hold
   misses of up to -0.137 ns on release 1.1 scan paths
   (``u_front.u_window.entry_select[4]/SCD``) that sign-off's extraction does
   not show and the repair could not touch. Timing is now repaired only on
   extracted parasitics.
#. The detailed router left six Metal5 shorts against the SRAM straps on
   ``u_front.line_words[93]``, whose new compare load is in the middle
   channel. The net still had its release 1.1 guides: the incremental global
   route reroutes only nets that change in its own session, and a reconnect of
   the same pins did not count. Recreating each touched net inside the session
   gave it a full guide (checked on this net in a scratch session).
#. With full guides the first route ended clean after 12 iterations (23,525
   violations after the first), but two faults showed on the sign-off-like
   extraction of ``eco_5_route.odb``. The router had moved release 1.1 nets
   at the crowded SRAM pin edges: the SRAM write feeds came back up to 0.4 pF
   heavier, the branch ``clkbuf_1_1_0_pix_clk_row1_sram_0_net`` went from 0.170
   to 0.249 pF and delayed g_buffer[1]'s clock by 0.15 ns at the fast corner,
   and the fast hold slack at g_buffer[1] ``A_DIN[11]`` fell from +0.140 to
   -0.022 ns. And the engine's address counter logic had followed the address
   nets to the SRAM pins and was spread over the array, with 0.3 pF nets and a
   setup miss of -11.5 ns at ``u_memory_test.bist_address[8]``. The placement
   now ignores SRAM pins when it places a new cell at the mean of its
   neighbours, and the repair stage repairs timing on every path with margins
   under release 1.1's worst slacks (setup 0.1 ns, hold 0.06 ns), so that
   only paths that the router disturbed, or the ECO's own, are changed.

The router moving release 1.1's wires is the open weakness of this ECO. The
known cure is to hold every untouched net's wiring as special wiring while the
changed nets are routed, and to splice the new wiring back, which this flow
does not do yet.

The held wiring was tried in a scratch session on the database of the fourth
try's clock stage. After the incremental global route, every untouched routed
net (48,316 nets, 540,790 wire shapes) had its wire detached and redrawn as
special wiring, which took 4 s, to be attached again after the detailed
route. Two earlier scratch tries, which left out the SRAM diodes and the
repair before routing, stopped in the incremental global route with GRT-0183
(heap underflow in its 3D maze routing, a fault of this OpenROAD), and one
stopped in the detailed router with DRT-0218 until the held nets' guides
were cleared. The fourth scratch try, with the route stage's own diodes and repair before
routing, held 48,316 nets and ran its detailed route on 4 threads for about
an hour: the count fell from 15,630 after the first iteration to 6,479,
2,666 and 2,134, then flattened at about 1,500 (1,501 after the tenth
iteration: 1,114 Metal2 shorts and 374 Metal2 spacing violations), when it was
stopped at the end of the session. Held wiring blocks the Metal2 pin access of
the new pins where release 1.1's cells are dense, so a held design needs the
wiring freed near each new pin, for example within the SRAM pin channels,
while everything else stays held. That is the next step for this ECO.

Fifth route
-----------

The fifth try placed each new cell at the mean of its placed neighbours with
SRAM pins left out, which kept the engine's address counter logic within
about 30 um, near the top of the middle channel, where the fourth try had
spread it over the array. Its first detailed route needed about 20 router
iterations and 1 h 50 min on 8 threads, against 12 iterations and 37 minutes
for the fourth: the count fell from 22,846 after the first iteration to 40
by the thirteenth, stayed there for four iterations, rose to 157 and ended
with one or none. The repair stage, now with clock offsets for the engine's
seven status registers (release 1.1's offset procedures on the new status
groups only, checked on placement parasitics in a scratch session: from
about 1.89 ns to 2.34 to 2.41 ns against a target of 2.377 ns), was chained to
start after it.

It never ran. The ECO's make rules computed each stage's hash without
ordering it after the hash of the stage before, so the chained make read a
hash that the route's own make had left stale, took the scan, clock and route
stages as changed, and started the route again, deleting its database and
its log before it was stopped. The rules are ordered now (commit
``a2f9e03``), and a second make on the same build does nothing.

Fifth route, run again
----------------------

The fifth route ran again from the same clocked database on 8 threads and
repeated the earlier run's counts exactly (22,846 violations after the first
iteration, 40 for four iterations, then 157), ending with
one Metal5 short between a new net and the VSS strap at (610.3, 473.6) um.
The stage took 2 h 20 min, sharing the machine with a second route. Its
database was extracted with the flow's rules and sign-off's corner scaling
and timed in the functional mode before any repair, against release 1.1's
final database measured the same way (which gives release 1.1's sign-off
figures, +0.397 ns of setup and +0.079 ns of fast hold):

=============================================== ================ ================
item                                            release 1.1      fifth route
=============================================== ================ ================
worst setup, slow                               +0.397 ns        -2.430 ns
                                                ``word[5]``      ``s_axis_tready``
``settings[76]`` setup (untouched net           +3.688 ns,       -1.144 ns,
``_01804_``)                                    0.063 pF         0.489 pF
worst hold, fast                                +0.079 ns        -0.155 ns
                                                                 ``entry_select[18]``
g_buffer[1] SRAM clock, slow                    1.684 ns         1.896 ns
g_buffer[1] SRAM lead over its read registers   0.271 ns         0.130 ns
release 1.1 nets with the same pins and other   --               2,309 (436 clock
wiring                                                           nets)
=============================================== ================ ================

The setup miss at ``s_axis_tready`` is the ECO's own cone, 25 gates of the
smallest sizes straight from synthesis, which the repair stage sizes. The
others are release 1.1 paths that the ECO does not change. The net
``_01804_`` kept its pins, but the incremental global route had given it 122
guides round the SRAM row in place of its 14, and the detailed router rerouted
it along them. The incremental global route reroutes not only the nets that
change in its session but every net that crosses an edge it finds overflowed,
and the route stage had taken all Metal5 capacity away over the SRAMs (to
keep new nets off them), so every release 1.1 net crossing an SRAM on Metal5
overflowed. A probe of the global route alone, without that adjustment, still
gave new guides to 897 untouched nets (97 of them clock nets). The SRAM clock
branch of g_buffer[1] moved as in the fourth try, so its lead fell out of
0.3 +- 0.1 ns, a release 1.1 row that no repair of data paths can restore.

A second route on the same database held every untouched clock net's wiring
as special wiring during the detailed route, with the Metal5 adjustment still
in place. It stalled between 154 and 230 violations (Metal2 shorts and
spacing) from its eighth to its twentieth iteration, and was stopped.

Clock tree dummy loads
----------------------

The clock collateral had a second cause in the insert stage. Its sweep of
dead logic removed every cell whose outputs reached no load, and the clock
tree's dummy loads (``clkload0`` and on, inverters and buffers that the tree
builder hangs on a branch to balance it) have no load by design: 407 of the
821 cells listed as gates of replaced cones were dummy loads. Each removal
changed the load of a release 1.1 clock branch and made its net a changed
one, so the route stage rebuilt and rerouted 415 release 1.1 clock nets. In
the fifth route the four SRAM clocks arrived 0.08 to 0.21 ns later than in
release 1.1 at the slow corner. The sweep now takes only cells that lose
their last load to the patch, and keeps the cells that release 1.1 left
without a load.

Routes with release 1.1's wiring kept
-------------------------------------

A probe of the route stage's global route alone, on the earlier insert and
without the Metal5 adjustment, found 897 untouched release 1.1 nets (97 of
them clock nets) with new guides after ``global_route -end_incremental``, and
every one of them had lost its wiring: the incremental global route destroys
the wiring of each net that it reroutes, and the detailed router then routes
it afresh. Restoring the old guides after the global route could not help,
since the wiring was already gone. Detaching the wiring of every net that the
ECO does not change before the global route starts, and attaching it again
with the net's own guides before the detailed route, kept it: the global
route then changed the guides of no untouched net, and all 49,701 untouched
nets entered the detailed route with their release 1.1 wiring.

Three routes ran on the clocked database of the corrected insert stage, on
8 threads each, two at a time, all without the Metal5 adjustment: one with
all untouched wiring kept, one that also held the 1,887 untouched clock nets
as special wiring during the detailed route, and one that kept only the
clock nets' wiring through the global route and left signal nets to it.
Violations after each router iteration:

============================ ==============================================
route                        violations after iterations 0, 1, 2, ...
============================ ==============================================
all wiring kept              23,772, 11,179, 10,622, 3,083, 2,377, 2,234,
                             2,187, stopped in the eighth
all wiring kept, clocks      23,191, 11,373, 10,844, 2,928, 2,488, 2,454,
held                         2,314, 2,278, stopped in the ninth
clock wiring kept            18,797, 7,977, 7,435, stopped in the fourth
fifth route (for reference)  22,846, 7,471, 6,956, 1,191, 734, 675, 345,
                             333, 333, 189, 97, 65, 65, 40 (four times),
                             157, 1, 1, 1
============================ ==============================================

Keeping all of release 1.1's wiring made the detailed router converge
slowly, with the clocks held or not: the count flattened at about 2,200 to
2,300 from the fifth iteration on, where the fifth route had reached 345,
and each iteration took 10 to 20 minutes with few threads busy. Most of the
remaining violations were Metal1 and Metal2 shorts and spacing at the new
cells' pins in the dense rows, where the kept wiring leaves the router little
room. Keeping only the clock nets' wiring through the global route, and
letting it reroute signal nets as before, started like the fifth route
(18,797, 7,977 and 7,435 after the first three iterations, against 22,846,
7,471 and 6,956),
and keeps the clock branches, whose moves no repair of data paths can undo.
The route stage now does that. None of these routes has run to its end, so
their collateral on release 1.1 is not measured yet.

Checks on the ECO's placed database
-----------------------------------

Two checks ran on ``eco_4_clock.odb``, the placed, stitched and clocked ECO
database before routing, first with the earlier insert stage and again with
the corrected one (dummy loads kept), with the same outcome:

* ``signoff run signoff/hoverla_shp_memtest.toml --only equiv`` with the
  results folder pointed at a copy of that database: PASS, 6 of 6 items, the
  netlist equal to the patched synthesized netlist with ``scan_en`` and
  ``test_mode`` at 0 (the scan outputs are not compared).
* scripts/scan_shift.sh from the patched copy: PASS. It traced 8 chains
  holding all 5,517 scan flip-flops (743, 756, 768, 743, 751, 743, 507 and
  506), shifted a pattern through each, and found every word of the four
  SRAMs unchanged with no memory enable at any clock edge.

What was not run
----------------

No ECO database has reached the repair stage with the corrected insert and
route stages, and none has reached the final stage, so none of the following
has run on a routed ECO: ``signoff run
signoff/hoverla_shp_memtest.toml`` beyond its lock, design and bench checks
(which pass, also in CI) and the equivalence above, gate-level simulation of
the ECO netlist, the frozen check, DRC, LVS, the project's own scripts
(insertion delay and balance, clock slew, idle power, current density, gated
flops, four-state reset, views; the scan shift ran only before routing), the
before-and-after table of release 1.1's worst paths (scripts/worst_paths.tcl
has run on release 1.1 only: setup +0.397 ns at
``u_front.u_stream_in.word[5]``), the hand-off views and the clean-checkout
release run.
