source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/eco_4_clock.odb
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/hoverla_shp_flow.sdc
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
source $::env(FLOW_SCRIPTS)/eco_procs.tcl
set block [ord::get_db_block]

# No routing adjustment here: the incremental global route also reroutes every release 1.1 net that crosses an
# edge it then finds overflowed, so less capacity over the SRAMs sent their Metal5 crossings round the arrays.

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
foreach {list names} [list eco_5_added.txt [dict keys $added] eco_5_touched.txt [dict keys $touched]] {
  set handle [open $::env(RESULTS_DIR)/$list w]
  puts $handle [join [lsort $names] "\n"]
  close $handle
}

