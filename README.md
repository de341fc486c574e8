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

**Release 1.1 is commit `e723e71`.** From a clean checkout of that commit
with an empty build folder, `make signoff` built the design from RTL to GDS
and the hand-off views, ran the whole `signoff` and every own script on them,
and ended with SIGNOFF PASS (29 checks passed, DRC and LVS among them) and
every own script passing; `signoff run --release` on the same build also
ended in SIGNOFF PASS. Release 1.1 cuts the idle power of the clock network
and meets its targets (Hoverla-SHP specification, section Idle power): idle
10.47% of full load and 4.065 mW, sustained 38.838 mW, insertion delay
2.501 ns at slow. Release 1.1's configuration has nothing pending. The record is
[Release 1.1](runs/release_1_1.rst); the picture above is that run's final
layout, and runs/signoff.csv holds that run's figures. Built again from
this tree on a new machine, it signs off with the same figures (record
Release 1.2 layout, section Release 1.1 rebuilt), and so it did again from a
clean checkout of `6f51588` (record Release 1.2, section Clean-checkout
rebuild: the same final database, `signoff --release` SIGNOFF PASS, record
19 of 19).

**Release 1.0 is commit `fc8648c`** (record [Release 1.0](runs/release_1.rst)),
which stays buildable as it was. Its figures are in the second column of
section Release 1.1 below.

**Release 1.2, a memory self-test of the four line-buffer SRAMs and three
repairs of the stream input, signs off.** The frozen RTL, testbench and flow
stay as they are: eco/rtl.patch and eco/tb.patch are applied to a copy under
build/eco/src, and the patched RTL is laid out again by release 1.1's flow
on release 1.1's floorplan (flow/memtest.mk), with release 1.1's pins, pin
order and outline, so that its abstract takes release 1.1's place in the
chip. The one difference in the flow is a set of slew rounds at the end of
the route (flow/route_repair_final.tcl). Its sign-off configuration is
signoff/hoverla_shp_memtest.toml. On its build in the working tree (route
stage of commit `3fdfabf`), `signoff run --record` and `signoff run
--release` at commit `c410968` both ended in SIGNOFF PASS, and every own
script passed (record [Release 1.2](runs/release_1_2.rst); picture
runs/routed_1_2.png). From a clean checkout of commit `6f51588` with an
empty build folder, the two halves of `make signoff` (`make signoff-1-1`,
then `make signoff-memtest`, the two flows side by side, 8 threads each)
built both releases again with final databases byte for byte those that
signed off, every own script passing, and `signoff run --release` gave
SIGNOFF PASS for each (record Release 1.2, section Clean-checkout rebuild).
The commits after `6f51588` change documents only.
Release 1.1's figures below are unchanged by it: release 1.1's RTL,
testbench and constraints are those of `e723e71`, its flow files differ only
in a comment and in the folder that the hand-off power run starts from, and
built again from this tree it signs off with the release run's figures.

## Targets and results

Figures come from the release 1.1 run (`make signoff` on a clean checkout of
commit `e723e71`, flow on 8 threads): the whole `signoff` run and the
project's own scripts on its final database, unless the row names another
source.

