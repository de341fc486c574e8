read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]

# changed endpoints and their cones
set plan $::env(RESULTS_DIR)/eco_plan.txt
set libraries {}
foreach file $::env(LIB_FILES) {
  if {[regexp {(sg13g2_stdcell|RM_IHPSG13)} $file]} {
    lappend libraries $file
  }
}
exec python3 $::env(FLOW_SCRIPTS)/eco_netlist.py $::env(ECO_BASE_NETLIST) $::env(ECO_NETLIST) $plan \
  --liberty {*}$libraries >@ stdout 2>@ stderr

set entries [dict create]
set handle [open $plan]
while {[gets $handle line] >= 0} {
  dict lappend entries [lindex $line 0] [lrange $line 1 end]
}
close $handle
foreach key {net cell pin leaf endpoint clock gone summary} {
  if {![dict exists $entries $key]} {
    dict set entries $key {}
  }
}

proc ::eco_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 1001 "no master $name in the database"
  }
  return $master
}

proc ::eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# loads of a net that keep it alive, diodes aside; a register also needs one beside the scan input of the next
proc ::eco_loads {net {scan 1}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [regexp {^sg13g2_antenna} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    if {!$scan && [[$iterm getMTerm] getName] eq "SCD"} {
      continue
    }
    lappend loads $iterm
  }
  return $loads
}

# The clock tree's dummy loads (clkload*) have no load of their own in release 1.1 and set the balance of its
# branches, so the sweep below takes only cells that lose their last load to the patch.
set unloaded [dict create]
foreach inst [$block getInsts] {
  set outputs 0
  set live 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [eco_loads $net]] || [llength [$net getBTerms]])} {
      set live 1
    }
  }
  if {$outputs && !$live && ![[$inst getMaster] isBlock]} {
    dict set unloaded $inst 1
  }
}
utl::info FLW 1016 "[dict size $unloaded] cells without a load in release 1.1 are kept"

# new nets, and the database nets of the cones' start points
set nets [dict create]
set added [dict create]
set touched [dict create]
set created 0
foreach name [dict get $entries net] {
  set name [lindex $name 0]
  set unique $name
  for {set suffix 1} {[$block findNet $unique] ne "NULL"} {incr suffix} {
    set unique ${name}_$suffix
  }
  set net [odb::dbNet_create $block $unique]
  dict set nets $name $net
  dict set touched $unique $net
  incr created
}

foreach leaf [dict get $entries leaf] {
  lassign $leaf name kind owner pin
  if {$kind eq "port"} {
    # past the input buffer that the flow puts at every port
    set net [[$block findBTerm $owner] getNet]
    set loads [eco_loads $net]
    if {[llength $loads] == 1 && [regexp {^sg13g2_buf_} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
    }
  } else {
    set inst [$block findInst $owner]
    if {$inst eq "NULL"} {
      utl::error FLW 1002 "start point $owner is not in the database"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block eco_${owner}_$pin]
      [$inst findITerm $pin] connect $net
    }
  }
  dict set nets $name $net
  dict set touched [$net getName] $net
}

# new cells
# New flops take the scan master that scan_replace chose for release 1.1 (sg13g2_dfrbpq_1 becomes
# sg13g2_sdfrbpq_1). Their scan input is tied low until eco_scan.tcl stitches them.
set scan_tie [odb::dbInst_create $block [eco_master sg13g2_tielo] eco_scan_tie]
set scan_tie_net [odb::dbNet_create $block eco_scan_tie_net]
[$scan_tie findITerm L_LO] connect $scan_tie_net
dict set added [$scan_tie getName] tie
set scan_flops {}
foreach cell [dict get $entries cell] {
  lassign $cell name master kind
  if {$kind eq "register"} {
    regsub {^sg13g2_} $master sg13g2_s master
  }
  if {[$block findInst $name] ne "NULL"} {
    utl::error FLW 1003 "new cell $name already exists in the database"
  }
  set inst [odb::dbInst_create $block [eco_master $master] $name]
  dict set added $name $kind
  if {$kind eq "register"} {
    [$inst findITerm SCD] connect $scan_tie_net
    lappend scan_flops $inst
  }
}

