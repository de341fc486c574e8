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

The design is **signed off**: the whole `signoff` run on the routed design
of route 7 ends in SIGNOFF PASS, 29 checks passed, DRC and LVS among them,
with nothing on the pending list (runs/signoff_3.rst). The project's own
scripts pass on the same database, and the plan's clock offsets are met.
`make signoff` from a clean checkout of `7a6b215` (the flow of route 7; the
checkout was moved to `73de271`, which changed only own scripts, before those
scripts ran) rebuilt every result in 81 minutes and ended with SIGNOFF PASS,
30 checks including the comparison with runs/signoff.csv, and every own
script passing with the same figures (runs/route_7.rst).

## Targets and results

Figures come from the routed design of commit `7a6b215` (route 7: the tree
stage and every later stage of route 6's build run again with the clock
offset cells): the whole `signoff` run and the project's own scripts on it
(runs/signoff_3.rst; the scan shift and gated flops scripts as fixed in
`73de271`), unless the row names another source.

| target | limit | measured | status |
|---|---|---|---|
| output against the model | bit-exact on every test frame | 12 of 12 runs pass on RTL, on the synthesized and on the final netlist | met |
| throughput | 1 pixel per clock | 1,000,000 pixels per million clocks | met |
| latency | constant, in a register | 22 clocks + 2 lines on every pixel | met |
| setup at 125 MHz, slow corner, 5% OCV | WNS >= 0 | +0.772 ns (route 3: -1.666 ns on 189 endpoints) | met |
| class-hysteresis loop, slow | closes in one cycle | +6.406 ns slack | met |
| gain-smoother loop, slow | closes in one cycle | +2.493 ns slack | met |
| SRAM read, slow | setup met | +0.792 ns slack | met |
| hold, slow and fast, both modes | >= 0 | +0.061 ns worst (fast), +0.268 ns at slow | met |
| port register skew, slow | at most 0.5 ns from the clock's mean | 0.307 ns (pix_clk), 0.172 ns (cfg_clk) | met |
| clock balance at the registers that exchange data (plan) | within 0.1 ns, slow and fast | -0.019 ns (status to cfg_clk), -0.002 ns (settings to pix_clk) at slow; -0.011 and -0.013 ns at fast | met |
| SRAM clock lead over its read registers, slow (plan) | 0.3 ns | 0.264 to 0.373 ns (checked at 0.3 +- 0.1) | met |
| insertion delay, every clock pin | at most 2.7 ns | 2.451 ns slow, 1.102 ns fast | met |
| idle standard-cell power | at most 15% of full load | 14.75% (5.928 of 40.188 mW, final netlist with parasitics) | met |
| gated flops | at least 90% | 96.8% (5,299 of 5,476), at most one gate on a path | met |
| static IR drop | 3% per rail | 0.224% (VSS), 0.112% (VDD) | met |
| grid current density | DC limits | at most 13.89% of the limit (Metal1) | met |
| utilization at placement | 53% | 52.7% | met |
| DRC and LVS | clean, no waiver | DRC clean (862 rules; density not checked), LVS clean | met |
| coverage | 90% lines and branches | 99.7% and 98.3% | met |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 16 of 20 | met |
| scan | eight chains, shift through all | 8 chains, 5,472 flops, pattern through every chain | met |

## Status

Closed: specification, reference model, full-size RTL at `COARSE_ROWS` = 5
(chosen from the first synthesis, doc/plan.rst section Size), testbench,
constraints for both modes, floorplan, power grid, scan, hand-built clock
trunk with balanced branches and the plan's clock offsets (doc/plan.rst
section Clock tree), routing, GDS, hand-off views and the whole sign-off run.
The RTL is frozen (doc/plan.rst section RTL freeze); one change after the
freeze, the split window select, carries its reason there.
`make signoff` was run from a clean checkout of the route 7 flow and gave
the same figures as above (runs/route_7.rst, section Clean rebuild). Commits
after `73de271` change documents and comments only.

Weak points, written down here because no bar of `signoff` fails on them:

- idle power is 14.75% of full load, inside the 15% limit by 0.25 points;
- a stricter copy of the kit's antenna deck, run by hand on route 7's GDS,
  flags one gate pair, the hold delay cell behind `s_axil_rready` (1484.3,
  1395.4 um), at a cumulative ratio of 201.3 against 200, from the port's own
  Metal3 route, as on route 6; input ports get no diode;
- the clock offsets are set against the flow's extraction, and the SRAM
  leads at sign-off (0.264 to 0.373 ns) use 0.07 ns of the 0.1 ns that the
  insertion delay script allows around 0.3 ns;
- density is not checked for the block (the chip's fill is expected to meet
  it), and the SRAM macro is a black box to DRC and LVS.

The runs table and records are in runs/.

## Tools

The sign-off is the `signoff` command of this machine (`signoff help`). It is
required: only its SIGNOFF PASS signs the design off. The build also needs
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, OpenSTA (`sta`), Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and Python 3.11, and the IHP SG13G2 kit in
`$PDK_ROOT`.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-test and the case check, the testbench with coverage
and mutants, the flow through placement with its checks, `signoff run --early`
on the placed database, the project's own measurements on the placed design,
and each check against its bad inputs.

`make signoff` builds the routed design and the hand-off views from a clean
checkout and runs the whole `signoff` and every own measurement on them, and
writes the loop report to build/checks/loops.rpt. From a clean checkout it
took 81 minutes with 8 flow threads and 4 sign-off jobs (runs/route_7.rst); `make signoff
SIGNOFF_FLAGS=--record` also renews runs/signoff.csv. Other targets: `make synth`, `floorplan`,
`place`, `cts`, `route`, `final`, `handoff` (GDS, LEF, Liberty at slow and
fast, netlist, SPEF and SDC in build/handoff/).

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