| target | limit | measured | status |
|---|---|---|---|
| output against the model | bit-exact on every test frame | 12 of 12 runs pass on RTL, on the synthesized and on the final netlist | met |
| throughput | 1 pixel per clock | 1,000,000 pixels per million clocks | met |
| latency | constant, in a register | 22 clocks + 2 lines on every pixel | met |
| outline | at most 2,608,500 um2 | 1,850 x 1,410 um = 2,608,500 um2 | met |
| setup at 125 MHz, slow corner, 5% OCV | WNS >= 0 | +0.397 ns (`u_regfile.settings` to `u_front.u_stream_in.word`) | met |
| class-hysteresis loop, slow | closes in one cycle | +6.368 ns slack | met |
| gain-smoother loop, slow | closes in one cycle | +2.687 ns slack | met |
| SRAM read, slow | setup met | +0.763 ns slack | met |
| hold, slow and fast, both modes | >= 0 | +0.079 ns worst (fast), +0.268 ns at slow | met |
| data transition, both modes (plan) | at most 0.8 ns | 0.756 ns worst (slow, an SRAM input driver) | met |
| clock-path transition, both modes, both corners | at most 0.8 ns | 0.185 ns slow, 0.089 ns fast (every tree pin) | met |
| clock-pin slew, typical | at most 150 ps | 106 ps | met |
| port register skew, slow | at most 0.5 ns from the clock's mean | 0.153 ns (pix_clk), 0.131 ns (cfg_clk) | met |
| clock balance at the registers that exchange data (plan) | within 0.1 ns, slow and fast | -0.036 ns (status to cfg_clk), -0.077 ns (settings to pix_clk) at slow; 0.026 and -0.004 ns at fast | met |
| SRAM clock lead over its read registers, slow (plan) | 0.3 ns | 0.258 to 0.294 ns (checked at 0.3 +- 0.1) | met |
| insertion delay, every clock pin | at most 2.7 ns (release 1.1: 2.66 ns) | 2.501 ns slow, 1.052 ns fast | met |
| idle standard-cell power | at most 15% of full load (release 1.1: 11% and 4.5 mW) | 10.47% (4.065 of 38.838 mW, final netlist with parasitics) | met |
| sustained standard-cell power (release 1.1) | below 40.80 mW | 38.838 mW | met |
| sign-off power, goal (release 1.1) | at most 41.85 mW | 39.89 mW | met |
| gated flops | at least 90% | 96.8% (5,299 of 5,476), at most one gate on a path | met |
| static IR drop | 3% per rail | 0.126% (VSS), 0.118% (VDD) | met |
| grid current density | DC limits | at most 14.53% of the limit (Metal1) | met |
| utilization at placement | 53% | 53.1% | met |
| DRC and LVS | clean, no waiver | DRC clean (862 rules of the kit's deck with its extra rules in `make signoff`'s run, 590 in the release run, which leaves the extra rules out), LVS clean; the SRAM is a black box to both | met |
| input port antennas | protected | a diode at each of the 89 input pins that reach a gate; the stricter copy of the kit's antenna deck, run by hand on the release GDS, finds nothing | met |
| hand-off views | agree with the design | Liberty arcs within 2.3 ps of static timing, LEF equal to GDS and the pin plan, SPEF equal to sign-off's | met |
| coverage | 90% lines and branches | 99.7% and 98.3% | met |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 16 of 20 | met |
| scan | eight chains, shift through all | 8 chains, 5,472 flops, pattern through every chain | met |

## Release 1.1

Release 1.1 against release 1.0, both clean-checkout `make signoff` runs with
sign-off's parasitics (records Release 1.0 and Release 1.1):

| figure | release 1.1 target | release 1.0 | release 1.1 | status |
|---|---|---|---|---|
| idle standard-cell power | at most 4.5 mW | 5.941 mW | 4.065 mW | met |
| idle to full load | at most 11% | 14.56% | 10.47% | met |
| sustained standard-cell power | below 40.80 mW | 40.802 mW | 38.838 mW | met |
| sign-off power (goal) | at most 41.85 mW | 41.86 mW | 39.89 mW | met |
| insertion delay, slow | at most 2.66 ns | 2.657 ns | 2.501 ns (`u_regfile.status[1]`) | met |
| insertion delay, fast | reported | 1.202 ns | 1.052 ns | -- |
| hold buffers | not grown | 360, 66.3 uW sustained | 313, 37.3 uW | met |
| setup, slow | >= 0 | +0.699 ns | +0.397 ns | met |
| hold, fast / slow | >= 0 | +0.076 / +0.251 ns | +0.079 / +0.268 ns | met |
| clock-pin slew, typical | at most 150 ps | 86.3 ps | 105.5 ps | met |
| data transition, slow | at most 0.8 ns | 0.773 ns | 0.756 ns | met |

The clock tree above the `pix_clk` gates takes 2.08 mW in idle against
3.59 mW, and the `cfg_clk` tree, gates and branches 0.62 mW against 0.98 mW
(record Release 1.1, section Cut per group). Both releases meet every limit
of the specification in section Targets and results; only release 1.1 meets
the release 1.1 targets. The earlier clean run of commit `13ba945`
(record [Route 12](runs/route_12.rst)) met the power targets and failed on
one net's transition and on the status registers' clock; the three commits
after it, all in the route repair, are described in the release record.

## Release 1.2

Release 1.2 adds a memory self-test of the four line-buffer SRAMs, started
through the register `MEMTEST` (0x060) between frames: March C- with a solid
and a checkerboard background and a pass over the bit mask, 11,268 `pix_clk`
cycles (90.1 us), a FAIL bit per SRAM (Hoverla-SHP interface specification,
section Memory self-test). It also repairs three faults of release 1.1's
stream input (interface specification, section Register map, which lists
them): two-line frames that lost the line rate for good after one output
stall, UNFRAMED set by late beats of a frame that cut the one before, and
SHORT_LINE set again after a `STATUS` clear that followed its TLAST beat.
It is laid out again from the patched RTL by release 1.1's flow on release
1.1's floorplan (record [Release 1.2 layout](runs/release_1_2_layout.rst)),
and its route ends with slew rounds that mended that layout's transition
miss (record [Release 1.2](runs/release_1_2.rst)).
The functional ECO that first carried the self-test (record
[ECO 1](runs/eco_1.rst)) never finished a route that kept release 1.1's
wiring, and is kept outside the build.

