if {[info commands ord::get_db] eq ""} {
  if {[llength $argv] < 2 || [llength $argv] > 3} {
    puts stderr "usage: tclsh [info script] PLACED.odb CONFIG.mk \[EDIT.tcl\]"
    exit 2
  }
  lassign $argv ::env(CHECK_ODB) ::env(CHECK_CONFIG) ::env(CHECK_EDIT)
  set status [catch {exec openroad -exit -no_init -no_splash [file normalize [info script]] >@ stdout 2>@ stderr}]
  exit $status
}

set target_utilization 53.0
set utilization_tolerance 3.0
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_columns 2
set row_channel 80.0
set column_channel 100.0
set side_channel 60.0
set halo_x 10.0
set halo_y 4.0
set chain_clocks {pix_clk pix_clk pix_clk pix_clk pix_clk pix_clk cfg_clk cfg_clk}
set port_sides {
  s_axis_* west
  m_axis_* east
  s_axil_* north
  pix_clk north
  cfg_clk north
  pix_rst_n north
  cfg_rst_n north
  scan_en north
  test_mode north
  scan_in* north
  scan_out* north
}

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass {message} {
  puts "ok   $message"
}
proc um {value} {
  ord::dbu_to_microns $value
}

read_db $::env(CHECK_ODB)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]

# flow settings
set settings [dict create]
set channel [open $::env(CHECK_CONFIG)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $channel

# routing layers
foreach {name expected} {MIN_ROUTING_LAYER Metal1 MAX_ROUTING_LAYER Metal5} {
  if {![dict exists $settings $name]} {
    fail "$name is not set in the flow configuration"
  } elseif {[dict get $settings $name] ne $expected} {
    fail "$name is [dict get $settings $name], not $expected"
  } else {
    pass "$name $expected"
  }
}
set top_metal2 [$tech findLayer TopMetal2]
set shapes 0
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[$via getTopLayer] eq $top_metal2} {
          incr shapes
        }
      } elseif {[$box getTechLayer] eq $top_metal2} {
        incr shapes
      }
    }
  }
}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $top_metal2} {
        incr shapes
      }
    }
  }
}
if {[$block findTrackGrid $top_metal2] ne "NULL"} {
  fail "TopMetal2 has routing tracks"
}
if {$shapes} {
  fail "$shapes shapes on TopMetal2"
} else {
  pass "nothing on TopMetal2"
}

# pin sides
set width [$die xMax]
set height [$die yMax]
set sides [dict create]
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} {
    set layers {}
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    if {[lsort -unique $layers] ne "TopMetal1"} {
      fail "supply port $name is on [lsort -unique $layers], not TopMetal1"
    }
    continue
  }
  set expected ""
  foreach {pattern side} $port_sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  set box [$port getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set near [ord::microns_to_dbu 1.0]
  if {[$port getFirstPinPlacementStatus] eq "NONE"} {
    set side unplaced
  } elseif {$x <= $near} {
    set side west
  } elseif {$x >= $width - $near} {
    set side east
  } elseif {$y >= $height - $near} {
    set side north
  } elseif {$y <= $near} {
    set side south
  } else {
    set side inside
  }
  if {$side ne $expected} {
    fail "port $name is on the $side side, expected [expr {$expected eq {} ? {no port of that name} : $expected}]"
  }
  dict incr sides $side
}
pass "port sides: $sides"

