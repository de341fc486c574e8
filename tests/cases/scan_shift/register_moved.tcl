# expect: chain 0 has [0-9]* registers on pix_clk in the netlist
# moves the second register of chain 1 to the head of chain 0, so that every chain traces whole but two lengths change
set block [ord::get_db_block]

proc scan_inputs {port count} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set found {}
  while {[llength $found] < $count} {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $iterm
        set net [[$inst findITerm Q] getNet]
        break
      } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm X] getNet]
        break
      }
    }
  }
  return $found
}

lassign [scan_inputs {scan_in[1]} 3] first second third
set head [lindex [scan_inputs {scan_in[0]} 1] 0]
set entry [$head getNet]

$third disconnect
$third connect [[[$first getInst] findITerm Q] getNet]
$second disconnect
$second connect $entry
$head disconnect
$head connect [[[$second getInst] findITerm Q] getNet]
