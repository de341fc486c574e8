# six chains on pix_clk (scan_in[0] to [5]) and two on cfg_clk; no chain mixes clocks, so none needs a lockup latch
namespace eval scan {
  variable chains {pix_clk 6 cfg_clk 2}
  variable band 15.12
}

proc scan::net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc scan::is_scan_flop {master} {
  expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}
}

# buffers, inverters and clock gates pass a clock on
proc scan::pass_on {inst iterm} {
  set master [$inst getMaster]
  set name [[$iterm getMTerm] getName]
  if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
    return [[$inst findITerm [expr {[regexp {^sg13g2_buf} [$master getName]] ? "X" : "Y"}]] getNet]
  }
  if {[regexp {^sg13g2_(s?)lgcp_} [$master getName]] && $name eq "CLK"} {
    return [[$inst findITerm GCLK] getNet]
  }
  return NULL
}

# registers reached from a clock port, through buffers and clock gates
proc scan::reached {port pin} {
  set found {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq $pin && [is_scan_flop [$inst getMaster]]} {
        lappend found $inst
        continue
      }
      lappend nets [pass_on $inst $iterm]
    }
  }
  return $found
}

proc scan::centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the register whose data input is the only functional load of this register's output, if any
proc scan::successor {inst members} {
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL" || [llength [$output getBTerms]]} {
    return ""
  }
  set loads {}
  foreach iterm [net_loads $output] {
    if {[[$iterm getMTerm] getName] ni {SCD}} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
    return ""
  }
  set next [[lindex $loads 0] getInst]
  if {$next eq $inst || ![dict exists $members $next]} {
    return ""
  }
  return $next
}

# a register whose output feeds only the data input of one other register (every synchronizer stage but the last) is
# followed by that register in its chain. Its output then reaches nothing else, and no chain ends on it.
proc scan::units {flops} {
  set members [dict create]
  foreach inst $flops {
    dict set members $inst 1
  }
  set next [dict create]
  set has_previous [dict create]
  foreach inst $flops {
    set following [successor $inst $members]
    if {$following ne ""} {
      dict set next $inst $following
      dict set has_previous $following 1
    }
  }
  set units {}
  set placed [dict create]
  foreach pass {heads rest} {
    foreach inst $flops {
      if {[dict exists $placed $inst] || ($pass eq "heads" && [dict exists $has_previous $inst])} {
        continue
      }
      set unit {}
      set current $inst
      while {$current ne "" && ![dict exists $placed $current]} {
        dict set placed $current 1
        lappend unit $current
        set current [expr {[dict exists $next $current] ? [dict get $next $current] : ""}]
      }
      lappend units [list {*}[centre $inst] $unit]
    }
  }
  return $units
}

# down the west half of a strip and back up the east half, in bands of alternating direction, so that a chain starts
# and ends at the north edge
proc scan::order_strip {units} {
  variable band
  set band_dbu [ord::microns_to_dbu $band]
  set units [lsort -integer -index 0 $units]
  set half [expr {[llength $units] / 2}]
  set ordered {}
  foreach part [list [lrange $units 0 [expr {$half - 1}]] [lrange $units $half end]] direction {down up} {
    set bands [dict create]
    foreach unit $part {
      dict lappend bands [expr {[lindex $unit 1] / $band_dbu}] $unit
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} {
      set keys [lreverse $keys]
    }
    set flip 0
    foreach key $keys {
      set row [lsort -integer -index 0 [dict get $bands $key]]
      if {$flip} {
        set row [lreverse $row]
      }
      lappend ordered {*}$row
      set flip [expr {!$flip}]
    }
  }
  return $ordered
}

proc scan::connect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc scan::output_net {inst} {
  set iterm [$inst findITerm Q]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

# a port buffer of the scan ports, beside the port's pin and inside the core
proc scan::port_buffer {port name} {
  set block [ord::get_db_block]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# an input port's net, past the buffer that the flow puts at every port
# The flow buffers only the ports that drive logic before stitching, so a scan input without a load gets its buffer
# here: sign-off wants a buffer at every port that switches.
proc scan::input_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${port}_port_net]
    $bterm connect $net
  }
  set loads [net_loads $net]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  regsub -all {[][]} $port _ base
  set buffer [port_buffer $port ${base}buffer]
  set buffered [odb::dbNet_create $block ${base}buffer_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  return $buffered
}

# the last register drives the port's buffer, in place of the tie cell that held scan_out low, through an AND with
# scan_en beside the port, because scan_out must stay 0 in functional operation
proc scan::drive_port {port net enable} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set target $bterm
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set location [list [$box xMin] [$box yMin]]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      set target [$inst findITerm A]
      set location [$inst getLocation]
    }
  }

  regsub -all {[][]} $port _ base
  # a port that a tie cell held has no buffer of its own, so it gets one, and the tie cell goes
  if {$target eq $bterm} {
    set port_net [$bterm getNet]
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $block ${base}port_net]
      $bterm connect $port_net
    }
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        if {![regexp {^sg13g2_tie} [[[$iterm getInst] getMaster] getName]]} {
          error "$port is driven by [[$iterm getInst] getName], not by a tie cell"
        }
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    set buffer [port_buffer $port ${base}buffer]
    [$buffer findITerm X] connect $port_net
    set target [$buffer findITerm A]
    set location [$buffer getLocation]
  }
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] ${base}gate]
  set gated [odb::dbNet_create $block ${base}gate_net]
  set core [$block getCoreArea]
  lassign $location x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$gate getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$gate getMaster] getHeight])}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $enable
  [$gate findITerm X] connect $gated

  set old [$target getNet]
  $target disconnect
  $target connect $gated
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [net_loads $old]] == 0} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_tie} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbNet_destroy $old
  }
}

proc scan::stitch {} {
  variable chains
  set block [ord::get_db_block]

  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop [$inst getMaster]]} {
      lappend scan_flops $inst
    }
  }

  set chain 0
  set stitched 0
  set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
  puts $report [format "%-6s %-8s %7s  %-10s %s" chain clock length scan_in "first / last register"]
  set enable [input_net scan_en]
  foreach {clock count} $chains {
    set flops [lsort -unique [reached $clock CLK]]
    set units [lsort -integer -index 0 [units $flops]]
    set total [llength $flops]
    set taken 0
    for {set strip 0} {$strip < $count} {incr strip} {
      set goal [expr {round(double($total) * ($strip + 1) / $count)}]
      set members {}
      while {$taken < $goal && [llength $units]} {
        set units [lassign $units unit]
        lappend members $unit
        incr taken [llength [lindex $unit 2]]
      }
      set ordered {}
      foreach unit [order_strip $members] {
        lappend ordered {*}[lindex $unit 2]
      }

      set previous [input_net "scan_in\[$chain\]"]
      foreach inst $ordered {
        connect [$inst findITerm SCD] $previous
        connect [$inst findITerm SCE] $enable
        set previous [output_net $inst]
      }
      drive_port "scan_out\[$chain\]" $previous $enable
      puts $report [format "%-6d %-8s %7d  %-10s %s / %s" $chain $clock [llength $ordered] "scan_in\[$chain\]" \
        [[lindex $ordered 0] getName] [[lindex $ordered end] getName]]
      incr stitched [llength $ordered]
      incr chain
    }
  }
  close $report

  if {$stitched != [llength $scan_flops]} {
    utl::error FLW 930 "stitched $stitched of [llength $scan_flops] scan flops; the rest are on no known clock"
  }
  utl::info FLW 931 "stitched $stitched scan flops into $chain chains"
}

scan::stitch
