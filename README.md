# Hoverla-SHP

Hoverla-SHP is the multi-band adaptive luma sharpener of an industrial camera
ISP, hardened as one flat macro (`hoverla_shp`) in IHP SG13G2 at 125 MHz. It
takes one 10-bit pixel per clock on AXI4-Stream, builds a 5 x 7 window from four
single-port 512x64 SRAM line buffers, splits it into fine, mid and coarse bands,
scales each band by a class-dependent gain curve with soft coring and a gain
smoother, and clamps the result to the local 3x3 range. Registers are 32-bit
AXI4-Lite on a divided `cfg_clk`. The block is 1,850 x 1,410 um with about
40,000 logic cells.

![routed layout](runs/routed.png)

**Release 1.0 is commit `fc8648c`.** From a clean checkout of that commit
with an empty build folder, `make signoff` built the design from RTL to GDS
and the hand-off views, ran the whole `signoff` and every own script on them,
and ended with SIGNOFF PASS (30 checks passed, DRC and LVS among them) and
every own script passing; `signoff run --release` on the same build also
ended in SIGNOFF PASS. Nothing is on the pending list. The record is
[Release 1.0](runs/release_1.rst); the picture above is that run's final
layout.

**Release 1.1 is not yet made.** It is to cut the idle power of the clock
network (Hoverla-SHP specification, section Idle power, which derives its
targets: idle at most 11% of full load and 4.5 mW, sustained below 40.80 mW,
insertion delay at most 2.66 ns). Main holds the flow changes since
`fc8648c`: a clock tree sized to its loads above the gates, the SRAM feed
nets kept from the resizer, and a route repair that resizes a slow clock
leaf rather than copying it. The clean run of the candidate commit `13ba945`
met the power targets but failed sign-off on five pins at 0.817 ns of slew
(limit 0.8), and its own insertion delay script on the status registers'
clock (2.731 ns at slow, over both the target and the specification's
2.7 ns). Section Release 1.1 below gives its figures and what is open; the
records are [Route 12](runs/route_12.rst) and [Route 13](runs/route_13.rst).
The figures of the next section are release 1.0's.

## Targets and results

Figures come from the release 1.0 run (`make signoff` on a clean checkout of
commit `fc8648c`, flow on 8 threads): the whole `signoff` run and the
project's own scripts on its final database, unless the row names another
source. Its final netlist and DEF are byte for byte those of route 10.

| target | limit | measured | status |
|---|---|---|---|
| output against the model | bit-exact on every test frame | 12 of 12 runs pass on RTL, on the synthesized and on the final netlist | met |
| throughput | 1 pixel per clock | 1,000,000 pixels per million clocks | met |
| latency | constant, in a register | 22 clocks + 2 lines on every pixel | met |
| outline | at most 2,608,500 um2 | 1,850 x 1,410 um = 2,608,500 um2 | met |
| setup at 125 MHz, slow corner, 5% OCV | WNS >= 0 | +0.699 ns (SRAM read path) | met |
| class-hysteresis loop, slow | closes in one cycle | +6.358 ns slack | met |
| gain-smoother loop, slow | closes in one cycle | +2.680 ns slack | met |
| SRAM read, slow | setup met | +0.704 ns slack | met |
| hold, slow and fast, both modes | >= 0 | +0.076 ns worst (fast), +0.251 ns at slow | met |
| data transition, both modes (plan) | at most 0.8 ns | 0.773 ns worst (slow) | met |
| clock-path transition, both modes, both corners | at most 0.8 ns | 0.166 ns slow, 0.108 ns fast (every tree pin) | met |
| clock-pin slew, typical | at most 150 ps | 86 ps | met |
| port register skew, slow | at most 0.5 ns from the clock's mean | 0.314 ns (pix_clk), 0.179 ns (cfg_clk) | met |
| clock balance at the registers that exchange data (plan) | within 0.1 ns, slow and fast | 0.000 ns (status to cfg_clk), 0.013 ns (settings to pix_clk) at slow; 0.008 and -0.000 ns at fast | met |
| SRAM clock lead over its read registers, slow (plan) | 0.3 ns | 0.226 to 0.365 ns (checked at 0.3 +- 0.1) | met |
| insertion delay, every clock pin | at most 2.7 ns | 2.657 ns slow, 1.202 ns fast | met |
| idle standard-cell power | at most 15% of full load | 14.56% (5.941 of 40.802 mW, final netlist with parasitics) | met |
| gated flops | at least 90% | 96.8% (5,299 of 5,476), at most one gate on a path | met |
| static IR drop | 3% per rail | 0.129% (VSS), 0.142% (VDD) | met |
| grid current density | DC limits | at most 15.73% of the limit (Metal1) | met |
| utilization at placement | 53% | 53.1% | met |
| DRC and LVS | clean, no waiver | DRC clean (862 rules of the kit's deck with its extra rules in `make signoff`'s run, 590 in the release run, which leaves the extra rules out), LVS clean; the SRAM is a black box to both | met |
| input port antennas | protected | a diode at each of the 89 input pins that reach a gate; the stricter copy of the kit's antenna deck, run by hand on the release GDS, finds nothing | met |
| hand-off views | agree with the design | Liberty arcs within 3.2 ps of static timing, LEF equal to GDS and the pin plan, SPEF equal to sign-off's | met |
| coverage | 90% lines and branches | 99.7% and 98.3% | met |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 16 of 20 | met |
| scan | eight chains, shift through all | 8 chains, 5,472 flops, pattern through every chain | met |