foreach pin [dict get $entries pin] {
  lassign $pin name terminal net
  [[$block findInst $name] findITerm $terminal] connect [dict get $nets $net]
}

# endpoints
# A pin is reconnected ahead of the buffers and delay cells that feed it alone, so that the SRAM input drivers and
# the hold delays of release 1.1 stay in place.
set changed {}
foreach endpoint [dict get $entries endpoint] {
  lassign $endpoint kind owner terminal net reason
  if {$kind eq "port"} {
    set driver [eco_driver [[$block findBTerm $owner] getNet]]
    if {$driver eq "" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 1009 "output $owner has no port buffer"
    }
    set iterm [[$driver getInst] findITerm A]
  } else {
    set iterm [[$block findInst $owner] findITerm $terminal]
  }
  while {1} {
    set old [$iterm getNet]
    if {$old eq "NULL"} {
      break
    }
    set driver [eco_driver $old]
    if {$driver eq "" || [llength [eco_loads $old]] != 1 || [llength [$old getBTerms]]
        || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set iterm [[$driver getInst] findITerm A]
  }
  set old [$iterm getNet]
  set new [dict get $nets $net]
  $iterm disconnect
  $iterm connect $new
  # an SRAM input diode goes with its pin
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    if {[llength [eco_loads $old]] == 0} {
      foreach load [$old getITerms] {
        if {[regexp {^sg13g2_antenna} [[[$load getInst] getMaster] getName]]} {
          $load disconnect
          $load connect $new
        }
      }
    }
  }
  lappend changed [list $kind $owner $terminal $reason]
}

# dead logic
# Every cell whose outputs no longer reach a load goes, repeatedly, and so do the diodes on its nets. A register goes only if
# the patched netlist no longer has it; its scan input then passes to the register that followed it.
set gone [dict create]
foreach entry [dict get $entries gone] {
  dict set gone [lindex $entry 1] [lindex $entry 0]
}
set removed [dict create]
set removed_nets 0
set destroyed [dict create]
set candidates [$block getInsts]
while {[llength $candidates]} {
  set doomed [dict create]
  set next {}
  foreach inst $candidates {
    if {[dict exists $destroyed $inst] || [dict exists $doomed $inst] || [dict exists $added [$inst getName]]
        || [dict exists $unloaded $inst]} {
      continue
    }
    set master [$inst getMaster]
    set outputs {}
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend outputs $iterm
      } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {![llength $outputs] || [$master isBlock]} {
      continue
    }
    set register [expr {[$master findMTerm SCD] ne "NULL"}]
    if {$register && ![dict exists $gone [$inst getName]]} {
      continue
    }
    set live 0
    foreach iterm $outputs {
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [eco_loads $net [expr {!$register}]]] || [llength [$net getBTerms]])} {
        set live 1
      }
    }
    if {$live} {
      continue
    }

    set master_name [$master getName]
    if {$register} {
      set reason "register removed by the patch"
      set scan_net [[$inst findITerm SCD] getNet]
      foreach load [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "SCD"} {
          $load disconnect
          $load connect $scan_net
        }
      }
    } elseif {[regexp {^sg13g2_tie} $master_name]} {
      set reason "tie of a reconnected pin"
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master_name]} {
      set reason "buffer on a dead net"
    } elseif {[regexp {^sg13g2_s?lgcp} $master_name]} {
      set reason "clock gate without loads"
    } else {
      set reason "gate of a replaced cone"
    }
    dict set doomed $inst [list [$inst getName] $master_name $reason]
    foreach iterm $outputs {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        set load_inst [$load getInst]
        if {[regexp {^sg13g2_antenna} [[$load_inst getMaster] getName]]} {
          dict set doomed $load_inst [list [$load_inst getName] [[$load_inst getMaster] getName] "diode on a dead net"]
        }
      }
    }
    foreach net $inputs {
      set driver [eco_driver $net]
      if {$driver ne ""} {
        lappend next [$driver getInst]
      }
    }
  }

  # cells are destroyed only after each pass, and their nets once they hold no pin
  set dead_nets [dict create]
  dict for {inst entry} $doomed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set dead_nets $net 1
      }
    }
    odb::dbInst_destroy $inst
    dict set destroyed $inst 1
    dict set removed [lindex $entry 0] $entry
  }
  foreach net [dict keys $dead_nets] {
    dict set touched [$net getName] $net
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset touched [$net getName]
      odb::dbNet_destroy $net
      incr removed_nets
    }
  }
  set candidates $next
}
utl::info FLW 1004 "[dict size $removed] cells and $removed_nets nets swept"

