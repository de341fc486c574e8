# the tree builder's buffers below the given nets, down to the next gate or register
proc ::tree_buffers {nets} {
  set found {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match clkbuf_* [$inst getName]]
          || ![string match sg13g2_buf_* [[$inst getMaster] getName]] || [dict exists $found [$inst getName]]} {
        continue
      }
      dict set found [$inst getName] $inst
      if {[[$inst findITerm X] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return [dict values $found]
}

proc ::set_tree_cell {nets cell} {
  set master [[ord::get_db] findMaster $cell]
  set swapped 0
  foreach inst [tree_buffers $nets] {
    if {[$inst getMaster] ne $master} {
      $inst swapMaster $master
      incr swapped
    }
  }
  return $swapped
}

# gated branches
# The tree builder sizes every level from CTS_TREE_BUFFERS. Below the gates, where the registers clock only while
# their gate is open, its buffers take CTS_GATED_BUFFER again, the cell of those branches in release 1.0, so that
# their delay, and with it the insertion delay and the balance of the gated registers, stays as it was.
set gate_outputs {}
set gate_tree_nets {}
set sram_tree_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
    lappend gate_outputs [[$inst findITerm GCLK] getNet]
  }
  if {[regexp {^(pix_clk_[a-z0-9]+_gate|cfg_clk_held)_[0-9]+$} [$inst getName]]} {
    lappend gate_tree_nets [[$inst findITerm X] getNet]
  }
  if {[regexp {^pix_clk_[a-z0-9]+_sram_[0-9]+$} [$inst getName]]} {
    lappend sram_tree_nets [[$inst findITerm X] getNet]
  }
}
utl::info FLW 974 "[set_tree_cell $gate_outputs $::env(CTS_GATED_BUFFER)] buffers below the gates set to\
  $::env(CTS_GATED_BUFFER)"

# gate trees
# The trees from the gate branches of clock_trunk.tcl to the clock gates of both clocks take CTS_GATE_TREE_BUFFER,
# which sets how soon the gated registers clock, and with them the insertion delay.
utl::info FLW 975 "[set_tree_cell $gate_tree_nets $::env(CTS_GATE_TREE_BUFFER)] buffers of the gate trees set to\
  $::env(CTS_GATE_TREE_BUFFER)"

# SRAM tree
# Its last level spans an SRAM pair, about 190 fF of wire at global route. With buf_4 there (trial F) the SRAM clocks
# arrived 0.09 ns later at global route than at CTS, past their planned lead, which the offset cells can only add to.
utl::info FLW 976 "[set_tree_cell $sram_tree_nets $::env(CTS_SRAM_TREE_BUFFER)] buffers of the SRAM trees set to\
  $::env(CTS_SRAM_TREE_BUFFER)"

# clock fanout split
# The tree builder leaves the root buffer of a small gated tree driving up to 32 leaf buffers, past the kit's fanout
# limit of 8, and repair_design never touches clock nets. Every clock driver with more than 8 loads gets its loads
# split by bisection into groups of at most 8, each behind a copy of the net's driver, or a CTS_GATED_BUFFER
# behind a gate, at the centre of its group.
set block [ord::get_db_block]
set split_buffer [[ord::get_db] findMaster $::env(CTS_GATED_BUFFER)]
set max_clock_fanout 8

proc ::clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(clkbuf_|clkload|(pix|cfg)_clk_)} [$inst getName]] || [[$iterm getMTerm] getName] eq "GCLK"} {
      return $iterm
    }
  }
  return ""
}

proc ::input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc ::bisect {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set points {}
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set points [lsort -integer -index $index $points]
  set half [expr {[llength $points] / 2}]
  set groups {}
  foreach part [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] {
    lappend groups {*}[bisect [lmap point $part {lindex $point 2}] $limit]
  }
  return $groups
}

set pending {}
foreach net [$block getNets] {
  if {[clock_driver $net] ne "" && [llength [input_loads $net]] > $max_clock_fanout} {
    lappend pending $net
  }
}
set split_count 0
set split_nets 0
while {[llength $pending]} {
  set pending [lassign $pending net]
  set groups [bisect [input_loads $net] $max_clock_fanout]
  foreach group $groups {
    set x 0
    set y 0
    foreach iterm $group {
      set box [[$iterm getInst] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set group_net [odb::dbNet_create $block clknet_split_${split_count}_net]
    $group_net setSigType CLOCK
    set driver [clock_driver $net]
    set master [[$driver getInst] getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
      set master $split_buffer
    }
    set inst [odb::dbInst_create $block $master clkbuf_split_$split_count]
    $inst setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $group_net
    }
    [$inst findITerm X] connect $group_net
    incr split_count
  }
  incr split_nets
  if {[llength $groups] > $max_clock_fanout} {
    lappend pending $net
  }
}
utl::info FLW 960 "$split_count clock buffers added on $split_nets nets over a fanout of $max_clock_fanout"
global_connect
detailed_placement
check_placement -verbose

# port budgets count from the mean arrival of the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/hoverla_shp_flow.sdc
estimate_parasitics -placement

# clock offsets of the SRAMs, the status registers and the lone ungated registers (clock_offsets.tcl)
source $::env(FLOW_SCRIPTS)/clock_offsets.tcl
set ::offset_parasitics {estimate_parasitics -placement}
foreach group [clock_offset_groups] {
  set_clock_offset {*}$group
}

source $::env(FLOW_SCRIPTS)/sram_feeds.tcl
keep_sram_feeds 1
repair_timing_helper
keep_sram_feeds 0
detailed_placement
check_placement -verbose

# cells added by repair join the supplies
global_connect

# netlist and estimated wire parasitics of the stage, for the idle power and insertion delay scripts
# (make stage-checks STAGE=4_cts); the estimate writes one SPEF for each corner
estimate_parasitics -placement -spef_file $::env(REPORTS_DIR)/4_cts.spef
write_verilog $::env(REPORTS_DIR)/4_cts.v
