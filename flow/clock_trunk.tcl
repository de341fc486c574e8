set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster sg13g2_buf_16]
set buffer_width [ord::dbu_to_microns [$buffer getWidth]]

proc ::port_location {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [$box yMax]]
}

proc ::place_buffer {name x y input output} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [ord::microns_to_dbu [expr {$x - [ord::dbu_to_microns [$master getWidth]] / 2.0}]] \
    [ord::microns_to_dbu [expr {floor($y / 3.78) * 3.78 + [ord::dbu_to_microns [[$block getCoreArea] yMin]]}]]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

# buf_16 stages in series beside a tap, to hold back the loads behind it; returns the last net
proc ::delay_chain {prefix count x y input} {
  set net $input
  for {set stage 0} {$stage < $count} {incr stage} {
    set next [odb::dbNet_create [ord::get_db_block] ${prefix}_${stage}_net]
    $next setSigType CLOCK
    place_buffer ${prefix}_$stage [expr {$x + $stage * 8.0}] [expr {$y - 8.0}] $net $next
    set net $next
  }
  return $net
}

# clock loads of a port net, moved to the net of their tap
proc ::clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc ::iterm_y {iterm} {
  set box [[$iterm getInst] getBBox]
  ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SRAM rows, and the channel above each that holds its read registers
set sram_tops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_tops [ord::dbu_to_microns [[$inst getBBox] yMax]]
  }
}
set sram_tops [lsort -real -decreasing -unique $sram_tops]
set array_top [lindex $sram_tops 0]

# pix_clk trunk
# buf_16 stages run from the pin down the middle SRAM channel, at most 320 um apart, because the estimated clock wire
# (2.5 ohm and 0.145 fF per um) gives a buf_16 stage about 0.12 ns there. One tap serves the logic above the array and
# one tap serves each SRAM row channel, and the tree builder works only below the taps.
lassign [port_location pix_clk] trunk_x pin_y
set port_net [[$block findBTerm pix_clk] getNet]
set logic_loads {}
set row_loads [dict create]
set logic_y 0.0
foreach iterm [clock_loads $port_net] {
  set y [iterm_y $iterm]
  if {$y < $array_top + 30.0} {
    set row 0
    foreach top $sram_tops {
      if {$y >= $top - 30.0} {
        break
      }
      incr row
    }
    dict lappend row_loads [expr {min($row, [llength $sram_tops] - 1)}] $iterm
  } else {
    lappend logic_loads $iterm
    set logic_y [expr {$logic_y + $y}]
  }
}
set logic_y [expr {$logic_y / max(1, [llength $logic_loads])}]

# tap points from north to south: the logic centroid, then each row channel
set taps [list logic $logic_y]
set row 0
foreach top $sram_tops {
  lappend taps row$row [expr {$top + 20.0}]
  incr row
}

