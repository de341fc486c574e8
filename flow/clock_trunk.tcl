set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster sg13g2_buf_16]
set buffer_width [ord::dbu_to_microns [$buffer getWidth]]

proc ::port_location {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [$box yMax]]
}

proc ::place_buffer {name x y input output {cell sg13g2_buf_16}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [ord::microns_to_dbu [expr {$x - [ord::dbu_to_microns [$master getWidth]] / 2.0}]] \
    [ord::microns_to_dbu [expr {floor($y / 3.78) * 3.78 + [ord::dbu_to_microns [[$block getCoreArea] yMin]]}]]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

# CTS_STAGE_CELL stages in series beside a tap, to hold back the loads behind it; returns the last net
proc ::delay_chain {prefix count x y input} {
  set net $input
  for {set stage 0} {$stage < $count} {incr stage} {
    set next [odb::dbNet_create [ord::get_db_block] ${prefix}_${stage}_net]
    $next setSigType CLOCK
    place_buffer ${prefix}_$stage [expr {$x + $stage * 8.0}] [expr {$y - 8.0}] $net $next $::env(CTS_STAGE_CELL)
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
# buf_16 stages run from the pin down the middle SRAM channel, 320 um apart, because the estimated clock wire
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

# ungated registers
# Sign-off holds the registers that ports reach, or that reach ports, within 0.5 ns of their clock's mean arrival.
# Nearly all ungated registers are such: the stream handshakes, the output FIFO pointers and the reset synchronizer.
# On a tree with the other ungated registers, five levels deep across the die, they clocked 0.52 to 0.60 ns after
# the mean (route 3); since route 4 the ungated registers of a tap have a tree of their own, held back by
# CTS_PORT_STAGES. The status registers that send to cfg_clk are among them, and post_cts.tcl sets them to the
# arrival of their readers.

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
# The tree builder gets only the nets that reach loads. In release 1.0 it was also given each tap's own net, which
# drives just the heads of the branches, and built two levels there, 0.25 ns on every pix_clk pin.
set tap_nets {}
foreach {tap tap_y} $taps {
  # A tap up to a quarter segment past a stage takes no stage of its own. In route 8 the logic tap fell 1 um past
  # the second stage and got one 4 um away, which put 0.1 ns on every pix_clk pin.
  while {$y - $tap_y > 1.25 * $segment} {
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
  if {$tap eq "logic"} {
    set loads $logic_loads
  } else {
    set loads [expr {[dict exists $row_loads [string range $tap 3 end]] ? [dict get $row_loads [string range $tap 3 end]] : {}}]
  }

  # Gated registers pass a gate (about 0.26 ns) and a small tree, and ungated ones a tree of five levels across the
  # die, so each kind gets its own branch from the tap with stages that bring its registers near one arrival:
  # CTS_GATE_STAGES before the gates, CTS_WIDE_GATE_STAGES before the gate of the active registers,
  # CTS_PORT_STAGES before the ungated registers (nearly all of them on port paths), and CTS_SRAM_STAGES before the
  # SRAMs, which clock ahead of their read registers. The last few picoseconds of the SRAMs and of the status
  # registers are set after the tree (post_cts.tcl).
  # A tap with fewer than CTS_MIN_UNGATED ungated registers gives them no tree: one buf_4 from the tap drives them,
  # outside the tree builder's nets, and post_cts.tcl holds them back to the mean of the pix_clk registers. Route 6
  # spent three buf_16 stages (68 uW of the idle power) on the single ungated register of a row tap, which the tree
  # builder then left on the branch's root net, 0.9 ns ahead of the pix_clk mean.
  set wide {}
  set gates {}
  set srams {}
  set ungated {}
  foreach iterm $loads {
    set master [[$iterm getInst] getMaster]
    # a gate with a die-wide fanout (the active registers) needs the deepest tree below it, so it takes the trunk
    # directly, ahead of the tap's own tree
    if {[string match sg13g2_slgcp* [$master getName]]
        && [llength [[[[$iterm getInst] findITerm GCLK] getNet] getITerms]] > $::env(CTS_WIDE_GATE_FANOUT)} {
      lappend wide $iterm
    } elseif {[string match sg13g2_slgcp* [$master getName]]} {
      lappend gates $iterm
    } elseif {[$master isBlock]} {
      lappend srams $iterm
    } else {
      lappend ungated $iterm
    }
  }
  set branches {}
  if {[llength $ungated] && [llength $ungated] < $::env(CTS_MIN_UNGATED)} {
    set lone_net [odb::dbNet_create $block pix_clk_${tap}_lone_net]
    $lone_net setSigType CLOCK
    place_buffer pix_clk_${tap}_lone [expr {$trunk_x + 20.0}] [expr {$y - 16.0}] $tap_net $lone_net sg13g2_buf_4
    foreach iterm $ungated {
      $iterm disconnect
      $iterm connect $lone_net
    }
    set ungated {}
  }
  if {[llength $wide]} {
    set wide_net [odb::dbNet_create $block pix_clk_${tap}_wide_net]
    $wide_net setSigType CLOCK
    place_buffer pix_clk_${tap}_wide [expr {$trunk_x - $buffer_width - 2.0}] $y $trunk_net $wide_net
    lappend branches $wide [delay_chain pix_clk_${tap}_wide_held $::env(CTS_WIDE_GATE_STAGES) \
      [expr {$trunk_x - 60.0}] $y $wide_net]
  }
  if {[llength $gates]} {
    lappend branches $gates [delay_chain pix_clk_${tap}_gate $::env(CTS_GATE_STAGES) [expr {$trunk_x + 20.0}] \
      [expr {$y + 16.0}] $tap_net]
  }
  if {[llength $srams]} {
    lappend branches $srams [delay_chain pix_clk_${tap}_sram $::env(CTS_SRAM_STAGES) [expr {$trunk_x + 20.0}] \
      [expr {$y + 8.0}] $tap_net]
  }
  if {[llength $ungated]} {
    lappend branches $ungated [delay_chain pix_clk_${tap}_port $::env(CTS_PORT_STAGES) [expr {$trunk_x + 20.0}] \
      [expr {$y - 8.0}] $tap_net]
  }
  foreach {members target} $branches {
    if {[$target getName] ni $tap_nets} {
      lappend tap_nets [$target getName]
    }
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $target
    }
  }
  utl::info FLW 970 "pix_clk tap $tap at y [format %.1f $y] um after $stage trunk stages, [llength $loads] loads"
}

# cfg_clk is buffered at its pin, so that the port drives one short net, and then held back to the arrival of pix_clk
# at the registers that take its data. Its few ungated registers (the register bus handshake and the reset
# synchronizer) are held back further, to the arrival of the gated ones: without that they clocked 0.69 ns ahead of
# the cfg_clk mean, past sign-off's port register limit of 0.5 ns.
lassign [port_location cfg_clk] cfg_x cfg_y
set cfg_net [[$block findBTerm cfg_clk] getNet]
set cfg_root [odb::dbNet_create $block cfg_clk_root_net]
$cfg_root setSigType CLOCK
set cfg_loads [clock_loads $cfg_net]
place_buffer cfg_clk_root $cfg_x [expr {$cfg_y - 12.0}] $cfg_net $cfg_root
set cfg_tap [delay_chain cfg_clk_held $::env(CTS_CFG_STAGES) $cfg_x [expr {$cfg_y - 12.0}] $cfg_root]
set cfg_ungated ""
foreach iterm $cfg_loads {
  $iterm disconnect
  if {[string match sg13g2_slgcp* [[[$iterm getInst] getMaster] getName]]} {
    $iterm connect $cfg_tap
  } else {
    if {$cfg_ungated eq ""} {
      set cfg_ungated [delay_chain cfg_clk_ungated $::env(CTS_CFG_UNGATED_STAGES) [expr {$cfg_x + 20.0}] \
        [expr {$cfg_y - 20.0}] $cfg_tap]
    }
    $iterm connect $cfg_ungated
  }
}
lappend tap_nets [$cfg_tap getName]
if {$cfg_ungated ne "" && [$cfg_ungated getName] ni $tap_nets} {
  lappend tap_nets [$cfg_ungated getName]
}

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
  -buf_list $::env(CTS_TREE_BUFFERS) -clk_nets [join [concat $tap_nets $gated_nets] " "]]
utl::info FLW 971 "tree builder on [llength $tap_nets] taps and [llength $gated_nets] gated clocks with $::env(CTS_TREE_BUFFERS)"
