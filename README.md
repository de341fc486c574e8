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

The design is **not signed off**. In the whole `signoff` run on the routed
design (route 3, runs/signoff_1.rst) 26 checks pass, DRC and LVS among them.
Setup on the window select nets, SRAM input slew, port buffers on ten scan
ports and port-register skew fail, and stand in signoff/pending with their
figures, so the run with that list in place is open, not passed.

## Targets and results

Figures come from the routed design of commit `d525f6f` (route 3, flow as
committed there): the whole `signoff` run and the project's own scripts on it,
unless the row names another source.

| target | limit | measured | status |
|---|---|---|---|
| output against the model | bit-exact on every test frame | 12 of 12 runs pass on RTL, on the synthesized and on the final netlist | met |
| throughput | 1 pixel per clock | 1,000,000 pixels per million clocks | met |
| latency | constant, in a register | 22 clocks + 2 lines on every pixel | met |
| setup at 125 MHz, slow corner, 5% OCV | WNS >= 0 | -1.666 ns on 189 endpoints (route 2: -0.169 ns on 9) | open |
| class-hysteresis loop, slow | closes in one cycle | +6.272 ns slack (runs/loops.rst) | met |
| gain-smoother loop, slow | closes in one cycle | +2.443 ns slack (runs/loops.rst) | met |
| SRAM read, slow | setup met | +0.606 ns slack (runs/loops.rst) | met |
| hold, slow and fast, both modes | >= 0 | +0.055 ns worst | met |
| insertion delay, every clock pin | at most 2.7 ns | 2.466 ns slow, 1.090 ns fast | met |
| idle standard-cell power | at most 15% of full load | 13.8% (5.48 of 39.7 mW, final netlist with parasitics) | met |
| gated flops | at least 90% | 96.8% (5,278 of 5,455), at most one gate on a path | met |
| static IR drop | 3% per rail | passes `signoff` ir | met |
| grid current density | DC limits | at most 15.8% of the limit (Metal1) | met |
| utilization at placement | 53% | 52.5% | met |
| DRC and LVS | clean, no waiver | DRC clean (main rules; density not checked), LVS clean | met |
| coverage | 90% lines and branches | 99.7% and 98.4% | met |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 16 of 20 | met |
| scan | eight chains, shift through all | 8 chains, 5,451 flops, pattern through every chain | met |

## Status

Closed: specification, reference model, full-size RTL at `COARSE_ROWS` = 5
(chosen from the first synthesis, doc/plan.rst section Size), testbench,
constraints for both modes, floorplan, power grid, scan, hand-built clock
trunk, routing, GDS and the whole sign-off run. The RTL is frozen (doc/plan.rst
section RTL freeze).

Open, in signoff/pending:

- setup at the slow corner on `u_front.u_window.entry_lane` to `window` (the
  post-route repair margins of route 3 made it worse than route 2, see
  runs/route_3.rst);
- SRAM write-bus slew, 1.353 ns against the macro's 0.595 ns;
- ten scan ports without a port buffer;
- port-register skew of 0.569 ns (pix_clk) and 0.661 ns (cfg_clk) against
  0.5 ns.

Not met from the plan, and not a sign-off bar: the SRAM clocks are 0.13 ns
early at slow instead of 0.3 ns, and the mean clock arrivals of the two
domains differ by up to 1.2 ns, against the plan's 0.1 ns. The runs table and
records are in runs/.

## Tools

The sign-off is the `signoff` command of this machine (`signoff help`). It is
required: only its SIGNOFF PASS signs the design off. The build also needs
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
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
checkout and runs the whole `signoff` and every own measurement on them. It
takes about 90 minutes on 8 cores. Other targets: `make synth`, `floorplan`,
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