# placement near the connected pins
# Each new cell goes to the centre of the placed pins on its signal nets, found over a few rounds so that a cell
# joined only to other new cells follows them. Legalisation comes later, and a cell with no placed neighbour stays
# unplaced.
proc ::eco_pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# skip lists the pins of the cell itself that do not pull it, and nets over limit pins are left out
proc ::eco_centre {inst positions limit skip} {
  set xs 0
  set ys 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $limit
        || [[$iterm getMTerm] getName] in $skip} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[dict exists $positions $other_inst]} {
        lassign [dict get $positions $other_inst] x y
      } elseif {[$other_inst isPlaced]} {
        lassign [eco_pin_centre $other] x y
      } else {
        continue
      }
      incr xs $x
      incr ys $y
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  list [expr {$xs / $count}] [expr {$ys / $count}]
}

set new_insts {}
foreach name [dict keys $added] {
  lappend new_insts [$block findInst $name]
}
set positions [dict create]
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_insts {
    set centre [eco_centre $inst $positions 24 {CLK SCD SCE}]
    if {$centre ne ""} {
      dict set positions $inst $centre
    }
  }
}
# the scan tie and cells on wide nets follow whatever they reach
foreach inst $new_insts {
  if {![dict exists $positions $inst]} {
    set centre [eco_centre $inst $positions 100000 {}]
    if {$centre ne ""} {
      dict set positions $inst $centre
    }
  }
}
set core [$block getCoreArea]
dict for {inst position} $positions {
  lassign $position x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set unplaced [expr {[llength $new_insts] - [dict size $positions]}]

proc ::eco_distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  expr {abs($inst_x - $x) + abs($inst_y - $y)}
}

# scan enable from the nearest release 1.1 scan flop
set scan_flop_list {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCE] ne "NULL" && ![dict exists $added [$inst getName]]} {
    lappend scan_flop_list $inst
  }
}
foreach inst $scan_flops {
  lassign [$inst getLocation] x y
  set nearest [lindex $scan_flop_list 0]
  foreach other $scan_flop_list {
    if {[eco_distance $other $x $y] < [eco_distance $nearest $x $y]} {
      set nearest $other
    }
  }
  set net [[$nearest findITerm SCE] getNet]
  [$inst findITerm SCE] connect $net
  dict set touched [$net getName] $net
}

# clock hookups
# A clock pin whose source in the patched netlist is an existing clock joins the leaf net of that clock which clocks
# the register nearest to the cell. Leaf nets of a port are taken above every clock gate, so a new gate or ungated
# flop sits beside the ungated registers of release 1.1.
proc ::eco_leaf_nets {net} {
  set leaves [dict create]
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
        set output [$inst findITerm [expr {[regexp {^sg13g2_buf} [$master getName]] ? "X" : "Y"}]]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$master findMTerm SCD] ne "NULL"} {
        dict lappend leaves $net $inst
      }
    }
  }
  return $leaves
}

