Route 12: clean run of commit 13ba945, the first release 1.1 candidate
======================================================================

Route 12 is the clean-checkout run of commit ``13ba945``, meant as release
1.1: a fresh clone with an empty build folder, on 8 threads::

    make signoff FLOW_CORES=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record

It built the design from RTL to GDS and the hand-off views in 70 minutes (the machine also ran trial routes beside it) and
ran the whole ``signoff`` and every own script on them. It met every power
target of release 1.1 but failed ``signoff`` on slew and the own insertion
delay script on three items, so it is not a release, and
``signoff run --release`` was not run on it. The figures it wrote with
``--record`` were not committed, and runs/signoff.csv keeps release 1.0's.

Earlier attempts
----------------

Three clean runs of earlier commits ended before sign-off. The first two
stopped on faults of the router where an SRAM feed net, one that feeds the SRAM
drivers of both row channels and so runs round an SRAM, was touched:

========= ======= ==================================================================
commit    stopped where and why
========= ======= ==================================================================
0571a2f   33 min  route repair, round 1: ``GRT-0183 Net net15337: heap underflow during
                  3D maze routing``. net15337 ran from a CTS hold buffer (``hold15339``,
                  at y 272 um) to SRAM drivers in both row channels (y 215 and 488 um),
                  round the SRAM between them.
6558558   13 min  global route, antenna repair: ``ODB-0373 Attempt to connect iterm to
                  dont_touch net net13704``. That commit kept the SRAM feed nets
                  dont_touch from CTS on, which also barred the antenna diodes.
89d1428   34 min  stopped in detailed routing together with a trial run of the same
                  commit from route 10's placement, which shared its process group.
                  That trial had shown two SRAM feed nets left with slew violations
                  by the route repair, which ``89d1428`` kept from every repair.
========= ======= ==================================================================

``13ba945`` keeps the 131 SRAM feed nets from ``repair_design`` and
``repair_timing`` only (flow/sram_feeds.tcl). Hold repair then delays those
SRAM inputs behind their drivers, the antenna repair can still add diodes,
and a slew violator among them gets an ``sg13g2_buf_8`` beside its driver.

Verdicts
--------

``signoff`` (every check, the kit's extra DRC rules included, 862 rules)::

    FAIL  electrical   17 of 19 items passed, 98 s
            fail slew/func/slow_1p08V_125C: 5 pins over; worst _74150_/A 0.8167 ns (at most 0.8)
    PASS  drc          3 of 3 items passed, 1696 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL hoverla_shp (not signed off): 28 passed; failed: electrical;
    not applicable: frozen, rebuilt, levels, faults, record

The own insertion delay script (release targets)::

    FAIL insertion_delay: 2 clock pins over 2.66 ns at the slow corner, worst 2.731 ns at
    u_regfile.status[1]$_SDFF_PP0_/CLK; the cfg_clk registers that take data from pix_clk
    clock -0.212 ns from their senders at slow, more than 0.10 ns; SRAM
    u_front.u_linebuf.g_buffer[2].u_sram.u_macro clocks 0.195 ns before its read registers
    at the slow corner, not 0.30 +- 0.10 ns

The other own scripts passed on the same database: idle power 10.27% (3.981
of 38.752 mW, every pin annotated); current density at most 14.53% of the
DC limit (Metal1); scan shift; gated flops; four-state reset; floorplan;
clock-path slew at most 0.479 ns at slow (``clkbuf_slew_9/A``, limit 0.8);
loops +6.369 and +2.687 ns and SRAM read +0.756 ns; the views (Liberty
within 2.3 ps of static timing). Each script that judges the built design
rejected its bad inputs (24, two of them new: an idle bound and a full-load
bound set under the measured figures). ``make signoff`` took 135 minutes and
exited 2.

Causes
------

The five slow pins sit on one net, ``net12129``, which a placement buffer
(``place12131``, ``buf_2``) in the lower row channel drives round an SRAM to
five gates in the upper one. Release 1.0, whose worst pin read 0.773 ns,
still had the repair inside the global route stage, on the router's own
parasitics. With that repair skipped (commit ``0571a2f``), the route repair
did not flag this net on the flow's extraction, and sign-off's extraction
read 0.817 ns.

The insertion delay, the status balance and the hold margin at slow (+0.005
ns, ``u_regfile.settings[854]`` to ``u_regfile.status[0]``) all come from the
four status registers, which the ungated registers' ``buf_4`` tree clocks.
The third route repair round found ten leaf nets of that tree with far pins
over 0.165 ns and gave each a copy of its buffer. The copies hung on the
parent nets, one of which (``clknet_3_5_0_pix_clk_logic_port_0_net``) came
to 259 fF, fanout 9 and 0.45 ns, after the last sizing of the status
registers' offset cells in round 2. ``u_regfile.status[1]`` then clocked at
2.731 ns. The SRAM lead of ``g_buffer[2]`` (0.195 ns) also moved in that
round.

Figures
-------

=================================== ================= =================
figure                              release 1.0       route 12
=================================== ================= =================
idle standard-cell power            5.941 mW          3.981 mW
sustained standard-cell power       40.802 mW         38.752 mW
idle to full load                   14.56%            10.27%
power (sign-off workload)           41.86 mW          39.81 mW
``pix_clk`` tree above the gates    3,590.9 uW        1,994.2 uW
``cfg_clk`` tree, gates, branches   976.1 uW          619.5 uW
hold buffers, count / sustained     360 / 66.3 uW     314 / 38.3 uW
setup slack, slow                   +0.699 ns         +0.395 ns
hold slack, fast                    +0.076 ns         +0.054 ns
hold slack, slow                    +0.251 ns         +0.005 ns
data transition, worst (slow)       0.773 ns          0.817 ns (fail)
clock-pin slew, typical             86.3 ps           121.1 ps
clock-path slew, slow               0.166 ns          0.479 ns
port register skew, pix_clk         0.314 ns          0.335 ns
port register skew, cfg_clk         0.179 ns          0.295 ns
insertion delay, slow               2.657 ns          2.731 ns (fail)
insertion delay, fast               1.202 ns          1.059 ns
balance status to cfg_clk, slow     0.000 ns          -0.212 ns (fail)
balance settings to pix_clk, slow   0.013 ns          -0.073 ns
SRAM leads, slow                    0.226 to 0.365 ns 0.195 to 0.270 ns
cell area                           837,770 um2       830,861 um2
IR drop VSS / VDD                   0.129% / 0.142%   0.126% / 0.118%
strict antenna reading (by hand)    no marker         no marker
=================================== ================= =================

The release 1.0 column is record Release 1.0; its hold buffer figures come
from the idle power script of this commit run on release 1.0's netlist and
activity. Idle power is the testbench's idle window on the final netlist
with sign-off's typical parasitics. By hand on this run's GDS, the stricter
antenna deck took 11 min 7 s and found nothing, and the kit's density deck
(6 min) read every layer within 0.2 points of release 1.0 (Activ 33.37%,
Metal1 26.79%, Metal5 11.48%), with Metal1's window minimum missed in two
windows against one.
