Release 1.1: clean checkout of commit e723e71
=============================================

Release 1.1 is commit ``e723e71``, built from a fresh clone of it with an
empty build folder, on 8 threads::

    make signoff FLOW_CORES=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record

and, once that had ended, on the same build::

    signoff run signoff/hoverla_shp.toml --release -j 8 --out build/signoff/release

Both runs ended in SIGNOFF PASS, and ``make signoff`` exited 0 with every own
script passing and every bad input rejected. No file of the clone was edited
during the runs, apart from runs/signoff.csv, which ``--record`` renewed and
which the release run's ``record`` check then compared. That file is
committed from this run. The release 1.1 targets (Hoverla-SHP specification,
section Idle power) are all met.

What changed from the clean run of ``13ba945``
----------------------------------------------

The clean run of ``13ba945`` (record Route 12) failed sign-off's transition
limit on one net and the own insertion delay script on the status
registers' clock. Three commits after it change the flow, all in
flow/route_repair.tcl:

* ``e6765b3``: a slow clock leaf driven by a buffer below ``buf_16`` takes
  the next size instead of a copy of its buffer, and the clock offset cells
  are sized again after it (record Route 13).
* ``3180a30``: the route repair's extraction is written once for each corner
  with the capacitance unit scaled in the SPEF header, 1.12 at slow and 0.88
  at fast, as sign-off scales it. The earlier ``adjust_rc`` had scaled only
  the first repair round's extraction and left the second and third as
  extracted, so the third round read 0.735 ns on ``net12129`` where sign-off
  read 0.817 ns on the same wires (0.207 pF against 0.207 x 1.12 pF). A net
  that ``repair_design`` cannot rebuffer takes a buffer beside its driver from
  0.76 ns rather than from 0.8 ns. Slow clock leaves are mended in the first
  round as well as the third, so that the offset cells are sized behind
  them, and after routing a delay stage may also take ``buf_2`` or ``buf_4``.
* ``e723e71``: the copies of clock leaves are named by their round, so that
  the first and third rounds cannot take one name twice.

In the route repair's log the first round resized twelve leaves
(``buf_4`` to ``buf_8``), the third one more (``buf_8`` to ``buf_16``), and
the rounds rerouted 670, 63 and 110 nets. A trial of the route
stage alone with the route repair of ``e723e71`` on route 12's tree, on 7
threads, ran beside the clean run and wrote the same repair counts; on its
routed database, extracted and scaled as above, the own insertion delay
script read 2.501 ns at slow.

Times
-----

=================================================== ============
step                                                time
=================================================== ============
synthesis to the final database and GDS (flow)      64 min 33 s
hand-off views and ``signoff`` (8 jobs)             32 min 20 s
own scripts and their bad inputs                    26 min 4 s
``make signoff`` in all                             122 min 57 s
``signoff run --release`` (8 jobs, after it)        7 min 27 s
=================================================== ============

Verdicts
--------

