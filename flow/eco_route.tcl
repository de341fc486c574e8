source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/eco_4_clock.odb
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/hoverla_shp_flow.sdc
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

# Metal5 over the SRAMs carries the supply straps every 18.9 um, and the SRAMs block Metal1 to Metal4, so a net
# routed across an SRAM must jog across the straps on Metal5. The global route gets no Metal5 capacity over an
# SRAM, short of its pin edge, so that the new routes keep to the channels.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pin_edge 4000
  set lower [expr {[$inst getOrient] eq "MX" ? [$box yMin] : [$box yMin] + $pin_edge}]
  set upper [expr {[$inst getOrient] eq "MX" ? [$box yMax] - $pin_edge : [$box yMax]}]
  set_global_routing_region_adjustment [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns $lower] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns $upper]] -layer Metal5 -adjustment 1.0
}

# cells and nets of the ECO
set added [dict create]
foreach list {eco_added.txt eco_clock_added.txt} {
  set handle [open $::env(RESULTS_DIR)/$list]
  while {[gets $handle name] >= 0} {
    dict set added $name 1
  }
  close $handle
}
set touched [dict create]
set handle [open $::env(RESULTS_DIR)/eco_touched.txt]
while {[gets $handle name] >= 0} {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
close $handle
foreach name [dict keys $added] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    dict unset added $name
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
utl::info FLW 1040 "[dict size $added] new cells, [dict size $touched] new or changed nets"

# Repair may change only what the ECO added: every other net is dont_touch, and so is every release 1.1 cell that
# has no pin on a new or changed net, so that the paths of release 1.1 keep their margins. A cell at the edge of a
# changed cone stays free, because the resizer cannot put a hold buffer in front of a dont_touch pin (RSZ-3006);
# the stage reports any such cell that repair resizes.
proc ::hold_release_1_1 {block added touched hold} {
  foreach inst [$block getInsts] {
    if {[dict exists $added [$inst getName]] || [[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    set edge 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $touched [$net getName]]} {
        set edge 1
        break
      }
    }
    $inst setDoNotTouch [expr {$hold && !$edge}]
  }
  foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && [$net getSigType] in {SIGNAL CLOCK}} {
      $net setDoNotTouch $hold
    }
  }
}

# A net whose pins changed in an earlier stage is unknown to the incremental global route, which reroutes only the
# nets that change in its own session: a reconnect of the same pins left u_front.line_words[93] with its old local
# guides, and the detailed router took it across an SRAM on Metal5. Each such net is therefore made again under its
# own name, with its pins, type and rule, inside the incremental session.
proc ::reroute {block touched} {
  global_route -start_incremental
  set renewed [dict create]
  dict for {name net} $touched {
    set iterms [$net getITerms]
    set bterms [$net getBTerms]
    set type [$net getSigType]
    set rule [$net getNonDefaultRule]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    odb::dbNet_destroy $net
    set net [odb::dbNet_create $block $name]
    $net setSigType $type
    if {$rule ne "NULL"} {
      $net setNonDefaultRule $rule
    }
    foreach iterm $iterms {
      $iterm connect $net
    }
    foreach bterm $bterms {
      $bterm connect $net
    }
    dict set renewed $name $net
  }
  global_connect
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
    -droute_end_iter 64 -verbose 1
  return $renewed
}

# sign-off's extraction, written and read per corner as the route repair of release 1.1 does
define_process_corner -ext_model_index 0 X
proc ::extract_corners {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set raw $::env(RESULTS_DIR)/$name.raw.spef
  write_spef $raw
  set handle [open $raw]
  set text [read $handle]
  close $handle
  file delete $raw
  foreach {corner scale} {slow 1.12 fast 0.88} {
    if {[regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" scaled] != 1} {
      utl::error FLW 1041 "the extracted SPEF has no capacitance unit of 1 PF"
    }
    set file $::env(RESULTS_DIR)/${name}_$corner.spef
    set handle [open $file w]
    puts -nonewline $handle $scaled
    close $handle
    read_spef -corner $corner $file
  }
}

proc ::cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $states
}

proc ::legalise_new {block added new} {
  set moving [dict create]
  foreach name $new {
    dict set moving $name 1
  }
  set states [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $added [$inst getName]] || [dict exists $moving [$inst getName]]} {
      continue
    }
    dict set states [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  check_placement -verbose
  dict for {name status} $states {
    [$block findInst $name] setPlacementStatus $status
  }
}

# SRAM diodes
# The SRAM abstract has no antenna figures, so release 1.1 puts an sg13g2_antennanp beside every driven SRAM input
# and beside every gate that an SRAM output drives (pre_global_route.tcl). The test inputs were tied then and got
# none; now driven, each gets its diode here, and so does each new load on an SRAM output.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes {}
proc ::has_diode {net inst} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      lassign [[$iterm getInst] getLocation] x y
      lassign [$inst getLocation] inst_x inst_y
      if {abs($x - $inst_x) + abs($y - $inst_y) < 20000} {
        return 1
      }
    }
  }
  return 0
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $touched [$net getName]]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      set y [expr {[$box yMax] > [$macro_box yMax] - 2000 ? [$macro_box yMax] + 5000 : [$macro_box yMin] - 9000}]
      set cell [odb::dbInst_create $block $diode eco_sram_diode_[llength $diodes]]
      $cell setLocation [expr {([$box xMin] + [$box xMax]) / 2}] $y
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $net
      lappend diodes [$cell getName]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || ![dict exists $added [[$load getInst] getName]]
            || [has_diode $net [$load getInst]]} {
          continue
        }
        set cell [odb::dbInst_create $block $diode eco_sram_load_diode_[llength $diodes]]
        $cell setLocation {*}[[$load getInst] getLocation]
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $net
        lappend diodes [$cell getName]
      }
    }
  }
}
foreach name $diodes {
  dict set added $name 1
}
utl::info FLW 1047 "[llength $diodes] diodes at SRAM pins"

# Slew, capacitance and fanout are repaired on placement estimates, so that the long test nets are buffered before
# the first route. Timing waits for extracted parasitics: on estimates the unchanged scan paths of release 1.1 read
# up to 0.14 ns of hold violation that sign-off's extraction does not show, and the repair cannot touch them.
estimate_parasitics -placement
set before [cell_states $block]
hold_release_1_1 $block $added $touched 1
repair_design -slew_margin 15 -cap_margin 15 -verbose
hold_release_1_1 $block $added $touched 0
set ::resized {}
set new $diodes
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
legalise_new $block $added $new
foreach name $new {
  dict set added $name 1
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
utl::info FLW 1048 "[llength $new] cells added before routing"

# first route of the new and changed nets
set touched [reroute $block $touched]
write_db $::env(RESULTS_DIR)/eco_5_route.odb

# repair rounds on extracted parasitics, new cells and nets only
proc ::repair_round {block round added touched} {
  extract_corners eco_5_repair_$round
  set before [cell_states $block]
  hold_release_1_1 $block $added $touched 1
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  # Release 1.1's worst fast hold slack is 0.079 ns, so the margin stays under it: the repair then works on the
  # ECO's own paths and does not chase a release 1.1 path that it may not change.
  repair_timing -setup_margin 0.1 -hold_margin 0.06 -skip_buffer_removal -verbose
  hold_release_1_1 $block $added $touched 0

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
