#!/bin/bash
set -uo pipefail

fail() {
  echo "FAIL idle_power: $*"
  exit 1
}

[ -n "${FLOW_HOME:-}" ] && [ -n "${PDK_ROOT:-}" ] || fail "FLOW_HOME and PDK_ROOT must be set"

netlist=${1:-}
out=${2:-build/checks/idle_power}
limit=${LIMIT_PCT:-15}
# optional bounds in mW on the idle and on the sustained standard-cell power; empty leaves them out
limit_mw=${LIMIT_MW:-}
full_limit_mw=${FULL_LIMIT_MW:-}
sdc=${SDC:-constraints/hoverla_shp_func.sdc}
spef=${SPEF:-}
jobs=${JOBS:-4}
lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
sram_lib=$sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib

for tool in yosys verilator sta python3; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
for file in "$netlist" "$sdc" "$lib" "$sram_lib" tb/hoverla_shp_tb.sv tb/power_dump.sv; do
  [ -n "$file" ] && [ -r "$file" ] || fail "cannot read '$file' (usage: $0 NETLIST [OUT])"
done
if [ -n "$spef" ] && [ ! -r "$spef" ]; then
  fail "cannot read SPEF $spef"
fi
mkdir -p "$out"

# cell models
# The kit's Verilog models drive their flops from the delayed_* nets of $setuphold, which Verilator leaves undriven, so
# the flops never load. The cells are therefore modelled from their Liberty functions, and the clock gate, which Yosys
# cannot read from Liberty, by hand.
cells=$out/cells
mkdir -p "$cells"
yosys -q -p "read_liberty -ignore_miss_func $lib; write_verilog -noattr $cells/cells.v" > "$cells/yosys.log" 2>&1 \
  || fail "yosys could not model the cells, see $cells/yosys.log"
cat > "$cells/sg13g2_slgcp_1.v" << 'EOF'
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
EOF

