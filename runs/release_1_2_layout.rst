Release 1.2 layout
==================

Release 1.2 carries the memory self-test (Hoverla-SHP specification, section
Memory self-test) and three repairs of the stream input (interface
specification, sections Pixel output, Stream errors and Register map). This
record covers the repairs and their tests, the rebuild of release 1.1 on a new
machine, and release 1.2's first layout by release 1.1's flow. It is not a
release record: release 1.2's sign-off fails one check, and no clean-checkout
run of it has been made.

All runs are in the working tree, on commits ``4b48381`` and after (the flow of
release 1.2 is that of ``392cf66``), on 8 threads, with the build folder empty
at the start of the session (a new machine).

Stream input repairs
--------------------

``shp_stream_in`` in eco/rtl.patch:

* A frame's first line starts at the first edge, from the acceptance of its
  first beat on, after which ``s_axis_tready`` is high. With the earlier count
  from the acceptance, a start of frame that waited for the previous drain
  carried its wait into the line period of a two-line frame, the flush lines
  followed at that period, the next frame waited longer, and the period grew
  for good.
* The discard after a SHORT_FRAME lasts until the next frame starts. The
  drain's end had cleared it, so late beats of the cutting frame set UNFRAMED.
* SHORT_LINE is raised when the TLAST beat is issued, or for TLAST on a
  frame's first beat with the first repeat column. The repeat column waits for
  output credit, so a ``STATUS`` clear between the TLAST beat and that column
  left the bit set afterwards.

Each has a case in eco/tb.patch (verification plan, section Memory self-test
bench), run on the repaired RTL and, for the record, on the patched RTL
before the repairs with the new bench (Verilator, by hand, outside
``signoff``):

=========================== ========================================== =====================
case                        before the repairs                         after
=========================== ========================================== =====================
two-line frames after a     frames 4 to 10 held back for 111, 115,      frame 4 held back 111
204-clock output stall      185, 325, 605, 1,165 and 2,285 clocks       clocks, 5 to 10 none
(run sizes)
late beats of a cutting     ``STATUS`` 0xC                              0x4, every beat taken
frame (run errors)                                                      with the ready high
short line under an output  ``STATUS`` 0x1 300 clocks after the stall   0 in all 33 runs; 11
stall, cleared in the stall (stall 18 clocks before the TLAST beat)     TLAST beats accepted
(run errors)                                                            before the clear
=========================== ========================================== =====================

The periods case of run sizes now expects the flush lines of its two-line
frames at the new line period, so it fails on the RTL before the repairs
(frame 3's first flush row left at edge 12682 where the new definition puts it
at 12647). With the repairs, ``signoff run signoff/hoverla_shp_memtest.toml
--only lock,design,bench,coverage,mutants``: bench 16 of 16, coverage 99.7% of
lines and 98.5% of branches, mutants 28 of 30 and 17 of 20, with the same five
survivors as before (verification plan, section Mutants).

Release 1.1 rebuilt
-------------------

``make signoff-1-1`` built release 1.1 from this tree, whose release 1.1
flow, RTL and testbench are those of ``e723e71``, on a new machine with an
empty build folder. ``signoff`` ended in SIGNOFF PASS (30 passed; record 19 of
19 against runs/signoff.csv), with setup +0.39694 ns, hold +0.078509 ns fast
and +0.267681 ns slow, 39.8907 mW and 38,913 logic cells, the release run's
figures. Every own script passed and every bad input was rejected, the two new
ones included (the crossing skew script, and the floorplan cases on the
placed database).

The crossing skew script (scripts/crossing_skew.tcl, func mode, sign-off's
parasitics) read on this database, for the integration notes (section
Clocks):

======= ====================== ====================== ====================== ======================
corner  setup pix to cfg       hold pix to cfg        setup cfg to pix       hold cfg to pix
======= ====================== ====================== ====================== ======================
slow    +4.287 ns              +1.545 ns              +4.529 ns              +0.463 ns
fast    +6.540 ns              +0.493 ns              +6.488 ns              +0.131 ns
======= ====================== ====================== ====================== ======================

So ``cfg_clk`` may reach its pin 0.131 ns before ``pix_clk`` and 0.493 ns
after it, at fast.

Release 1.2 laid out again
--------------------------

The ECO of record ECO 1 never finished a route that kept release 1.1's
wiring, and the stream repairs widen the change, so release 1.2 is laid out
from the patched RTL by release 1.1's flow and settings on release 1.1's
floorplan (flow/memtest.mk, ``make memtest-final``), beside release 1.1's run.
The ECO's scripts stay in the tree, outside the build.

===================== ============================= =============================
stage                 release 1.1 (rebuilt)         release 1.2
===================== ============================= =============================
synthesis area        1,264,505 um2                 1,273,300 um2
placement             53% utilization               53%
CTS (placement est.)  setup +0.544, hold fast       setup +0.281, hold fast
                      -0.014 ns                     +0.034 ns
