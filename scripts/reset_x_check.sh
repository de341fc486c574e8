#!/bin/bash
# four-state reset check of a netlist in Icarus: no control output unknown after reset
set -euo pipefail
netlist=$1
out=${2:-build/reset_x}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

if [ ! -f "$netlist" ]; then
  echo "RESET_X FAIL: netlist $netlist not found"
  exit 1
fi
mkdir -p "$out"

iverilog -g2012 -DFUNCTIONAL -o "$out/sim" -s reset_x_tb \
  tb/reset_x_tb.sv "$netlist" \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; echo "RESET_X FAIL: compile"; exit 1; }

timeout 600 vvp -n "$out/sim" > "$out/sim.log" 2>&1 || true
cat "$out/sim.log" | grep -v "^VCD" | tail -8
grep -q "^RESET_X PASS" "$out/sim.log"