# SRAMs
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
set sram_rows [expr {[llength $srams] / $sram_columns}]
if {[llength $srams] == 0 || [llength $srams] % $sram_columns} {
  fail "[llength $srams] SRAMs, expected rows of $sram_columns"
}
set bottoms {}
set lefts {}
foreach inst $srams {
  set box [$inst getBBox]
  lappend bottoms [$box yMin]
  lappend lefts [$box xMin]
  if {[$inst getOrient] ne "MX"} {
    fail "SRAM [$inst getName] is [$inst getOrient], not MX"
  }
  set pin_box [[$inst findITerm {A_DOUT[0]}] getBBox]
  if {[$box yMax] - [$pin_box yMax] > [ord::microns_to_dbu 1.0]} {
    fail "SRAM [$inst getName] does not face its pins north"
  }
}
set bottoms [lsort -integer -unique $bottoms]
set lefts [lsort -integer -unique $lefts]
if {[llength $srams] && [llength $bottoms] == $sram_rows && [llength $lefts] == $sram_columns} {
  set sram_width [[[lindex $srams 0] getMaster] getWidth]
  set sram_height [[[lindex $srams 0] getMaster] getHeight]
  if {[lindex $bottoms 0] - [$core yMin] > [ord::microns_to_dbu 4.0]} {
    fail "lowest SRAM row is [format %.1f [um [expr {[lindex $bottoms 0] - [$core yMin]}]]] um above the core edge"
  }
  foreach lower [lrange $bottoms 0 end-1] upper [lrange $bottoms 1 end] {
    set gap [um [expr {$upper - $lower - $sram_height}]]
    if {$gap < $row_channel} {
      fail "row channel of [format %.1f $gap] um, under $row_channel um"
    }
  }
  set gap [um [expr {[lindex $lefts 1] - [lindex $lefts 0] - $sram_width}]]
  if {$gap < $column_channel} {
    fail "column channel of [format %.1f $gap] um, under $column_channel um"
  }
  set west [um [expr {[lindex $lefts 0] - [$core xMin]}]]
  set east [um [expr {[$core xMax] - [lindex $lefts end] - $sram_width}]]
  if {$west < $side_channel || $east < $side_channel} {
    fail "side channels of [format %.1f $west] and [format %.1f $east] um, under $side_channel um"
  }
  pass "SRAMs in $sram_rows rows of $sram_columns at the south, MX, side channels [format %.1f $west] and [format %.1f $east] um"
} else {
  fail "SRAMs stand in [llength $bottoms] rows and [llength $lefts] columns, expected $sram_rows by $sram_columns"
}

# keep-outs: no row within the halo of an SRAM, and the channel blockages in place
set crowded 0
foreach inst $srams {
  set box [$inst getBBox]
  set left [expr {[$box xMin] - [ord::microns_to_dbu $halo_x] + 1}]
  set right [expr {[$box xMax] + [ord::microns_to_dbu $halo_x] - 1}]
  set bottom [expr {[$box yMin] - [ord::microns_to_dbu $halo_y] + 1}]
  set top [expr {[$box yMax] + [ord::microns_to_dbu $halo_y] - 1}]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < $right && [$area xMax] > $left && [$area yMin] < $top && [$area yMax] > $bottom} {
      incr crowded
    }
  }
}
if {$crowded} {
  fail "$crowded rows reach into an SRAM keep-out"
} else {
  pass "SRAM keep-outs of $halo_x um at the sides and $halo_y um at the pin edges"
}
# the partial channel blockages serve global placement alone and are gone by now
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
if {$soft < 3} {
  fail "$soft soft blockages, expected at least 3 over the channel mouths"
} else {
  pass "$soft soft blockages over the channel mouths"
}

# utilization at placement
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set square_mm [expr {pow([$block getDbUnitsPerMicron] * 1000.0, 2)}]
set message [format "utilization %.1f%% (cells %.3f mm2, SRAMs %.3f mm2, core %.3f mm2)" $utilization \
  [expr {$cell_area / $square_mm}] [expr {$macro_area / $square_mm}] [expr {$core_area / $square_mm}]]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
  fail "$message, target $target_utilization% within $utilization_tolerance points"
} else {
  pass $message
}

