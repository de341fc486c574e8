proc fail {reason} {
  puts "FAIL scan_shift: $reason"
  exit 1
}

read_db $::env(DATABASE)
set block [ord::get_db_block]
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
  source $::env(EDIT)
}

# Verilator refuses a net that has the name of an instance, so such nets are renamed in this copy of the netlist.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
if {$renamed} {
  puts "renamed $renamed nets that share the name of an instance"
}
write_verilog $::env(NETLIST)

proc is_scan_flop {master} {
  expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}
}

proc is_buffer {master} {
  regexp {^sg13g2_(buf|clkbuf|dlygate[0-9a-z]*)_} [$master getName]
}

# true if a net is driven from the named input port through buffers
proc driven_from_port {net port} {
  for {set step 0} {$step < 50} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![is_buffer [[$driver getInst] getMaster]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# the output gate that holds scan_out low outside shift passes the chain on
proc is_output_gate {iterm} {
  set inst [$iterm getInst]
  if {![regexp {^sg13g2_and2_} [[$inst getMaster] getName]]} {
    return 0
  }
  set other [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]
  set net [[$inst findITerm $other] getNet]
  expr {$net ne "NULL" && [driven_from_port $net scan_en]}
}

# scan inputs and ports reached from a net, through buffers
proc reached {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_buffer $master] || [is_output_gate $iterm]} {
        set output [$inst findITerm X]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {[is_scan_flop $master] && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      }
    }
  }
  return $found
}

# the clock port behind a pin, through buffers, inverters, delay cells and clock gates
proc clock_port {iterm} {
  for {set step 0} {$step < 64} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|clkbuf|inv|clkinv|dlygate[0-9a-z]*)_} $name]} {
      set iterm [$inst findITerm A]
    } elseif {[string match sg13g2_*lgcp_* $name]} {
      set iterm [$inst findITerm CLK]
    } else {
      return ""
    }
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop [$inst getMaster]]} {
    incr scan_flops
  }
}

set failures {}
set chains [open $::env(CHAINS) w]
set chain 0
set stitched 0
while {1} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  if {$input eq "NULL"} {
    break
  }
  set output_name "scan_out\[$chain\]"
  set length 0
  set clocks {}
  set first ""
  set last ""
  set seen [dict create]
  set net [$input getNet]
  set broken ""
  while {1} {
    if {$net eq "NULL"} {
      set broken "an unconnected net after $length registers"
      break
    }
    set next [reached $net]
    set flops [lsearch -all -inline -index 0 $next flop]
    set ports [lsearch -all -inline -index 0 $next port]
    if {[llength $flops] == 0 && [lsearch -exact -index 1 $ports $output_name] >= 0} {
      break
    }
    if {[llength $flops] != 1} {
      set broken "[llength $flops] scan inputs follow register $length ([expr {$last eq "" ? "scan_in" : $last}])"
      break
    }
    set inst [lindex $flops 0 1]
    if {[dict exists $seen [$inst getName]]} {
      set broken "it loops back to [$inst getName]"
      break
    }
    dict set seen [$inst getName] 1
    incr length
    if {$first eq ""} {
      set first [$inst getName]
    }
    set last [$inst getName]
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock eq ""} {
      set clock unknown
    }
    dict incr clocks $clock
    set net [[$inst findITerm Q] getNet]
  }
  if {$broken ne ""} {
    lappend failures "chain $chain is broken: $broken"
  }
  if {[dict size $clocks] > 1} {
    lappend failures "chain $chain mixes clocks: $clocks"
  }
  set clock [lindex [dict keys $clocks] 0]
  puts [format "chain %d: %d registers on %s, %s to %s" $chain $length $clock $first $last]
  puts $chains [list $chain $clock $length]
  incr stitched $length
  incr chain
}
close $chains

if {$chain == 0} {
  fail "the database has no scan_in ports"
}
if {$stitched != $scan_flops} {
  lappend failures "the chains hold $stitched of the $scan_flops scan flip-flops"
}
if {[llength $failures]} {
  fail [join $failures "; "]
}
puts "traced $chain chains holding all $scan_flops scan flip-flops"
