Runs
====

Every run used the flow in ``flow/`` on 8 threads. Runs up to ``route_3``
started from the same placed database; ``cts_6`` to ``cts_11`` and
``route_4`` from the placed database of the split window select (record
``route_4``). Timing is the func mode at the slow corner for setup and at both
corners for hold. Placement and clock tree figures rest on placement
parasitics, routed figures on the flow's extraction. The SRAM has slow, typical
and fast views, so no figure here rests on a typical-only model. Area is the
standard-cell area without fill or SRAMs. DRC is the detailed router's count.
The clock column gives the latest pix_clk register clock pin at the slow
corner, against the specification's 2.7 ns.

=========== ========= ======= ======= ========= ========= ======== ===== ======== ======== =====================
run         stage     WNS ns  TNS ns  hold slow hold fast overflow DRC   area um2 clock ns note
=========== ========= ======= ======= ========= ========= ======== ===== ======== ======== =====================
synth_size  synthesis --      --      --        --        --       --    --       --       sets COARSE_ROWS
place       placement 0       0       --        --        0        --    732,066  ideal    trial global route
cts_1       CTS       0       0       repaired  repaired  --       --    866,726  3.157    stock tree
cts_2       CTS       0       0       repaired  repaired  --       --    855,003  2.648    trunk, 2,820 hold
cts_5       CTS       0       0       0.184     0.034     --       --    815,333  2.648    trunk, 108 hold
route_1     route     -0.766  -6.403  0.123     0.029     0        0     819,236  2.280    no post-route repair
route_2     route     0       0       0.140     0.056     0        0     819,349  2.280    best setup
route_3     route     -1.036  -81.120 0.174     0.052     0        0     822,593  2.416    sign-off fixes
cts_11      CTS       0       0       0.068     0.047     --       --    821,286  2.594    clock branches
route_4     route     0       0       0.075     0.004     0        0     825,536  2.426    RTL select split
route_5     route     0       0       0.243     0.071     0        0     826,040  2.424    clean rebuild
route_6     route     0       0       0.243     0.067     0        0     826,071  2.424    slew buffer
route_7     route     0       0       0.257     0.080     0        0     825,806  2.407    clock offsets
route_8     route     0       0       0.188     0.071     0        0     840,976  2.662    transition limit
route_9     route     0       0       0.244     0.080     0        0     837,708  2.564    repair after diodes
route_10    route     0       0       0.244     0.080     0        0     837,770  2.604    leaf clock split
release_1   route     0       0       0.244     0.080     0        0     837,770  2.604    release 1.0
cts_12      CTS       0       0       0.160     -0.014    --       --    825,425  2.558    sized tree, feeds kept
route_11    route     0       0       -0.088    -0.027    0        0     830,514  2.612    trial F routed
route_12    route     0       0       0.005     0.054     0        0     830,861  2.624    1.1 candidate, fails
route_13    route     0       0       0.076     0.018     0        0     830,772  2.385    leaf resize, route only
release_11  route     0       0       0.268     0.079     0        0     831,218  2.501    release 1.1
eco_1       ECO route -9.694  -75.6   --        -0.076    0        0     --       --       4th try, before repair
eco_1       ECO route --      --      --        --        --       0-1   --       --       5th try, database lost
eco_1       ECO route -2.430  --      --        -0.155    --       1     --       2.578    5th try again
eco_1       ECO route --      --      --        --        --       2,187 --       --       wiring kept, stopped
eco_1       ECO route --      --      --        --        --       2,278 --       --       clocks held, stopped
eco_1       ECO route --      --      --        --        --       7,435 --       --       clock wiring kept
rebuild_11  route     0       0       0.268     0.079     0        0     831,218  2.501    1.1 rebuilt, equal
layout_12   route     0       0       0.194     0.050     0        0     847,965  2.455    release 1.2 layout
slew_12     route     0       0       --        --        0        0     848,014  --       patches lost
release_12  route     0       0       0.194     0.050     0        0     848,014  2.455    release 1.2
clean_12    route     0       0       0.194     0.050     0        0     848,014  2.455    both, clean checkout
=========== ========= ======= ======= ========= ========= ======== ===== ======== ======== =====================

``cts_3`` and ``cts_4`` are in the clock trunk record (``cts_2``). The result
of ``route_2`` went on to ``make final`` (GDS, 6_final.odb) and
``make handoff``. ``route_3`` rebuilt from placement with the fixes for the
sign-off findings below (record ``route_3``). It cleared the parasitics,
fanout, capacitance and antenna findings, but its setup is worse, so
``route_2`` stays the best routed result for setup.

The sign-off timing check on the ``route_2`` database (``signoff run --only timing``)
extracts at the slow corner with 12% more capacitance than the flow's
extraction and fails:

============ ==================================================================
check        finding
============ ==================================================================
slack        setup -0.169 ns at slow, 9 of 11,414 endpoints
             (``u_front.u_window.entry_lane[1]`` to ``window[166]``), hold
             +0.050 ns
parasitics   25 nets without full parasitics, the hand-built clock nets
             (``cfg_clk_held_*`` first)
electrical   slew at SRAM inputs up to 1.024 ns at slow (``g_buffer[1]``
             A_WEN, A_DIN[40]), against 0.595. Fanout 32 on 11 root buffers
             of gated trees (``clkbuf_0_u_sharpen.u_classify.square_history_clk``),
             against 8. One pin at 329 fF against 300
