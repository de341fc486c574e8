source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/eco_1_insert.odb
set block [ord::get_db_block]

# cells of the ECO
set added [dict create]
set handle [open $::env(RESULTS_DIR)/eco_added.txt]
while {[gets $handle name] >= 0} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1020 "added cell $name is not in the database"
  }
  dict set added $name $inst
}
close $handle
utl::info FLW 1021 "[dict size $added] cells to place"

# Fill is taken out and put back after routing. Every release 1.1 cell is locked, so that the legaliser moves only
# the new cells, and gets its own status back afterwards.
remove_fillers
set states [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $added [$inst getName]]} {
    continue
  }
  dict set states [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}

# engine in the middle channel between the two SRAM columns, between the rows
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
set lefts {}
set rights {}
set tops {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend lefts [$box xMin]
  lappend rights [$box xMax]
  lappend tops [$box yMax]
}
set channel_left [lindex [lsort -integer $rights] 0]
set channel_right [lindex [lsort -integer $lefts] end]
set engine_x [expr {($channel_left + $channel_right) / 2}]
set engine_y [expr {([lindex [lsort -integer $tops] 0] + [lindex [lsort -integer $tops] end]) / 2}]
utl::info FLW 1022 "engine placed around ([ord::dbu_to_microns $engine_x], [ord::dbu_to_microns $engine_y])"

# The engine's registers start in the channel, every other new cell at the mean of the placed cells that it
# connects to, so that the engine's start decision stays between the register bus and the input stage, whose ready
# it holds. Six passes let cells that connect only to new cells follow their neighbours.
proc ::placed_mean {inst added} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[llength [$net getITerms]] > 40} {
      continue
    }
    # An SRAM pin does not pull: the engine's address and data nets reach all four SRAMs, and cells that followed
    # those pins scattered the engine's counter logic across the array (-11.5 ns of setup in the first ECO route).
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE" || [[$peer getMaster] isBlock]} {
        continue
      }
      lassign [$peer getLocation] peer_x peer_y
      incr x $peer_x
      incr y $peer_y
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc ::engine_register {name inst} {
  return [expr {[string match "u_memory_test.*" $name] && [[$inst getMaster] isSequential]}]
}
dict for {name inst} $added {
  if {[engine_register $name $inst]} {
    $inst setLocation $engine_x $engine_y
    $inst setPlacementStatus PLACED
  }
}
for {set pass 0} {$pass < 6} {incr pass} {
  dict for {name inst} $added {
    if {[engine_register $name $inst]} {
      continue
    }
    set point [placed_mean $inst $added]
    if {$point eq ""} {
      continue
    }
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
  }
}
dict for {name inst} $added {
  if {[$inst getPlacementStatus] eq "NONE"} {
    $inst setLocation $engine_x $engine_y
    $inst setPlacementStatus PLACED
  }
}

detailed_placement -max_displacement {400 200}
check_placement -verbose

# moves of the new cells
set moved 0
set far 0
dict for {name inst} $added {
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $engine_x) + abs($y - $engine_y)}]
  if {[engine_register $name $inst] && $distance > $far} {
    set far $distance
  }
}
utl::info FLW 1023 "engine registers lie within [ord::dbu_to_microns $far] um of the channel centre"

dict for {name status} $states {
  [$block findInst $name] setPlacementStatus $status
}
write_db $::env(RESULTS_DIR)/eco_2_place.odb
