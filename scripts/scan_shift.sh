#!/bin/bash
set -uo pipefail

fail() {
  echo "FAIL scan_shift: $*"
  exit 1
}

[ -n "${FLOW_HOME:-}" ] && [ -n "${PDK_ROOT:-}" ] || fail "FLOW_HOME and PDK_ROOT must be set"

database=${1:-}
report=${2:-}
out=${3:-build/checks/scan_shift}
jobs=${JOBS:-4}
lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

for tool in openroad yosys verilator; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
for file in "$database" "$report" "$lib" tb/scan_shift_tb.sv; do
  [ -n "$file" ] && [ -r "$file" ] || fail "cannot read '$file' (usage: $0 DATABASE CHAIN_REPORT [OUT])"
done
mkdir -p "$out"

# netlist with the chains, and the chains traced in it
rm -f "$out/netlist.v" "$out/chains.txt"
DATABASE=$database NETLIST=$out/netlist.v CHAINS=$out/chains.txt EDIT=${EDIT:-} \
  openroad -exit -no_init -no_splash -threads 1 scripts/scan_shift.tcl > "$out/trace.log" 2>&1
grep "^chain\|^traced\|^renamed\|^FAIL" "$out/trace.log"
grep -q "^FAIL" "$out/trace.log" && exit 1
[ -s "$out/netlist.v" ] && grep -q "^traced" "$out/trace.log" || fail "openroad did not trace the chains, see $out/trace.log"

# the flow's report must list the same chains, clocks and lengths
plusargs=()
count=0
while read -r chain clock length; do
  listed=$(awk -v chain="$chain" '$1 == chain {print $2, $3}' "$report")
  [ -n "$listed" ] || fail "chain $chain is not in $report"
  [ "$listed" = "$clock $length" ] || fail "chain $chain has $length registers on $clock in the netlist, $report lists $listed"
  plusargs+=(+length$chain=$length)
  count=$((count + 1))
done < "$out/chains.txt"
[ "$count" = "$(awk '$1 ~ /^[0-9]+$/' "$report" | wc -l)" ] || fail "$report lists other chains than the netlist has"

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

# shift through every chain
sources=(tb/scan_shift_tb.sv "$out/netlist.v" "$cells/cells.v" "$cells/sg13g2_slgcp_1.v"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
hash=$(cat "${sources[@]}" | sha256sum | cut -d' ' -f1)
if [ ! -x "$out/obj/bench" ] || [ "$(cat "$out/obj/sources.sha256" 2> /dev/null)" != "$hash" ]; then
  rm -rf "$out/obj"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module scan_shift_tb \
    -Mdir "$out/obj" -o bench -j "$jobs" --build-jobs "$jobs" "${sources[@]}" > "$out/build.log" 2>&1 \
    || fail "verilator could not build the scan bench, see $out/build.log"
  echo "$hash" > "$out/obj/sources.sha256"
fi
timeout 1200 "$out/obj/bench" "${plusargs[@]}" > "$out/shift.log" 2>&1
grep "^chain\|^FIGURE\|^FAIL\|^PASS" "$out/shift.log"
grep -q "^PASS scan_shift" "$out/shift.log" && ! grep -q "^FAIL" "$out/shift.log" \
  || { grep -q "^FAIL" "$out/shift.log" || echo "FAIL scan_shift: the shift simulation ended early, see $out/shift.log"; exit 1; }