# gate-level bench
sources=(tb/hoverla_shp_tb.sv tb/power_dump.sv "$netlist" "$cells/cells.v" "$cells/sg13g2_slgcp_1.v"
  "$sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
hash=$(cat "${sources[@]}" | sha256sum | cut -d' ' -f1)
if [ ! -x "$out/obj/bench" ] || [ "$(cat "$out/obj/sources.sha256" 2> /dev/null)" != "$hash" ]; then
  rm -rf "$out/obj"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --trace-saif --trace-underscore -DFUNCTIONAL \
    --top-module hoverla_shp_tb -Mdir "$out/obj" -o bench -j "$jobs" --build-jobs "$jobs" "${sources[@]}" \
    > "$out/build.log" 2>&1 || fail "verilator could not build the bench, see $out/build.log"
  echo "$hash" > "$out/obj/sources.sha256"
fi

figure() {
  sed -n "s/^FIGURE $1 \([0-9]*\)$/\1/p" "$2" | head -n 1
}

# each run once to pass and to find its window, then again to dump the window alone
declare -A start end
for run in idle sensor; do
  log=$out/$run.log
  timeout 1200 "$out/obj/bench" +test=$run +period_ns=8 > "$log" 2>&1
  grep -q "^BENCH PASS" "$log" && ! grep -q "^BENCH FAIL" "$log" || fail "the bench failed run $run on the netlist, see $log"
  name=$([ $run = idle ] && echo idle || echo sustained)
  start[$run]=$(figure ${name}_start_ns "$log")
  end[$run]=$(figure ${name}_end_ns "$log")
  [ -n "${start[$run]}" ] && [ -n "${end[$run]}" ] || fail "run $run printed no ${name}_start_ns and ${name}_end_ns"
  echo "window $name: ${start[$run]} to ${end[$run]} ns"

  saif=$out/$name.saif
  rm -f "$saif"
  timeout 1200 "$out/obj/bench" +test=$run +period_ns=8 +power_dump="$saif" \
    +power_from_ns=${start[$run]} +power_to_ns=${end[$run]} > "$out/$run.dump.log" 2>&1
  [ "$(figure ${name}_start_ns "$out/$run.dump.log")" = "${start[$run]}" ] \
    || fail "run $run did not repeat its window, see $out/$run.dump.log"
  grep -q "^POWER dump to ${end[$run]} ns" "$out/$run.dump.log" && [ -s "$saif" ] \
    || fail "run $run wrote no activity for its window, see $out/$run.dump.log"

  # Verilator counts the time before the dump began as level 0, in DURATION and T0, so that time is taken off again.
  python3 - "$saif" "${start[$run]}" << 'EOF' || fail "cannot read $saif"
import re
import sys

path, start = sys.argv[1], int(sys.argv[2])
text = open(path).read()
scale = {"1ps": 1000, "1ns": 1}[re.search(r"\(TIMESCALE (\S+)\)", text).group(1)]
offset = start * scale
text, count = re.subn(r"\(DURATION (\d+)\)", lambda match: f"(DURATION {int(match.group(1)) - offset})", text, count=1)
if count != 1:
    sys.exit(1)
text = re.sub(r"\(T0 (\d+)\)", lambda match: f"(T0 {max(0, int(match.group(1)) - offset)})", text)
open(path, "w").write(text)
EOF
done

# power at the typical corner, one session a window
for name in idle sustained; do
  SAIF=$out/$name.saif NETLIST=$netlist SDC=$sdc SPEF=$spef LIBERTY="$lib $sram_lib" \
    timeout 1200 sta -no_init -exit scripts/idle_power.tcl > "$out/$name.power.log" 2>&1
  grep -q "^POWER standard_cell_w" "$out/$name.power.log" || fail "no power for the $name window, see $out/$name.power.log"
done
grep -h "^NOTE" "$out/idle.power.log"

python3 - "$out" "$limit" "$netlist" "$limit_mw" "$full_limit_mw" << 'EOF'
import re
import sys

out, limit, netlist = sys.argv[1], float(sys.argv[2]), sys.argv[3]
limit_mw = float(sys.argv[4]) if sys.argv[4] else None
full_limit_mw = float(sys.argv[5]) if sys.argv[5] else None
found = {}
for name in ("idle", "sustained"):
    for key, value in re.findall(r"^POWER (\S+) (\S+)$", open(f"{out}/{name}.power.log").read(), re.M):
        found[name, key] = float(value)

idle = found["idle", "standard_cell_w"] * 1e3
full = found["sustained", "standard_cell_w"] * 1e3
ratio = 100 * idle / full
annotated = min(found[name, "annotated_pct"] for name in ("idle", "sustained"))
print(f"standard cells: idle {idle:.3f} mW, full load {full:.3f} mW; macros aside: "
      f"{found['idle', 'macro_w'] * 1e3:.3f} and {found['sustained', 'macro_w'] * 1e3:.3f} mW")
print(f"annotated pins: idle {found['idle', 'annotated_pct']:.1f}%, full load {found['sustained', 'annotated_pct']:.1f}%")
print(f"FIGURE idle_power_mw {idle:.3f}")
print(f"FIGURE full_power_mw {full:.3f}")
print(f"FIGURE idle_ratio_pct {ratio:.2f}")
print(f"FIGURE power_annotated_pct {annotated:.1f}")

# standard cells by group, in uW
windows = ("idle", "sustained")
groups = {}
labels = {}
for name in windows:
    text = open(f"{out}/{name}.power.log").read()
    for key, cells, dynamic, leakage, label in re.findall(r"^GROUP (\S+) (\d+) (\S+) (\S+) (.+)$", text, re.M):
        groups[name, key] = (int(cells), float(dynamic) * 1e6, float(leakage) * 1e6)
        labels[key] = label

def row(label, cells, idle_power, full_power):
    text = f"{label:34} {cells:>6}"
    for name, (dynamic, leakage) in (("idle", idle_power), ("sustained", full_power)):
        share = 100 * (dynamic + leakage) / (found[name, "standard_cell_w"] * 1e6)
        text += f" {dynamic:9.1f} {leakage:8.2f} {dynamic + leakage:9.1f} {share:6.1f}%"
    idle_total, full_total = sum(idle_power), sum(full_power)
    return text + (f" {100 * idle_total / full_total:8.1f}%" if full_total > 0 else f" {'-':>9}")

rows = [f"Standard-cell power of {netlist} at the typical corner (uW)", "",
        f"{'':41}{'idle':^37}{'sustained':^37}{'idle of':>10}",
        f"{'Group':34} {'Cells':>6}" + f" {'Dynamic':>9} {'Leakage':>8} {'Total':>9} {'Share':>7}" * 2 + " sustained"]
added = {name: [0.0, 0.0] for name in windows}
for key, label in labels.items():
    cells = groups.get(("idle", key), (0,))[0]
    power = {name: groups.get((name, key), (0, 0.0, 0.0))[1:] for name in windows}
    rows.append(row(label, cells, power["idle"], power["sustained"]))
    for name in windows:
        added[name] = [total + part for total, part in zip(added[name], power[name])]
rows.append(row("sum of groups", "", added["idle"], added["sustained"]))
rows.append(row("leakage of all groups", "", (0.0, added["idle"][1]), (0.0, added["sustained"][1])))
rows += ["", f"The groups add up to {sum(added['idle']):.1f} uW idle and {sum(added['sustained']):.1f} uW sustained, "
         f"against standard-cell totals of {idle * 1e3:.1f} and {full * 1e3:.1f} uW."]
report = "\n".join(rows) + "\n"
open(f"{out}/breakdown.txt", "w").write(report)
print(report, end="")

idle_totals = {key: sum(groups.get(("idle", key), (0, 0.0, 0.0))[1:]) for key in labels}
for key in sorted(idle_totals, key=idle_totals.get, reverse=True)[:2]:
    print(f"FIGURE idle_{key}_mw {idle_totals[key] / 1e3:.3f}")

# The groups must add up to the standard-cell total, or a cell has been missed or counted twice.
for name in windows:
    standard = found[name, "standard_cell_w"] * 1e6
    if not any(window == name for window, _ in groups):
        print(f"FAIL idle_power: no breakdown for the {name} window, see {out}/{name}.power.log")
        sys.exit(1)
    if abs(sum(added[name]) - standard) > 1e-3 * standard:
        print(f"FAIL idle_power: the groups of the {name} window add up to {sum(added[name]):.1f} uW, "
              f"not the standard-cell total of {standard:.1f} uW")
        sys.exit(1)
if annotated < 95:
    print(f"FAIL idle_power: only {annotated:.1f}% of pins have activity from the bench")
    sys.exit(1)
failed = False
if ratio > limit:
    print(f"FAIL idle_power: idle is {ratio:.2f}% of full load, over {limit:g}%")
    failed = True
if limit_mw is not None and idle > limit_mw:
    print(f"FAIL idle_power: idle is {idle:.3f} mW, over {limit_mw:g} mW")
    failed = True
if full_limit_mw is not None and full >= full_limit_mw:
    print(f"FAIL idle_power: full load is {full:.3f} mW, not below {full_limit_mw:g} mW")
    failed = True
if failed:
    sys.exit(1)
print("PASS idle_power")
EOF