set hookups {}
foreach clock [dict get $entries clock] {
  lassign $clock name terminal kind source
  set inst [$block findInst $name]
  set iterm [$inst findITerm $terminal]
  if {$kind eq "pin"} {
    set net [[$inst findITerm $source] getNet]
    set note "net of $source"
  } else {
    if {$kind eq "port"} {
      set root [[$block findBTerm $source] getNet]
    } else {
      set root [[[$block findInst $source] findITerm GCLK] getNet]
    }
    if {[dict exists $positions $inst]} {
      lassign [dict get $positions $inst] x y
    } else {
      lassign [$inst getLocation] x y
    }
    set best ""
    dict for {leaf registers} [eco_leaf_nets $root] {
      foreach register $registers {
        if {[dict exists $added [$register getName]]} {
          continue
        }
        set distance [eco_distance $register $x $y]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $leaf $register]
        }
      }
    }
    if {$best eq ""} {
      utl::error FLW 1005 "no leaf net of $source for $name/$terminal"
    }
    lassign $best distance net register
    set note "leaf of $source beside [$register getName], [format %.1f [ord::dbu_to_microns $distance]] um"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] $net
  lappend hookups [list $name $terminal [$net getName] $note]
}

# nothing may be left open
foreach name [dict keys $added] {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getSigType] in {SIGNAL CLOCK} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 1006 "$name/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach name [dict keys $nets] {
  set net [dict get $nets $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    utl::warn FLW 1007 "net [$net getName] has a single pin"
  }
}

write_db $::env(RESULTS_DIR)/eco_1_insert.odb

# cell and net lists for the later stages
set handle [open $::env(RESULTS_DIR)/eco_added.txt w]
puts $handle [join [dict keys $added] "\n"]
close $handle
set handle [open $::env(RESULTS_DIR)/eco_removed.txt w]
puts $handle [join [lsort [dict keys $removed]] "\n"]
close $handle
set live_touched {}
foreach name [dict keys $touched] {
  if {[$block findNet $name] ne "NULL"} {
    lappend live_touched $name
  }
}
set handle [open $::env(RESULTS_DIR)/eco_touched.txt w]
puts $handle [join $live_touched "\n"]
close $handle

# report
set handle [open $::env(REPORTS_DIR)/eco_added_cells.txt w]
dict for {name kind} $added {
  puts $handle [format "%-70s %-20s %s" $name [[[$block findInst $name] getMaster] getName] $kind]
}
close $handle
set handle [open $::env(REPORTS_DIR)/eco_removed_cells.txt w]
foreach name [lsort [dict keys $removed]] {
  lassign [dict get $removed $name] name master reason
  puts $handle [format "%-70s %-22s %s" $name $master $reason]
}
close $handle

set report [open $::env(REPORTS_DIR)/eco_insert.rpt w]
lassign [lindex [dict get $entries summary] 0] - compared - structural - rebuilt - changed_count
puts $report "endpoints compared               $compared"
puts $report "cones that differ in structure   $structural"
puts $report "of those, rebuilt but equal      $rebuilt"
puts $report "endpoints changed                $changed_count"
puts $report "cells added                      [dict size $added]"
puts $report "cells removed                    [dict size $removed]"
puts $report "nets created                     $created"
puts $report "nets removed                     $removed_nets"
puts $report "nets touched                     [llength $live_touched]"
puts $report "cells left unplaced              $unplaced"

foreach {title table} [list "cells added" $added "cells removed" $removed] {
  set counts [dict create]
  dict for {name entry} $table {
    dict incr counts [expr {$title eq "cells added" ? $entry : [lindex $entry 2]}]
  }
  puts $report "\n$title\n[format "%-32s %s" kind count]"
  dict for {kind count} $counts {
    puts $report [format "%-32s %d" $kind $count]
  }
}

puts $report "\nchanged endpoints\n[format "%-8s %-70s %-16s %s" kind owner pin reason]"
foreach entry [lsort -index 1 $changed] {
  lassign $entry kind owner terminal reason
  puts $report [format "%-8s %-70s %-16s %s" $kind $owner $terminal $reason]
}

puts $report "\nclock hookups\n[format "%-70s %-12s %-50s %s" cell pin net source]"
foreach entry $hookups {
  puts $report [format "%-70s %-12s %-50s %s" {*}$entry]
}

if {[llength [dict get $entries gone]]} {
  puts $report "\nregisters only in release 1.1"
  foreach entry [dict get $entries gone] {
    puts $report [lindex $entry 1]
  }
}
close $report
utl::info FLW 1008 "[dict size $added] cells added, [dict size $removed] removed, $changed_count endpoints changed"
