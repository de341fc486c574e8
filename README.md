# Hoverla-SHP

Hoverla-SHP is the multi-band adaptive luma sharpener of an industrial camera
ISP, hardened as one flat macro (`hoverla_shp`) in IHP SG13G2 at 125 MHz. It
takes one 10-bit pixel per clock on AXI4-Stream, builds a 5 x 7 window from four
single-port 512x64 SRAM line buffers, splits it into fine, mid and coarse bands,
scales each band by a class-dependent gain curve with soft coring and a gain
smoother, and clamps the result to the local 3x3 range. Registers are 32-bit
AXI4-Lite on a divided `cfg_clk`.

![placed layout](runs/placed.png)

The design is **not signed off**. The RTL passes its testbench, coverage and
control mutants; the flow runs through placement. Clock trees, routing and the
whole `signoff` run are still open (see Status).

## Targets and results

Figures are from commit `f4ac693` and later, as each row says.

| target | limit | measured | source |
|---|---|---|---|
| throughput | 1 pixel per clock | 1,000,000 pixels per million clocks | `signoff --only bench`, run sensor |
| output against the model | bit-exact | 12 of 12 runs pass, every pixel compared | `signoff --only bench` |
| latency | constant, in a register | 22 clocks + 2 lines, checked on every pixel | run sensor |
| coverage | 90% lines and branches | passes | `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 control | 23 of 30, 16 of 20 control | `signoff --only mutants` |
| setup at 125 MHz, slow corner | WNS >= 0 | 0.00 ns at placement (ideal clocks) | flow, 3_place |
| utilization at placement | 53% | 52.5% | scripts/check_floorplan.tcl |
| gated flops | at least 90% | 96.6% (synthesis estimate) | scripts/gated_flops.tcl |
| insertion delay | at most 2.7 ns | not measured (no clock tree yet) | |
| idle power | at most 15% of full load | not measured | |
| static IR drop | 3% per rail | not measured | |

## Status

Closed: specification, reference model, full-size RTL at `COARSE_ROWS` = 5
(chosen from the first synthesis, doc/plan.rst section Size), testbench,
constraints for both modes, floorplan, power grid, scan insertion and
placement. Open: clock trees, routing, GDS, the full `signoff` run and the
project's own power, insertion-delay, current-density and scan-shift scripts
on the routed design. Open items stand in signoff/pending.

## Tools

The sign-off is the `signoff` command of this machine (`signoff help`). It is
required: only its SIGNOFF PASS signs the design off. The build also needs
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and Python 3.11, and the IHP SG13G2 kit in
`$PDK_ROOT`.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-test and the case check, the testbench with
coverage and mutants, the flow through placement with its checks and their
self-tests, `signoff run --early` on the placed database, the gated-flop share
and the four-state reset check.

Other targets: `make synth`, `make floorplan`, `make place`, `make bench`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the testbench and the four-state reset bench |
| model/ | the bit-exact reference model and its self-test |
| tests/ | the case generator, generated cases and bad inputs for the checks |
| constraints/ | SDC by mode |
| flow/ | flow settings and hooks |
| scripts/ | the project's own measurement scripts |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, design review, verification plan |
| runs/ | run records and the table of runs |