``make signoff`` (every check, the kit's extra DRC rules included)::

    PASS  drc          3 of 3 items passed, 1538 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS hoverla_shp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` does not apply to a run that writes the record. ``signoff run --release``::

    PASS  drc          3 of 3 items passed, 441 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hoverla_shp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run checked 590 rules of the kit's deck and ``make signoff``'s
run 862: for a design of over 10,000 cells a release leaves the kit's extra
rules out. Both found no marker. ``record`` compared the figures of
runs/signoff.csv written by the ``make signoff`` run, and all matched.

Own scripts
-----------

On the final database with the parasitics of the ``make signoff`` run, with
the release 1.1 targets (Makefile, ``IDLE_TARGETS`` and ``INSERTION_TARGETS``):

=================== ============================================================
script              result
=================== ============================================================
insertion delay     2.501 ns slow (limit 2.66), 1.052 ns fast; latest at
                    ``u_regfile.status[1]`` (slow) and
                    ``u_front.u_window.entry_select[2]`` (fast)
clock balance       -0.036 ns (pix_clk to cfg_clk) and -0.077 ns (cfg_clk to
                    pix_clk) at slow; 0.026 and -0.004 ns at fast; limit 0.1
SRAM lead           0.294, 0.271, 0.258, 0.283 ns (``g_buffer[0..3]``), slow
clock-path slew     0.185 ns slow, 0.089 ns fast, func and shift (limit 0.8)
idle power          10.47% (4.065 of 38.838 mW, limits 11% and 4.5 mW, full
                    load below 40.80 mW), every pin annotated; the tree above
                    the gates is 51.1% of idle
current density     at most 14.53% of the DC limit (Metal1), vias 4.50%
scan shift          a pattern through all 8 chains, 5,472 flops, 1,263 cycles
gated flops         96.8% (5,299 of 5,476), at most one gate on a path
reset (four-state)  no control output unknown in 64 cycles after reset
floorplan check     pass
loops               class +6.368 ns, smoother +2.687 ns, SRAM read +0.763 ns
views               LEF equal to the GDS and the pin plan; Liberty arcs within
                    2.3 ps (slow) and 2.2 ps (fast) of static timing, largest
                    at ``s_axil_rdata[19]``; SPEF equal to sign-off's
bad inputs          all 24 rejected with their findings
=================== ============================================================

Figures against release 1.0
---------------------------

Both columns are clean-checkout ``make signoff`` runs (records Release 1.0
and this one), with sign-off's parasitics.

=================================== ================= =================
figure                              release 1.0       release 1.1
=================================== ================= =================
idle standard-cell power            5.941 mW          4.065 mW
sustained standard-cell power       40.802 mW         38.838 mW
idle to full load                   14.56%            10.47%
power (sign-off workload)           41.86 mW          39.89 mW
hold buffers, count / sustained     360 / 66.3 uW     313 / 37.3 uW
setup slack, slow                   +0.699 ns         +0.397 ns
hold slack, fast                    +0.076 ns         +0.079 ns
hold slack, slow                    +0.251 ns         +0.268 ns
data transition, worst (slow)       0.773 ns          0.756 ns
clock-pin slew, typical             86.3 ps           105.5 ps
clock-path slew, slow               0.166 ns          0.185 ns
port register skew, pix_clk, slow   0.314 ns          0.153 ns
port register skew, cfg_clk, slow   0.179 ns          0.131 ns
insertion delay, slow               2.657 ns          2.501 ns
insertion delay, fast               1.202 ns          1.052 ns
balance status to cfg_clk, slow     0.000 ns          -0.036 ns
balance settings to pix_clk, slow   0.013 ns          -0.077 ns
balance, fast                       0.008 / -0.000 ns 0.026 / -0.004 ns
SRAM leads, slow                    0.226 to 0.365 ns 0.258 to 0.294 ns
cell area                           837,770 um2       831,218 um2
IR drop VSS / VDD                   0.129% / 0.142%   0.126% / 0.118%
current density, worst              15.73%            14.53%
class loop / smoother loop          +6.358 / +2.680   +6.368 / +2.687 ns
SRAM read path                      +0.704 ns         +0.763 ns
Liberty against static timing       3.2 ps            2.3 ps
strict antenna reading (by hand)    no marker         no marker
=================================== ================= =================

The release 1.0 hold buffer figures come from the idle power script of
release 1.1 run on release 1.0's netlist and activity (record Route 12). The
latest clock pin at slow is ``u_regfile.status[1]``, one of the four status
registers behind their offset cells; at fast it is
``u_front.u_window.entry_select[2]``. The SRAM leads are 0.294, 0.271, 0.258
and 0.283 ns (``g_buffer[0..3]``).

Cut per group
-------------

The idle breakdown of the idle power script on each release's final netlist
(testbench idle window, typical corner, sign-off's typical parasitics, uW):

================================== ============== ============== ==========
group                              release 1.0    release 1.1    change
================================== ============== ============== ==========
``pix_clk`` trunk and taps         210.8 (8)      204.1 (8)      -6.7
``pix_clk`` tree above the gates   3,590.9 (144)  2,077.3 (131)  -1,513.6
``pix_clk`` clock gates            200.4 (105)    200.4 (105)    0
``pix_clk`` ungated registers      891.9 (162)    891.9 (162)    0
``cfg_clk`` tree, gates, branches  976.1 (568)    621.9 (560)    -354.2
``cfg_clk`` registers              30.9 (1,013)   30.9 (1,013)   0
gated branches and registers       7.4            7.4            0
logic, data and hold buffers       32.9           31.4           -1.5
all standard cells                 5,941.4        4,065.2        -1,876.2
================================== ============== ============== ==========

Cell counts are in brackets. The plan (Hoverla-SHP specification, section
Idle power) asked for at least 1.63 mW from the network above the gates; the
two clock groups gave 1.87 mW. The tree above the gates came out 150 uW over
its CTS trial (1,927.8 uW), from the thirteen leaves that the route repair
resized. The gated branches were left as release 1.0 built them, and the
ungated registers and the clock gates need RTL changes, which the freeze
rules out.

By hand
-------

On this run's GDS, the stricter copy of the kit's antenna deck (the rule
that counts a driver joined only by a higher metal taken out, as ``signoff
help closing`` gives it) took 8 min 16 s and found no marker in any of its 31
rules. The kit's density deck took 5 min 22 s and read every layer within
0.2 points of release 1.0 (Activ 33.38%, Metal1 26.80%, Metal5 11.44%), with
no layer and no window over a maximum, the same minima missed, and Metal1's
window minimum missed in two windows against one. Neither deck is part of
``make signoff``.