clocks       port register skew 0.539 ns on pix_clk and 0.666 ns on cfg_clk,
             against 0.5
============ ==================================================================

The whole sign-off run on ``route_3`` is recorded in ``signoff_1``: 26 checks
pass, among them DRC and LVS, and slack, clocks and electrical fail with the
figures listed in signoff/pending. Its main figures are in runs/signoff.csv.

``route_4`` rebuilt from synthesis with the split window select, the SRAM
input drivers, the scan port buffers and the new clock branches (record
``route_4``). Its sign-off timing run passed the SRAM input slew, the port
buffers and the port register skew, and left one setup miss (-0.106 ns), one
hold miss (-0.008 ns) and one slew miss on one lane multiplexer net.
``route_5`` is ``make signoff`` from a clean checkout (record ``route_5``),
whose route repair works on sign-off's slow extraction. ``route_6`` reran the
route stage with a buffer for the slew violator that ``repair_design``
leaves; synthesis, placement and the tree are those of ``route_5`` by
content (record ``signoff_2``).
``route_7`` reran the tree stage and every later stage with the clock offset
cells for the SRAMs and the status registers (record ``route_7``); two tries
before it stopped with unrouted nets and are described there.
``route_8`` rebuilt from synthesis with the 0.8 ns transition limit in the
SDC and a diode at every input port (record ``route_8``). Sign-off failed on
nine pins that the antenna diodes had loaded after the last repair, and the
own scripts on a trunk stage that had gone astray. ``route_9`` reran the tree
stage and every later stage with both fixed, and was built again as the
release candidate from a clean checkout (record ``route_9``). It failed
sign-off's clock-pin slew on one pin. ``route_10`` reran the route stage with
that leaf clock net split (record ``route_10``).
``release_1`` is release 1.0: ``make signoff`` from a clean checkout of
commit ``fc8648c`` with an empty build folder, and ``signoff run --release``
on the same build (record ``release_1``). Its final netlist and DEF are
those of ``route_10``.
``cts_12`` tried clock trees sized to their loads above the gates on route
10's placement (record ``cts_12``); its row is the tree of release 1.1 with
the SRAM feed nets kept from repair, on the release run's own CTS database.
``route_11`` routed an earlier trial without the global route stage's repair,
which had stopped there on a router fault, and missed hold at an SRAM input
(record ``route_11``). ``route_12`` is the clean-checkout ``make signoff``
of commit ``13ba945``, meant as release 1.1. It met the power targets and
failed sign-off's transition limit on one net and the own insertion delay
script on the status registers' clock (record ``route_12``). Its hold
columns are sign-off's, since the flow's stage report read +0.062 and
+0.026 ns. ``route_13`` reran the route stage alone from ``route_12``'s tree with
the leaf resize of commit ``e6765b3`` (record ``route_13``).
``release_11`` is release 1.1: ``make signoff`` from a clean checkout of
commit ``e723e71`` with an empty build folder, and ``signoff run --release``
on the same build (record ``release_1_1``). Its route repair reads the
extraction scaled for each corner as sign-off's and mends slow clock leaves
in its first round. Its hold and clock columns are sign-off's and the own
insertion delay script's on sign-off's parasitics.

The ``eco_1`` rows are the memory self-test ECO on release 1.1's final
database (record ``eco_1``). The fourth try's figures are the ECO repair's own
reading at the slow corner (setup, on the engine's address counter) and a
sign-off-like extraction of its first routed database at the fast corner
(hold, on an SRAM test input before hold repair); its router count is that of
the first route. The fifth try's first route ended with one violation or
none after about 20 iterations; its database and log were deleted by a fault
of the ECO's make rules before the repair stage ran. It was run again to its
end, and its figures are the flow's extraction of its routed database before
repair, at the slow corner for setup and the fast corner for hold, with the
own insertion delay script's latest clock pin. The three later routes ran on
the corrected insert stage and were stopped before their first detailed
route converged; their router count is the last one reached.

``rebuild_11`` is release 1.1 built again by ``make signoff-1-1`` on a new
machine from this tree, whose release 1.1 flow files are those of
``e723e71``; its sign-off figures equal the release run's (record
``release_1_2_layout``). ``layout_12`` is release 1.2: the patched RTL
through release 1.1's flow and floorplan (flow/memtest.mk), with sign-off's
hold figures and the own insertion delay script's latest clock pin; its
sign-off fails the transition limit on one net (record
``release_1_2_layout``).

``slew_12`` and ``release_12`` are release 1.2 with slew rounds at the end of
its route (flow/route_repair_final.tcl), in the same working tree as
``layout_12``, whose stages before the route they reuse (record
``release_1_2``). ``slew_12`` ended on an extraction that dropped the
router's minimum-area patches, and its sign-off was stopped once the routing
check had failed on them; its hold and clock figures were not kept.
``release_12`` follows every extraction with a detailed route, and its
sign-off passes with ``--record`` and with ``--release``; its hold figures
are sign-off's and its clock figure the own insertion delay script's.
``clean_12`` is both releases built from a clean checkout of ``6f51588``
with an empty build folder by the two halves of ``make signoff``, the flows
side by side, then ``signoff run --release`` for each: SIGNOFF PASS for
both, with final databases byte for byte those of ``release_11`` and
``release_12`` (record ``release_1_2``, section Clean-checkout rebuild). The
row gives release 1.2's figures.
