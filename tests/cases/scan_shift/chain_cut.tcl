# expect: chain 5 is broken
# leaves the scan input of the second register of chain 5 unconnected
set block [ord::get_db_block]
set net [[$block findBTerm {scan_in[5]}] getNet]
set found 0
while {$found < 2} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      incr found
      set net [[$inst findITerm Q] getNet]
      if {$found == 2} {
        $iterm disconnect
      }
      break
    } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm X] getNet]
      break
    }
  }
}
