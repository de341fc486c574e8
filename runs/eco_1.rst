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

The patched bench passes its twelve runs on the patched RTL (34 s of the
bench check, ``FIGURE memtest_cycles 11268``), with coverage and mutants
passing and the engine fully covered, and on the synthesized netlist from
three random starts and from all ones.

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
cells removed                  1,422 (821 gates of replaced cones, 36 buffers and
                               1 diode on dead nets, 564 ties of the test inputs)
nets created                   1,794
nets removed                   1,014
nets touched                   3,281
============================== =======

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

The held wiring was tried once in a scratch session on the database of the
fourth attempt's clock stage: every untouched routed net's wire was detached
and redrawn as special wiring after the incremental global route, to be
attached again after the detailed route. The incremental global route stopped
first with GRT-0183 (heap underflow in its 3D maze routing, the fault of this
OpenROAD that release 1.1's flow already avoids in its own repair), with and
without the Metal5 adjustment over the SRAMs, so the detailed route never ran.

Fifth route
-----------

FIFTH_PLACEHOLDER

What was not run
----------------

No ECO database reached the final stage in this session, so none of the
following has run on the ECO: ``signoff run signoff/hoverla_shp_memtest.toml``
beyond its lock, design and bench checks (which pass, also in CI), gate-level
simulation of the ECO netlist, equivalence, the frozen check, DRC, LVS, the
project's own scripts (insertion delay and balance, clock slew, idle power,
current density, scan shift, gated flops, four-state reset, views), the
before-and-after table of release 1.1's worst paths (scripts/worst_paths.tcl
has run on release 1.1 only: setup +0.397 ns at
``u_front.u_stream_in.word[5]``), the hand-off views and the clean-checkout
release run.