set segment 320.0
# every net made here takes a _net suffix, because Yosys and Verilator refuse a netlist in which a cell and a net
# share a name
set trunk_net [odb::dbNet_create $block pix_clk_trunk_0_net]
$trunk_net setSigType CLOCK
place_buffer pix_clk_trunk_0 $trunk_x [expr {$pin_y - 12.0}] $port_net $trunk_net
set y [expr {$pin_y - 12.0}]
set stage 1
set tap_nets {}
foreach {tap tap_y} $taps {
  while {$y - $tap_y > $segment} {
    set y [expr {$y - $segment}]
    set next [odb::dbNet_create $block pix_clk_trunk_${stage}_net]
    $next setSigType CLOCK
    place_buffer pix_clk_trunk_$stage $trunk_x $y $trunk_net $next
    set trunk_net $next
    incr stage
  }
  set y $tap_y
  set next [odb::dbNet_create $block pix_clk_trunk_${stage}_net]
  $next setSigType CLOCK
  place_buffer pix_clk_trunk_$stage $trunk_x $y $trunk_net $next
  set trunk_net $next
  incr stage

  set tap_net [odb::dbNet_create $block pix_clk_tap_${tap}_net]
  $tap_net setSigType CLOCK
  place_buffer pix_clk_tap_$tap [expr {$trunk_x + $buffer_width + 2.0}] $y $trunk_net $tap_net
  lappend tap_nets [$tap_net getName]
  if {$tap eq "logic"} {
    set loads $logic_loads
  } else {
    set loads [expr {[dict exists $row_loads [string range $tap 3 end]] ? [dict get $row_loads [string range $tap 3 end]] : {}}]
  }

  # registers that no gate holds are held back by the gate and the gated tree that the others pass, and the SRAMs
  # by less, so that they clock about 0.3 ns ahead of their read registers
  set held_net ""
  set sram_net ""
  set wide_net ""
  foreach iterm $loads {
    set master [[$iterm getInst] getMaster]
    # a gate with a die-wide fanout (the active registers) needs the deepest tree below it, so it takes the trunk
    # directly, ahead of the tap's own tree
    if {[string match sg13g2_slgcp* [$master getName]]
        && [llength [[[[$iterm getInst] findITerm GCLK] getNet] getITerms]] > $::env(CTS_WIDE_GATE_FANOUT)} {
      if {$wide_net eq ""} {
        set wide_net [odb::dbNet_create $block pix_clk_${tap}_wide_net]
        $wide_net setSigType CLOCK
        place_buffer pix_clk_${tap}_wide [expr {$trunk_x - $buffer_width - 2.0}] $y $trunk_net $wide_net
        lappend tap_nets [$wide_net getName]
      }
      set target $wide_net
    } elseif {[string match sg13g2_slgcp* [$master getName]]} {
      set target $tap_net
    } elseif {[$master isBlock]} {
      if {$sram_net eq ""} {
        set sram_net [delay_chain pix_clk_${tap}_sram $::env(CTS_SRAM_STAGES) [expr {$trunk_x + 20.0}] $y $tap_net]
        lappend tap_nets [$sram_net getName]
      }
      set target $sram_net
    } else {
      if {$held_net eq ""} {
        set held_net [delay_chain pix_clk_${tap}_held $::env(CTS_UNGATED_STAGES) [expr {$trunk_x + 20.0}] $y $tap_net]
        lappend tap_nets [$held_net getName]
      }
      set target $held_net
    }
    $iterm disconnect
    $iterm connect $target
  }
  utl::info FLW 970 "pix_clk tap $tap at y [format %.1f $y] um after $stage trunk stages, [llength $loads] loads"
}

# cfg_clk is buffered at its pin, so that the port drives one short net, and then held back to the arrival of pix_clk
# at the registers that take its data
lassign [port_location cfg_clk] cfg_x cfg_y
set cfg_net [[$block findBTerm cfg_clk] getNet]
set cfg_root [odb::dbNet_create $block cfg_clk_root_net]
$cfg_root setSigType CLOCK
set cfg_loads [clock_loads $cfg_net]
place_buffer cfg_clk_root $cfg_x [expr {$cfg_y - 12.0}] $cfg_net $cfg_root
set cfg_tap [delay_chain cfg_clk_held $::env(CTS_CFG_STAGES) $cfg_x [expr {$cfg_y - 12.0}] $cfg_root]
foreach iterm $cfg_loads {
  $iterm disconnect
  $iterm connect $cfg_tap
}
lappend tap_nets [$cfg_tap getName]

# every gated clock is listed as well, because the tree builder gives a tree only to listed nets
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend gated_nets [$net getName]
    }
  }
}

global_connect
detailed_placement
foreach inst [$block getInsts] {
  if {[regexp {^(pix|cfg)_clk_} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -clk_nets [join [concat $tap_nets $gated_nets] " "]]
utl::info FLW 971 "tree builder on [llength $tap_nets] taps and [llength $gated_nets] gated clocks"
