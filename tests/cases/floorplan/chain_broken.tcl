# expect: chain 3 ends at
# cuts chain 3 after its first register
proc first_register {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return $inst
    }
    if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      return [first_register [[$inst findITerm X] getNet]]
    }
  }
  return ""
}
set first [first_register [[[ord::get_db_block] findBTerm {scan_in[3]}] getNet]]
foreach load [[[$first findITerm Q] getNet] getITerms] {
  if {[[$load getMTerm] getName] eq "SCD"} {
    $load disconnect
  }
}