Done and run:

- specification, interface and design review rows E1 to E5, and the
  interface specification's stream and register wording;
- eco/rtl.patch (new unit `shp_memory_test`, 29 registers behind one clock
  gate; the three stream repairs in `shp_stream_in`) and eco/tb.patch
  (self-test cases in the twelve runs, a fault model around the kit's
  behavioural SRAM core, the `A_BIST_EN` assertion, and a case for each
  stream repair that fails on the RTL before it);
- the patched bench passes its twelve runs on the patched RTL (and in CI),
  with coverage of 99.7% of lines and 98.5% of branches and mutants 28 of 30
  and 17 of 20 (the five survivors are release 1.1's own, listed with their
  reasons in the verification document);
- release 1.2's layout (`make memtest-final`, working tree, 8 threads; the
  route stage and after at commit `3fdfabf`, the stages before it from the
  same tree's earlier build, whose inputs are unchanged): no global route
  overflow, no router violation; slew rounds gave the two nets over 0.76 ns
  a buffer each, and the next round found none;
- `signoff run signoff/hoverla_shp_memtest.toml --record`: SIGNOFF PASS, 30
  passed, DRC, LVS, routing, antenna, equivalence, gate-level simulation and
  the [frozen] check of release 1.1's pins, pin order and outline among
  them, with setup +0.155 ns, hold +0.050 ns (fast), transition at most
  0.726 ns and 39.98 mW on the sign-off workload (goal 41.85 mW);
  `signoff run signoff/hoverla_shp_memtest.toml --release` at commit
  `c410968`: SIGNOFF PASS, 31 passed, record 20 of 20;
- every own script passes on release 1.2's database (`make checks-memtest`,
  `make built-selftest-memtest`): insertion delay 2.455 ns at slow (target
  2.66 ns), clock balance within 0.079 ns, SRAM leads 0.287 to 0.367 ns,
  idle 3.870 mW and 10.01% of full load (targets 4.5 mW and 11%), sustained
  38.647 mW (below 40.80 mW), scan shift through 5,518 flip-flops, gated
  flops 96.8%, the four-state reset, the floorplan on its own placed
  database, clock-path slew, the views, loops and the crossing skew, and
  every bad input of the built-design checks is rejected;
- by hand on its GDS: the kit's density deck (as release 1.1: no layer over
  a maximum) and the stricter antenna deck, which marks one hold buffer's
  input at a cumulative ratio of 201.8 against 200 (section Status, weak
  points).

Built again from a clean checkout of `6f51588` with an empty build folder:
the same final database (SHA-256 `ff104c5b...`), `signoff` SIGNOFF PASS (31
passed, record 20 of 20, without `--record`), every own script passing and
every bad input rejected, and `signoff run --release` SIGNOFF PASS (31
passed). `make signoff` was not run as one command there: its two halves ran
as separate make commands, release 1.2's flow beside release 1.1's.

## Status

Closed: specification, reference model, full-size RTL at `COARSE_ROWS` = 5
(chosen from the first synthesis, Hoverla-SHP specification, section Size),
testbench, constraints for both modes with a derived transition limit of
0.8 ns (section Data transition), floorplan, power grid, scan, hand-built
clock trunk with the plan's clock offsets (section Clock tree), routing, GDS,
a diode at every input port that reaches a gate, the hand-off views with
their agreement check, the integration notes, the idle power breakdown
(section Idle power), the whole sign-off run, release 1.0 and release 1.1.
The RTL and the testbench are frozen (section RTL freeze); release 1.2's
changes to them are patches in eco/.

Closed for release 1.2: its layout, its sign-off and its rebuild from a
clean checkout (section Release 1.2). signoff/pending is empty: neither
release's configuration has anything pending.

Not checked, or checked by hand only:

- density: the sign-off configuration leaves `signoff`'s density rules
  out, since the block carries no fill. The
  kit's density deck, run by hand on the release 1.1 and release 1.2 GDS,
  finds no layer over a maximum and Activ, Metal1 to Metal5 and both top metals under their
  minima, which the chip's fill must raise (integration notes, section
  Density and fill);
- the SRAM macros' inside: they are black boxes to DRC and LVS (their pins,
  spacing and shorts to their metal are checked), and the block has no test
  of its own for them (integration notes, section Test);
- the stricter antenna reading runs by hand, not in `make signoff`;
- the SRAMs' power beyond their Liberty model (integration notes, section
  Power and layers).

