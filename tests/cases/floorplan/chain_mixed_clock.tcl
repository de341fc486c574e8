# expect: chain 6 runs on
# puts the first register of chain 6 on pix_clk, so that the chain mixes clocks
set block [ord::get_db_block]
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
set cfg_register [first_register [[$block findBTerm {scan_in[6]}] getNet]]
set pix_register [first_register [[$block findBTerm {scan_in[0]}] getNet]]
set clock [[$pix_register findITerm CLK] getNet]
[$cfg_register findITerm CLK] disconnect
[$cfg_register findITerm CLK] connect $clock