# scan chains, traced from each scan_in port through SCD and Q to its scan_out port
proc clock_of {inst} {
  if {[$inst findITerm CLK] eq "NULL"} {
    return ""
  }
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    set input ""
    foreach name {A CLK} {
      if {[$master findMTerm $name] ne "NULL"} {
        set input $name
        break
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [[[$driver getInst] findITerm $input] getNet]
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# follows a net through buffers to the scan data pins and output ports that it reaches
# true if a net comes from the named input port through buffers
proc from_port {net port} {
  for {set step 0} {$step < 50 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc scan_successors {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} {
        lappend found [list port [$port getName]]
      }
    }
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]] || [regexp {^sg13g2_dlygate} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[regexp {^sg13g2_and2_} [[$inst getMaster] getName]]} {
        # the output gate that holds scan_out low outside shift
        set other [expr {$pin eq "A" ? "B" : "A"}]
        if {[from_port [[$inst findITerm $other] getNet] scan_en]} {
          lappend nets [[$inst findITerm X] getNet]
        }
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
set chained 0
set table {}
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    fail "no port scan_in\[$chain\]"
    continue
  }
  set net [$port getNet]
  set length 0
  set clocks {}
  set end ""
  set visited [dict create]
  while {$net ne "NULL"} {
    set next [scan_successors $net]
    set flops [lsearch -all -inline -index 0 $next flop]
    set ports [lsearch -all -inline -index 0 $next port]
    if {[llength $flops] > 1} {
      fail "chain $chain forks at net [$net getName]"
      break
    }
    if {[llength $flops] == 0} {
      set end [lsearch -inline -glob [lmap item $ports {lindex $item 1}] scan_out*]
      break
    }
    set inst [lindex $flops 0 1]
    if {[dict exists $visited $inst]} {
      fail "chain $chain loops at [$inst getName]"
      break
    }
    dict set visited $inst 1
    incr length
    lappend clocks [clock_of $inst]
    set net [[$inst findITerm Q] getNet]
  }
  set clocks [lsort -unique $clocks]
  set expected [lindex $chain_clocks $chain]
  if {$end ne "scan_out\[$chain\]"} {
    fail "chain $chain ends at '$end', not scan_out\[$chain\]"
  }
  if {$clocks ne [list $expected]} {
    fail "chain $chain runs on '$clocks', expected $expected only"
  }
  if {$length == 0} {
    fail "chain $chain is empty"
  }
  incr chained $length
  lappend table [format "%5d  %-8s %6d" $chain [join $clocks ,] $length]
}
puts "chain  clock    length"
puts [join $table "\n"]
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops are on a chain"
} else {
  pass "[llength $chain_clocks] chains hold all $scan_flops scan flops"
}

# a register whose output feeds only the data input of one other register has the shape of a synchronizer stage. Its
# chain must go on to that register, so that no chain ends on it and its output reaches nothing else.
proc scan_only {iterm} {
  set inst [$iterm getInst]
  if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[$inst findITerm X] getNet]
  foreach port [$net getBTerms] {
    if {![string match "scan_out*" [$port getName]]} {
      return 0
    }
  }
  foreach load [net_loads $net] {
    if {[[$load getMTerm] getName] ne "SCD" && ![scan_only $load]} {
      return 0
    }
  }
  return 1
}

set stages 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL" || [[$inst findITerm Q] getNet] eq "NULL"} {
    continue
  }
  set output [[$inst findITerm Q] getNet]
  set data {}
  set other 0
  foreach iterm [net_loads $output] {
    set name [[$iterm getMTerm] getName]
    if {$name eq "D"} {
      lappend data [$iterm getInst]
    } elseif {$name ne "SCD" && ![scan_only $iterm]} {
      incr other
    }
  }
  if {[llength $data] != 1 || $other || [lindex $data 0] eq $inst || [[[lindex $data 0] getMaster] findMTerm SCD] eq "NULL"
      || [clock_of [lindex $data 0]] ne [clock_of $inst]} {
    continue
  }
  incr stages
  set next [scan_successors $output]
  if {$next ne [list [list flop [lindex $data 0]]]} {
    fail "[$inst getName] feeds only [[lindex $data 0] getName], but its chain goes on to '[join [lmap x $next {expr {[lindex $x 0] eq "flop" ? [[lindex $x 1] getName] : [lindex $x 1]}}] ", "]'"
  }
}
pass "$stages registers of synchronizer shape are followed by their next stage in their chains"

if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: pass"