global route          0 overflow                    0 overflow
route repair rounds   670, 63, 110 nets rerouted    1,267, 156, 47 nets rerouted
final (flow's RCX)    setup +0.604, hold fast       setup +0.426, hold fast
                      +0.041 ns, 56.4%              +0.074 ns, 57.1%
router violations     0                             0
===================== ============================= =============================

``make signoff-memtest`` then wrote the hand-off views and ran
``signoff run signoff/hoverla_shp_memtest.toml``: SIGNOFF FAIL, 29 passed,
failed electrical and record (not applicable: rebuilt, levels, faults):

======================== ========================== =============================
figure (sign-off)        release 1.1 (rebuilt)      release 1.2
======================== ========================== =============================
setup, slow              +0.397 ns                  +0.155 ns (``settings[920]``
                                                    to ``s_axis_tready``)
hold, fast / slow        +0.079 / +0.268 ns         +0.050 / +0.194 ns (fast:
                                                    ``s_axis_tdata[0]`` to
                                                    ``beat_pixel[0]``)
power (sign-off          39.89 mW                   39.98 mW (goal 41.85)
workload)
logic cells / registers  38,913 / 5,472             39,372 / 5,518
IR drop                  0.126%                     0.184%
clock-pin slew, typical  105.5 ps                   105.6 ps
port register skew       0.153 ns                   0.157 ns
DRC, LVS, antenna        clean                      clean
[frozen] pins, pin       --                         release 1.1's, passed
order, outline
transition, slow         0.756 ns                   1.302 ns on 5 pins of
                                                    net15654 (failed)
record                   19 of 19                   no row for release 1.2
                                                    (failed)
======================== ========================== =============================

The own insertion delay script on release 1.2's database with sign-off's
parasitics: latest clock pin 2.455 ns at slow and 1.041 ns at fast
(``g_buffer[3]`` read registers; target 2.66 ns), balance -0.002 and -0.079 ns
at slow and 0.005 and 0.002 ns at fast (within 0.1 ns), SRAM leads 0.353,
0.297, 0.288 and 0.321 ns (0.3 +- 0.1 ns). The idle power script on the final
netlist with sign-off's typical parasitics: idle 3.871 mW (target 4.5 mW),
10.02% of full load (target 11%), sustained 38.650 mW (target below
40.80 mW); the tree above the ``pix_clk`` gates takes 1.896 mW of it. The
current density script reads at most 19.9% of the limit (Metal1; release 1.1:
14.53%). The other own scripts of ``make signoff-memtest`` pass on release
1.2's database: the scan shift through all 5,518 scan flip-flops in 8 chains
(751, 751, 751, 750, 752, 750, 507, 506), gated flops 96.8% (5,344 of 5,522),
the four-state reset, the floorplan check on release 1.2's own placed
database (utilization 53.5%), clock-path slew at most 0.222 ns (an SRAM's
``A_BIST_CLK``), the views against the design, and the crossing skew script:
``cfg_clk`` may reach its pin 0.124 ns early and 0.555 ns late at fast
(0.451 and 1.575 ns at slow). All 31 bad inputs of the built-design checks
(insertion delay, clock slew, views, idle power, crossing skew, and the
floorplan cases on the placed database) were rejected on release 1.2's
databases. ``make signoff-memtest`` exited 1 on ``signoff``'s two failures
alone.

Transition miss
---------------

net15654 is driven by ``fanout15656``, a ``buf_1`` that ``repair_design`` put
in during the route repair's third round, and runs 240 um to ``fanout15655``
with a scan input and two diodes on the way. The diodes (``ANTENNA_146``,
``ANTENNA_148``) came from the antenna rounds after that round, which found 5
violations on the nets it had rerouted; no repair round follows them. Release
1.1's flow runs in the same order: its third round left one antenna violation,
whose diode broke no limit.

A last fix on the routed database (flow/route_fix.tcl) was tried in a scratch
folder: it found net15654 at 1.30 ns and net13266 at 0.77 ns on sign-off's
extraction, put an ``sg13g2_buf_4`` beside each driver and routed the 25 nets
of the new and moved cells again. The detailed router then stopped on
DRT-1010, a non-orthogonal jog of under a micron that it had left
itself at SRAM driver pins along y = 202.55 um and at two ports on the east
edge, on nets it was not asked to route, once it read that wiring back from
the database. Routing the 34 nets that it named again as well only moved the
stop to other such nets. Routing every net on an SRAM pin or a port again
(1,571 nets) left 169,658 violations at 60% of the first iteration, and the
router then stopped on such a jog on an SRAM clock net. The script is kept
outside the build for the next try; the item stays in the pending list.
Two ways remain open: a repair round after the last antenna rounds inside the
route stage's own session, where the router keeps its own wiring in memory
(for release 1.2's variant only, so that release 1.1's route stays as it
is), or a fix that takes the jogs out of the database before the router
reads it. The first was taken (record Release 1.2).

What was not run
----------------

* No clean-checkout ``make signoff`` and no ``signoff run --release`` of
  release 1.2; release 1.2 is not released.
* ``--record`` was not used, so runs/signoff.csv has no release 1.2 rows.
* The stricter antenna deck and the density deck by hand on release 1.2's
  GDS.