## Release 1.1

The clean run of commit `13ba945` (record Route 12) against release 1.0 and
the release 1.1 targets (Hoverla-SHP specification, section Idle power):

| figure | release 1.1 target | release 1.0 | `13ba945` | status |
|---|---|---|---|---|
| idle standard-cell power | at most 4.5 mW | 5.941 mW | 3.981 mW | met |
| idle to full load | at most 11% | 14.56% | 10.27% | met |
| sustained standard-cell power | below 40.80 mW | 40.802 mW | 38.752 mW | met |
| sign-off power (goal) | at most 41.85 mW | 41.86 mW | 39.81 mW | met |
| insertion delay, slow | at most 2.66 ns | 2.657 ns | 2.731 ns (`u_regfile.status[1]`) | missed |
| status registers to `cfg_clk` balance, slow (plan) | within 0.1 ns | 0.000 ns | -0.212 ns | missed |
| SRAM leads, slow (plan) | 0.3 +- 0.1 ns | 0.226 to 0.365 ns | 0.195 to 0.270 ns | missed |
| data transition, slow | at most 0.8 ns | 0.773 ns | 0.817 ns on 5 pins of one net | missed |
| hold, slow / fast | >= 0 | +0.251 / +0.076 ns | +0.005 / +0.054 ns | met |
| setup, slow | >= 0 | +0.699 ns | +0.395 ns | met |
| hold buffers | not grown | 360, 66.3 uW sustained | 314, 38.3 uW | met |

Every other check of `signoff` passed (28 of 29, DRC and LVS among them), and
every other own script passed. The clock tree above the gates takes 1.99 mW
in idle against 3.59 mW, and the `cfg_clk` tree 0.62 mW against 0.98 mW.

The insertion delay, the status balance and the slow hold margin follow
from the route repair's last round (record Route 12), which gave ten slow
leaves of the ungated registers' `buf_4` tree a copy of their buffer after
the clock offsets had last been sized. The slow net (`net12129`) is a
placement buffer's net round an SRAM; release 1.0, whose worst pin read
0.773 ns, still had the repair inside the global route stage, which is now
skipped for a router fault. Commit `e6765b3` resizes a slow leaf's
buffer instead of copying it and sizes the offset cells again after it; on
the route stage alone (record Route 13) that moved the latest clock pin from
2.624 to 2.385 ns and the status balance from -0.147 to +0.089 ns, on the
flow's extraction. Still open before the next clean run: a repair of nets
like `net12129` before detailed routing, and the lead of `g_buffer[2]`,
within 0.005 ns of its lower bound in both runs.

## Status

Closed: specification, reference model, full-size RTL at `COARSE_ROWS` = 5
(chosen from the first synthesis, Hoverla-SHP specification, section Size),
testbench, constraints for both modes with a derived transition limit of
0.8 ns (section Data transition), floorplan, power grid, scan, hand-built
clock trunk with the plan's clock offsets (section Clock tree), routing, GDS,
a diode at every input port that reaches a gate, the hand-off views with
their agreement check, the integration notes, the idle power breakdown
(section Idle power), the whole sign-off run and release 1.0. The RTL is
frozen (section RTL freeze).

