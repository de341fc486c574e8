# cells and nets of the ECO database against release 1.1's final database
# env: BASE_ODB, ECO_ODB, REPORT
proc cell_table {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER_* [$inst getName]] || [$master getType] in {CORE_SPACER}} {
      continue
    }
    dict set cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc wire_table {block} {
  set wires [dict create]
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set wire [$net getWire]
    set shapes {}
    if {$wire ne "NULL"} {
      $iterator begin $wire
      while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
          set shape [odb::dbWirePathShape_shape_get $path_shape]
          if {[$shape isVia]} {
            set point [odb::dbWirePathShape_point_get $path_shape]
            set via [$shape getTechVia]
            set via_name [expr {$via eq "NULL" ? [[$shape getVia] getName] : [$via getName]}]
            lappend shapes [list $via_name [$point getX] [$point getY]]
          } else {
            lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
      }
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set wires [$net getName] [list [lsort $pins] [lsort -unique $shapes]]
  }
  return $wires
}

set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(BASE_ODB)
set base_block [[$base_db getChip] getBlock]
set eco_db [odb::dbDatabase_create]
odb::read_db $eco_db $::env(ECO_ODB)
set eco_block [[$eco_db getChip] getBlock]

set base_cells [cell_table $base_block]
set eco_cells [cell_table $eco_block]
set added {}
set removed {}
set resized {}
set moved {}
dict for {name state} $eco_cells {
  if {![dict exists $base_cells $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $base_cells $name] master location orient
  lassign $state eco_master eco_location eco_orient
  if {$master ne $eco_master} {
    lappend resized "$name $master $eco_master"
  }
  if {$location ne $eco_location || $orient ne $eco_orient} {
    # name, release 1.1's and the ECO's origin in um, and the ECO's orientation
    set unit [expr {double([$eco_block getDbUnitsPerMicron])}]
    lassign $location x y
    lassign $eco_location eco_x eco_y
    lappend moved [format "%s %.3f %.3f %.3f %.3f %s" $name [expr {$x / $unit}] [expr {$y / $unit}] \
      [expr {$eco_x / $unit}] [expr {$eco_y / $unit}] $eco_orient]
  }
}
dict for {name state} $base_cells {
  if {![dict exists $eco_cells $name]} {
    lappend removed $name
  }
}

set base_wires [wire_table $base_block]
set eco_wires [wire_table $eco_block]
set new_nets 0
set rerouted {}
set disturbed {}
dict for {name state} $eco_wires {
  if {![dict exists $base_wires $name]} {
    incr new_nets
    continue
  }
  lassign [dict get $base_wires $name] base_pins base_shapes
  lassign $state pins shapes
  if {$base_shapes eq $shapes} {
    continue
  }
  if {$base_pins eq $pins} {
    lappend disturbed $name
  } else {
    lappend rerouted $name
  }
}
set gone 0
dict for {name state} $base_wires {
  if {![dict exists $eco_wires $name]} {
    incr gone
  }
}

set handle [open $::env(REPORT) w]
puts $handle "cells added    [llength $added]"
puts $handle "cells removed  [llength $removed]"
puts $handle "cells resized  [llength $resized]"
puts $handle "cells moved    [llength $moved]"
puts $handle "nets added     $new_nets"
puts $handle "nets removed   $gone"
puts $handle "nets rerouted  [llength $rerouted] (release 1.1 nets with changed pins)"
puts $handle "nets disturbed [llength $disturbed] (release 1.1 nets with their own pins and other wiring)"
foreach {title names} [list resized $resized moved $moved rerouted $rerouted disturbed $disturbed] {
  puts $handle "\n$title"
  foreach name [lsort $names] {
    puts $handle "  $name"
  }
}
close $handle
puts "cells added [llength $added], removed [llength $removed], resized [llength $resized], moved [llength $moved]; nets added $new_nets, removed $gone, rerouted [llength $rerouted], disturbed [llength $disturbed]"