Weak points, written down here because no bar of `signoff` fails on them:

- the latest clock pin is a status register (2.501 ns at slow) behind its
  own offset cells: the route repair can only resize those cells, and the
  slowest of the four status groups ends 0.08 ns after its target in the
  repair's last reading, while the mean balance is -0.036 ns;
- the route repair resized thirteen clock leaves, which put 150 uW back on
  the tree above the gates against its CTS trial;
- hold at the fast corner is +0.079 ns, from `u_pix_reset.clear_stages[1]`
  to `u_regfile.status[1]`;
- release 1.2: the stricter antenna deck marks the input of hold buffer
  `hold15315` (on `g_buffer[0]`'s `write_data[18]`) at a cumulative ratio of
  201.8 against 200, which `signoff help closing` lets stand in that copy of
  the deck up to 220, and `signoff`'s antenna check passes; hold at the fast
  corner is +0.050 ns (`s_axis_tdata[0]` to `beat_pixel[0]`), and setup
  +0.155 ns at slow; the SRAM lead of `g_buffer[0]` is 0.367 ns, inside the
  0.3 +- 0.1 ns that is checked;
- the locked limits give `cells` = 64000, twice the requirements' estimate
  of about 32,000, and a scan-shift load of 10 fF against the plan's 20 fF.
  Neither causes a failure, so no pending row was added.

The runs table and records are in runs/ ([Runs](runs/index.rst)).

## Tools

The sign-off is the `signoff` command of this machine (`signoff help`). It is
required: only its SIGNOFF PASS signs the design off. The build also needs
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, OpenSTA (`sta`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3.11 and `patch`
(which `.ci/run` installs from Debian when it is missing), and the IHP
SG13G2 kit in `$PDK_ROOT`.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-test and the case check, the testbench with coverage
and mutants, the flow through placement with its checks, `signoff run --early`
on the placed database, the project's own measurements on the placed design,
each check against its bad inputs, and the patched testbench of release 1.2 on
the patched RTL (`make memtest-bench`).

`make signoff` signs off release 1.1 and then release 1.2. For each it builds
the routed design and the hand-off views from a clean checkout (for release
1.2, from the patched copy of the sources), runs the whole `signoff`
of its configuration and every own measurement on them (clock
insertion and balance, clock-path slew, idle power with its breakdown,
current density, scan shift, gated flops, four-state reset, floorplan on the
release's own placed database, loops, the skew that the clock crossings
allow between the two clock pins, and the agreement of the views with the
design), and checks each of those scripts against its bad inputs on the
release's final database. These measurements read sign-off's parasitics and
currents, so they start only when the sign-off folder's report was made on
that final database (scripts/signoff_matches.py, with its bad inputs in
`make ci`). For release 1.1,
from a clean checkout, it took 123 minutes on 8 threads: 65 to the final
database and GDS, 32 for the hand-off views and sign-off with 8 jobs, and
26 for the own scripts and their bad inputs. `make signoff SIGNOFF_FLAGS=--record` also renews
runs/signoff.csv, and `make signoff` holds the final design to the release
1.1 targets. `make stage-checks STAGE=4_cts` (or `STAGE=5_1_grt`) runs the
idle power and insertion delay scripts on a stage's netlist and estimated
parasitics, to judge a clock tree before detailed routing. `signoff run signoff/hoverla_shp.toml --release` judges
the same build against the release bars, and `signoff run
signoff/hoverla_shp_memtest.toml --release` release 1.2's; `--record` is
refused beside `--release` and runs on its own. Release 1.2's stages run as
`make memtest-sources`, `memtest-synth`, `memtest-place`, `memtest-cts`,
`memtest-route` and `memtest-final`, on the flow variant memtest.
`make handoff` writes release 1.1's views into build/handoff_1_1/ and
`make memtest-handoff` release 1.2's into build/handoff/ (GDS, LEF with
antenna figures, Liberty at slow and fast, netlist, SPEF at slow, fast and
typical, SDC of both modes, the power report and a manifest), and
`make views-check` compares release 1.1's with the design. Other targets:
`make synth`, `floorplan`, `place`, `cts`, `route`, `final`.

The functional ECO that first carried the self-test (record
[ECO 1](runs/eco_1.rst)) is not part of the build. Its make file
(flow/eco.mk) and scripts (flow/eco_*.tcl, flow/eco_netlist.py,
flow/eco_frozen.py) stay in the tree and ran at commit `fce2cce`; at this
commit they can be included beside the Makefile
(`make -f Makefile -f flow/eco.mk eco-selftest` checks the writer of its
[frozen] table against its bad inputs).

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
