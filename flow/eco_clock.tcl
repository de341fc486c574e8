source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/eco_3_scan.odb
set block [ord::get_db_block]
set db [ord::get_db]

set added [dict create]
set handle [open $::env(RESULTS_DIR)/eco_added.txt]
while {[gets $handle name] >= 0} {
  dict set added $name 1
}
close $handle

proc ::driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# engine gate
set gate ""
foreach inst [$block getInsts] {
  if {[dict exists $added [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    if {$gate ne ""} {
      utl::error FLW 1030 "the ECO adds more than one clock gate"
    }
    set gate $inst
  }
}
if {$gate eq ""} {
  utl::error FLW 1031 "the ECO adds no clock gate"
}
lassign [$gate getLocation] gate_x gate_y

# The gate joins the nearest leaf of the trees that feed release 1.1's clock gates, so that its registers get the
# insertion delay of the other gated registers. A leaf takes at most 8 sinks (the kit's fanout limit).
set best ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "" || ![string match "sg13g2_buf_*" [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set gates 0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
        incr gates
      }
    }
  }
  if {$gates == 0 || $gates != $sinks || $sinks >= 8 || [string match "*cfg_clk*" [$net getName]]} {
    continue
  }
  lassign [[$driver getInst] getLocation] x y
  set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
  if {$best eq "" || $distance < [lindex $best 0]} {
    set best [list $distance $net]
  }
}
if {$best eq ""} {
  utl::error FLW 1032 "no leaf of the clock gates' trees can take the engine's gate"
}
set leaf [lindex $best 1]
set clock_pin [$gate findITerm CLK]
set old [$clock_pin getNet]
$clock_pin disconnect
$clock_pin connect $leaf
utl::info FLW 1033 "engine gate [$gate getName] moved from [$old getName] to [$leaf getName],\
  [ord::dbu_to_microns [lindex $best 0]] um from its driver"

# tree below the gate
# The registers are split along the longer side of their box until each group has at most 8, and each group gets
# an sg13g2_buf_16 at its centre, the cell of release 1.1's gated leaves. More than one group gets a root buf_16
# between the gate and the leaves, since the gate holds its delay only up to about 38 fF.
set gated [[$gate findITerm GCLK] getNet]
$gated setSigType CLOCK
set sinks {}
foreach iterm [$gated getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
proc ::split_groups {sinks} {
  if {[llength $sinks] <= 8} {
    return [list $sinks]
  }
  set points {}
  foreach iterm $sinks {
    lappend points [list {*}[[$iterm getInst] getLocation] $iterm]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set half [expr {[llength $points] / 2}]
  set first [lmap point [lrange $points 0 [expr {$half - 1}]] {lindex $point 2}]
  set second [lmap point [lrange $points $half end] {lindex $point 2}]
  return [concat [split_groups $first] [split_groups $second]]
}
set groups [split_groups $sinks]
if {[llength $groups] > 8} {
  utl::error FLW 1034 "[llength $sinks] registers behind the engine's gate need a deeper tree"
}
set buffer [$db findMaster sg13g2_buf_16]
set leaf_net $gated
if {[llength $groups] > 1} {
  set root [odb::dbInst_create $block $buffer clkbuf_eco_root]
  [$root findITerm A] connect $gated
  set leaf_net [odb::dbNet_create $block clknet_eco_root]
  $leaf_net setSigType CLOCK
  [$root findITerm X] connect $leaf_net
  set new_buffers [list $root]
} else {
  set new_buffers {}
}
set index 0
set sum_x 0
set sum_y 0
foreach group $groups {
  set x 0
  set y 0
  foreach iterm $group {
    lassign [[$iterm getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set x [expr {$x / [llength $group]}]
  set y [expr {$y / [llength $group]}]
  set cell [odb::dbInst_create $block $buffer clkbuf_eco_leaf_$index]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $leaf_net
  set net [odb::dbNet_create $block clknet_eco_leaf_$index]
  $net setSigType CLOCK
  [$cell findITerm X] connect $net
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $net
  }
  lappend new_buffers $cell
  incr sum_x $x
  incr sum_y $y
  incr index
}
if {[llength $groups] > 1} {
  set root [lindex $new_buffers 0]
  $root setLocation [expr {($sum_x / $index + $gate_x) / 2}] [expr {($sum_y / $index + $gate_y) / 2}]
  $root setPlacementStatus PLACED
}
utl::info FLW 1035 "[llength $sinks] registers behind the engine's gate in [llength $groups] groups"

# the new buffers are legalised with every other cell held
set states [dict create]
set names [lmap cell $new_buffers {$cell getName}]
foreach inst [$block getInsts] {
  if {[$inst getName] in $names} {
    continue
  }
  dict set states [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement -max_displacement {100 50}
check_placement -verbose
dict for {name status} $states {
  [$block findInst $name] setPlacementStatus $status
}

set handle [open $::env(RESULTS_DIR)/eco_clock_added.txt w]
foreach name $names {
  puts $handle $name
}
close $handle
write_db $::env(RESULTS_DIR)/eco_4_clock.odb
