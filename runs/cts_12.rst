CTS 12: clock tree trials for release 1.1
=========================================

The trials rebuilt only the clock tree, on route 10's placed database (the
placement of release 1.0), on 4 threads, and were judged with placement
parasitics by ``make stage-checks STAGE=4_cts``: scripts/insertion_delay.tcl
and scripts/idle_power.sh on the stage's netlist and estimated SPEF. Release
1.0's own tree, measured the same way, gives the first row.

Cause
-----

Release 1.0's tree above the gates was all ``sg13g2_buf_16``, the only buffer
that the tree builder chose without a buffer list. The reading of that tree is
in doc/plan.rst, section Idle power. Two trials of one cell for every tree
above the gates showed the cost of smaller cells in delay. ``buf_4`` levels
take about 0.21 ns at slow against 0.13 ns for ``buf_16``, and the five levels
of the tree to the logic gates alone put the gated registers 0.6 ns later.
Each tap net, which drives only the heads of its branches, also carried a
two-level tree of 0.25 ns.

A first attempt gave the tree builder two runs in one session, ``buf_4``
above the gates and ``buf_16`` below them. The second run stopped with
``CTS-0065 Normalized values in the LUT should be in the range [1, 1023]``
whatever its buffer list, so the flow now runs the tree builder once with
``buf_4`` and sets the cells of the gate trees and the gated branches after
it (flow/post_cts.tcl).

Trials
------

Stages are given as gates, active-register gate, ungated registers, SRAMs,
``cfg_clk`` and ungated ``cfg_clk``. The balance is that of the ``cfg_clk``
registers against the active registers that take their data (plan: within
0.1 ns at both corners). Idle power is the testbench's idle window against its
sustained window.

===== ==================== ================= ====== ====== =============== ============== ======
trial tree cells           stages            tap    insert balance slow /  idle mW /      hold
                                             trees  ns     fast ns         share          cells
===== ==================== ================= ====== ====== =============== ============== ======
1.0   ``buf_16``           2 3 3 2 8 4       yes    2.676  +0.088 / +0.070 5.977 / 14.55% 223
A     ``buf_4``            2 3 3 2 8 4       yes    3.366  not judged      not judged     --
B     ``buf_8``            2 3 3 2 8 4       yes    2.898  not judged      not judged     --
C     ``buf_4``, gate      1 3 1 1 5 1       no     2.558  +0.072 / +0.119 3.775 / 9.71%  412
      trees ``buf_8``
D     as C                 1 3 1 1 6 1       no     2.558  -0.060 / +0.063 3.810 / 9.79%  206
E     ``buf_4``            1 2 1 1 5 1       no     2.960  not judged      not judged     --
F     as C, ``cfg_clk``    1 3 1 1 7 1       no     2.558  +0.024 / +0.082 3.882 / 9.96%  228
      gate tree ``buf_8``
G     as F                 1 3 1 1 8 1       no     2.623  -0.109 / +0.025 not judged     193
H     as F, SRAM tree      1 3 1 1 7 1       no     2.558  +0.024 / +0.082 3.932 / 10.07% 225
      ``buf_16``
===== ==================== ================= ====== ====== =============== ============== ======

Trials A, B and E missed the insertion delay target of 2.66 ns and were not
judged further. C failed the balance at fast. In C, D and G the balance moves
0.13 ns at slow for each ``cfg_clk`` stage but only half that at fast, so no
stage count centres it at both corners. F, with ``buf_8`` on the ``cfg_clk``
tree to its gates as on the ``pix_clk`` gate trees, halves the spread between
the corners to 0.058 ns. Route 10 read this balance 0.07 ns lower at both corners
after routing than at CTS, which would put D at about -0.13 ns at slow and F
at about -0.05 and +0.01 ns, so F went on to global route (commit ``f094754``).

The hold repair at CTS inserted 228 buffers in F against 223 in release 1.0's
tree: the hold cells follow the balance at fast, since most of them sit on
the ``cfg_clk`` to active-register crossing.

F's idle breakdown at CTS (uW), against release 1.0's tree under the same
estimate:

=================================== ======== ========
group                               1.0      F
=================================== ======== ========
``pix_clk`` trunk and taps          215.6    210.5
``pix_clk`` tree above the gates    3,660.9  1,927.8
``pix_clk`` ungated registers       891.9    892.0
``cfg_clk`` tree, gates, branches   937.3    581.7
hold buffers (sustained)            36.4     40.4
all standard cells, idle            5,977.6  3,882.5
all standard cells, sustained       41,075.0 38,983.7
=================================== ======== ========

Global route
------------

F went on to routing on 8 threads (commit ``f094754``) and stopped in the
repair that the global route stage runs after routing::

    [ERROR GRT-0183] Net net15266: heap underflow during 3D maze routing.
    Error: global_route.tcl, 121 GRT-0183

The net is a hold buffer's output (``hold15268``) to two SRAM input drivers
130 um apart in the left channel. The same stop came back on a second run, so
it is not a race. It is a fault of this OpenROAD version's incremental router,
so the flow now skips the repair inside the global route stage
(``SKIP_INCREMENTAL_REPAIR``) and leaves slew, capacitance, setup and hold to
the route repair after detailed routing, which works on extracted parasitics.
F then passed global route, with ``make stage-checks STAGE=5_1_grt``:

* insertion delay 2.570 ns at slow, balance -0.039 and +0.015 ns (slow, fast),
  in line with the 0.07 ns drop expected from route 10;
* SRAM leads of 0.127 and 0.134 ns for the first two SRAMs, against
  0.3 +- 0.1 ns. Their clock was 0.09 ns later than at CTS, from the last
  ``buf_4`` of the SRAM tree, whose net grew from 129 fF to 191 fF and its
  delay from 0.293 to 0.401 ns. The offset cells can only add delay, so this
  could not be recovered after routing.

H sets that tree to ``buf_16`` (commit ``0571a2f``). At global route, on 4
threads:

=============================== ========= =========
figure                          CTS       global route
=============================== ========= =========
insertion delay, slow           2.558 ns  2.573 ns
insertion delay, fast           1.239 ns  1.182 ns
balance ``cfg_clk`` to active   +0.024 /  -0.045 /
registers, slow / fast          +0.082 ns +0.012 ns
SRAM leads, slow                0.243 to  0.184 to
                                0.324 ns  0.336 ns
idle power                      3.932 mW  4.022 mW
sustained power                 39.033 mW 39.637 mW
idle share                      10.07%    10.15%
hold buffers                    225       225
=============================== ========= =========

One SRAM lead (0.184 ns) is short of 0.2 ns at global route, before the
route repair sizes the offset cells again on extracted parasitics. H's tree
is that of the clean run of commit ``13ba945`` (record Route 12), whose hold
repair at CTS also leaves the SRAM feed nets alone.

Each trial took about 5 minutes of CTS and 5 minutes of checks.