Open: release 1.1. Its first clean run (commit `13ba945`) met the power
targets and missed the insertion delay, the status registers' balance, one
SRAM lead and the transition limit on one net (section Release 1.1). Nothing
is on the pending list: release 1.0 fails no check, and the misses of the
`13ba945` run are open work, not waived. runs/signoff.csv holds release
1.0's figures; those of the `13ba945` run were not recorded there.

Not checked, or checked by hand only:

- density: the sign-off configuration leaves `signoff`'s density rules
  out, since the block carries no fill. The
  kit's density deck, run by hand on the release GDS, finds no layer over a
  maximum and Activ, Metal1 to Metal5 and both top metals under their
  minima, which the chip's fill must raise (integration notes, section
  Density and fill);
- the SRAM macros' inside: they are black boxes to DRC and LVS (their pins,
  spacing and shorts to their metal are checked), and the block has no test
  of its own for them (integration notes, section Test);
- the stricter antenna reading runs by hand, not in `make signoff`;
- the SRAMs' power beyond their Liberty model (integration notes, section
  Power and layers).

Weak points, written down here because no bar of `signoff` fails on them:

- the insertion delay is 2.657 ns at slow against 2.7 ns, at the window
  select registers of the lowest line buffer, which the leaf net split made
  0.04 ns later;
- idle power is 14.56% of full load, inside the 15% limit by 0.44
  points; the tree above the gates, all `buf_16`, is 60% of it (main's flow
  takes it to 10.27%, section Release 1.1);
- the clock offsets are set against the flow's extraction, and the SRAM
  leads at sign-off (0.226 to 0.365 ns) use 0.074 ns of the 0.1 ns that the
  insertion delay script allows around 0.3 ns;
- the locked limits give `cells` = 64000, twice the requirements' estimate
  of about 32,000, and a scan-shift load of 10 fF against the plan's 20 fF.
  Neither causes a failure, so no pending row was added.

The runs table and records are in runs/ ([Runs](runs/index.rst)).

## Tools

The sign-off is the `signoff` command of this machine (`signoff help`). It is
required: only its SIGNOFF PASS signs the design off. The build also needs
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, OpenSTA (`sta`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.11, and the IHP
SG13G2 kit in `$PDK_ROOT`.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-test and the case check, the testbench with coverage
and mutants, the flow through placement with its checks, `signoff run --early`
on the placed database, the project's own measurements on the placed design,
and each check against its bad inputs.

`make signoff` builds the routed design and the hand-off views from a clean
checkout, runs the whole `signoff` and every own measurement on them (clock
insertion and balance, clock-path slew, idle power with its breakdown,
current density, scan shift, gated flops, four-state reset, floorplan, loops
and the agreement of the views with the design), and checks each of those
scripts against its bad inputs on the final database. For release 1.0,
from a clean checkout, it took 103 minutes on 8 threads: 57 to the final
database and GDS, and 46 for the hand-off views, sign-off with 8 jobs and
the own scripts. `make signoff SIGNOFF_FLAGS=--record` also renews
runs/signoff.csv, and `make signoff` holds the final design to the release
1.1 targets. `make stage-checks STAGE=4_cts` (or `STAGE=5_1_grt`) runs the
idle power and insertion delay scripts on a stage's netlist and estimated
parasitics, to judge a clock tree before detailed routing. `signoff run signoff/hoverla_shp.toml --release` judges
the same build against the release bars. `make handoff` writes
the views into build/handoff/ (GDS, LEF with antenna figures, Liberty at
slow and fast, netlist, SPEF at slow, fast and typical, SDC of both modes,
the power report and a manifest), and `make views-check` compares them with
the design. Other targets: `make synth`, `floorplan`, `place`, `cts`,
`route`, `final`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the testbench, and the benches of the reset, scan and power scripts |
| model/ | the bit-exact reference model and its self-test |
| tests/ | the case generator, generated cases and bad inputs for the checks |
| constraints/ | SDC by mode |
| flow/ | flow settings and hooks |
| scripts/ | the project's own measurement scripts |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, integration notes, design review, verification plan |
| runs/ | run records and the table of runs |
