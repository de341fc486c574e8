read_db $::env(ECO_SCAN_INPUT)
set block [ord::get_db_block]

proc ::eco_is_scan_flop {master} {
  expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}
}

proc ::eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the scan flop whose scan input a net reaches, through buffers and delay cells
proc ::eco_next_flop {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
        set output [$inst findITerm X]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {[eco_is_scan_flop $master] && [[$iterm getMTerm] getName] eq "SCD"} {
        return $inst
      }
    }
  }
  return ""
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc ::eco_clock_port {iterm} {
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
    set driver [eco_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $name]} {
      set iterm [$inst findITerm A]
    } elseif {[regexp {^sg13g2_s?lgcp_} $name]} {
      set iterm [$inst findITerm CLK]
    } else {
      return ""
    }
  }
  return ""
}

# the register whose data input is the only functional load of this one's output (a synchronizer stage)
proc ::eco_successor {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return ""
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"
        && ![regexp {^sg13g2_antenna} [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
    return ""
  }
  return [[lindex $loads 0] getInst]
}

proc ::eco_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc ::eco_distance {first second} {
  lassign [eco_centre $first] x1 y1
  lassign [eco_centre $second] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# chains of release 1.1, from each scan input
proc ::eco_trace_chains {block} {
  set chains {}
  for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set members {}
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flop [eco_next_flop $net]
    while {$flop ne "" && [llength $members] < 100000} {
      lappend members $flop
      set flop [eco_next_flop [[$flop findITerm Q] getNet]]
    }
    if {![llength $members]} {
      utl::error FLW 1015 "scan_in\[$index\] reaches no scan flop"
    }
    lappend chains [list $index [eco_clock_port [[lindex $members 0] findITerm CLK]] $members]
  }
  return $chains
}
set chains [eco_trace_chains $block]

# new flops, still tied at their scan input
set waiting {}
foreach inst [$block getInsts] {
  if {![eco_is_scan_flop [$inst getMaster]]} {
    continue
  }
  set net [[$inst findITerm SCD] getNet]
  set driver [expr {$net eq "NULL" ? "" : [eco_driver $net]}]
  if {$net eq "NULL" || ($driver ne "" && [regexp {^sg13g2_tie} [[[$driver getInst] getMaster] getName]])} {
    lappend waiting $inst
  }
}
utl::info FLW 1010 "[llength $waiting] scan flops to stitch"

# A synchronizer's stages stay together in their order, so that no stage but the last feeds anything other than the
# next stage.
set members [dict create]
foreach inst $waiting {
  dict set members $inst 1
}
set following [dict create]
set has_previous [dict create]
foreach inst $waiting {
  set next [eco_successor $inst]
  if {$next ne "" && [dict exists $members $next]} {
    dict set following $inst $next
    dict set has_previous $next 1
  }
}
set units {}
foreach inst $waiting {
  if {[dict exists $has_previous $inst]} {
    continue
  }
  set unit [list $inst]
  while {[dict exists $following [lindex $unit end]]} {
    lappend unit [dict get $following [lindex $unit end]]
  }
  lappend units $unit
}
set units [lsort -command {apply {{a b} {
  lassign [eco_centre [lindex $a 0]] xa ya
  lassign [eco_centre [lindex $b 0]] xb yb
  expr {$xa == $xb ? $ya - $yb : $xa - $xb}
}}} $units]

# Each unit goes into the gap between two neighbouring flops of a chain on its clock where it adds the least wire.
# A gap behind a synchronizer stage is never taken, and the chain ends stay as they are.
set inserted [dict create]
foreach unit $units {
  set clock [eco_clock_port [[lindex $unit 0] findITerm CLK]]
  set best ""
  foreach chain $chains {
    lassign $chain index chain_clock flops
    if {$chain_clock ne $clock} {
      continue
    }
    for {set position 0} {$position < [llength $flops] - 1} {incr position} {
      set before [lindex $flops $position]
      set after [lindex $flops [expr {$position + 1}]]
      if {[eco_successor $before] ne ""} {
        continue
      }
      set cost [expr {[eco_distance $before [lindex $unit 0]] + [eco_distance [lindex $unit end] $after]
                      - [eco_distance $before $after]}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $index $position]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 1011 "no chain on $clock takes [[lindex $unit 0] getName]"
  }
  lassign $best cost index position
  set chain [lindex $chains $index]
  set flops [lindex $chain 2]
  set after [lindex $flops [expr {$position + 1}]]

  set scan_net [[$after findITerm SCD] getNet]
  foreach inst $unit {
    set iterm [$inst findITerm SCD]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $scan_net
    set scan_net [[$inst findITerm Q] getNet]
    if {$scan_net eq "NULL"} {
      set scan_net [odb::dbNet_create $block "scan_[$inst getName]"]
      [$inst findITerm Q] connect $scan_net
    }
  }
  [$after findITerm SCD] disconnect
  [$after findITerm SCD] connect $scan_net
  lset chains $index 2 [linsert $flops [expr {$position + 1}] {*}$unit]
  dict incr inserted $index [llength $unit]
}

# the scan ties go once nothing holds them
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_tie} [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      break
    }
  }
}

# chains as traced again, in the format of the flow's own chain report
set total 0
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-8s %7s  %-10s %s" chain clock length scan_in "first / last register"]
foreach chain [eco_trace_chains $block] {
  lassign $chain index clock flops
  puts $report [format "%-6d %-8s %7d  %-10s %s / %s" $index $clock [llength $flops] "scan_in\[$index\]" \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  if {[eco_successor [lindex $flops end]] ne ""} {
    utl::error FLW 1012 "chain $index ends on the synchronizer stage [[lindex $flops end] getName]"
  }
  incr total [llength $flops]
}
close $report

set scan_flops 0
foreach inst [$block getInsts] {
  if {[eco_is_scan_flop [$inst getMaster]]} {
    incr scan_flops
  }
}
if {$total != $scan_flops} {
  utl::error FLW 1013 "the chains hold $total of $scan_flops scan flops"
}
dict for {index count} $inserted {
  utl::info FLW 1014 "chain $index: $count scan flops inserted"
}

write_db $::env(ECO_SCAN_OUTPUT)
