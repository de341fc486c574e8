source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/eco_5_route.odb
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/hoverla_shp_flow.sdc
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
source $::env(FLOW_SCRIPTS)/eco_procs.tcl
set block [ord::get_db_block]
set ::offset_parasitics {}
source $::env(FLOW_SCRIPTS)/clock_offsets.tcl

# No routing adjustment here: the incremental global route also reroutes every release 1.1 net that crosses an
# edge it then finds overflowed, so less capacity over the SRAMs sent their Metal5 crossings round the arrays.

# cells and nets of the ECO, as the route stage left them
set added [dict create]
set handle [open $::env(RESULTS_DIR)/eco_5_added.txt]
while {[gets $handle name] >= 0} {
  dict set added $name 1
}
close $handle
set touched [dict create]
set handle [open $::env(RESULTS_DIR)/eco_5_touched.txt]
while {[gets $handle name] >= 0} {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
close $handle
set ::resized {}

# repair rounds on extracted parasitics
# Slew and capacitance are repaired on the ECO's own nets only. Timing is repaired everywhere, because the detailed
# router can move release 1.1 signal wires next to the new ones, and only new delay can mend such a path. The hold
# margin is that of release 1.1's route repair, just above its worst fast hold slack (+0.079 ns), so that no path
# is left below it. The setup margin stays well under release 1.1's worst setup slack (+0.397 ns), so a path that
# the router left alone keeps its cells.
proc ::repair_round {block round added touched} {
  extract_corners eco_5_repair_$round
  set before [cell_states $block]

  # The engine's status registers send to cfg_clk like release 1.1's four status registers, but sit on the engine's
  # gated tree, about 0.6 ns before the cfg_clk registers that read them. In the first round they get delay cells
  # of their own in front of them, from release 1.1's clock offset procedures, against the same target. Release
  # 1.1's own offset groups are left as they are.
  if {$round == 1} {
    foreach group [clock_offset_groups] {
      lassign $group name pins target
      if {![string match status* $name]} {
        continue
      }
      set new 1
      foreach pin $pins {
        if {![dict exists $added [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
          set new 0
        }
      }
      if {$new} {
        set_clock_offset memtest_$name $pins $target
      }
    }
  }
  hold_release_1_1 $block $added $touched 1
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  hold_release_1_1 $block $added $touched 0
  repair_timing -setup_margin 0.1 -hold_margin 0.08 -skip_buffer_removal -verbose

  # new buffers join the ECO; old cells stay locked while they are legalised
  set new {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend new $name
    } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      if {![dict exists $added $name]} {
        utl::warn FLW 1042 "repair resized the release 1.1 cell $name to [[$inst getMaster] getName]"
        lappend ::resized $name
      }
      lappend new $name
    }
  }
  if {[llength $new] == 0} {
    return [list 0 $added $touched]
  }
  legalise_new $block $added $new
  set changed [dict create]
  foreach name $new {
    dict set added $name 1
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
        dict set changed [$net getName] $net
      }
    }
  }
  utl::info FLW 1043 "repair round $round: [llength $new] cells added or changed, [dict size $changed] nets rerouted"
  dict for {name net} [reroute $block $changed] {
    dict set touched $name $net
  }
  return [list [llength $new] $added $touched]
}

for {set round 1} {$round <= 2} {incr round} {
  lassign [repair_round $block $round $added $touched] count added touched
  if {$count == 0} {
    break
  }
}

# antennas, on the ECO's nets as in release 1.1 for up to four rounds
for {set round 0} {$round < 4 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
    -droute_end_iter 64 -verbose 1
}
utl::info FLW 1044 "antenna repair ended after $round rounds"

# what the ECO left
set handle [open $::env(RESULTS_DIR)/eco_route_added.txt w]
puts $handle [join [dict keys $added] "\n"]
close $handle
set handle [open $::env(REPORTS_DIR)/eco_resized_cells.txt w]
puts $handle [join [lsort -unique $::resized] "\n"]
close $handle
utl::info FLW 1049 "[llength [lsort -unique $::resized]] release 1.1 cells resized by the repair"
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    utl::warn FLW 1045 "net [$net getName] has no wire"
    incr unrouted
  }
}
if {$unrouted > 0} {
  utl::error FLW 1046 "$unrouted nets without a wire after the ECO"
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
