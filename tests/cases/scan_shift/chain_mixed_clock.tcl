# expect: chain 6 mixes clocks
# clocks the first register of chain 6, a cfg_clk chain, from pix_clk
set block [ord::get_db_block]
set net [[$block findBTerm {scan_in[6]}] getNet]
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
set clock [$first findITerm CLK]
$clock disconnect
$clock connect [[$block findBTerm pix_clk] getNet]
