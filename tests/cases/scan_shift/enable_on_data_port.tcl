# expect: scan_out\[3\] never shows the pattern
# wires the scan enable of the first register of chain 3 to s_axis_tvalid, which the shift holds low, so that the
# register takes its data input and the chain still traces whole
set block [ord::get_db_block]
set net [[$block findBTerm {scan_in[3]}] getNet]
set first ""
while {$first eq ""} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      set first $inst
    } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm X] getNet]
    }
  }
}
set enable [$first findITerm SCE]
$enable disconnect
$enable connect [[$block findBTerm s_axis_tvalid] getNet]
