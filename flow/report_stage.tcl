source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/hoverla_shp_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics: extracted once routed, estimated before
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(REPORTS_DIR)/$::env(STAGE_NAME).spef
  write_spef $spef
  read_spef $spef
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set report [open $::env(REPORTS_DIR)/$::env(STAGE_NAME)_timing.rpt w]
puts $report "stage $::env(STAGE_NAME), func mode, $parasitics"

# slack at both corners
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach side {max min} check {setup hold} {
    set worst [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
    set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]
    puts $report [format "%-5s %-5s WNS %7.3f ns  TNS %9.3f ns  worst slack %7.3f ns" $corner $check \
      [expr {min(0.0, $worst)}] $total $worst]
  }
}

# area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts $report [format "cell area %.0f um2, macro area %.0f um2, utilization %.1f%%" $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# late clock arrival at every clock pin of registers, gates and SRAMs, slow corner
puts $report "\nlate clock arrival at the slow corner (ns)"
puts $report [format "%-8s %-9s %6s %7s %7s %7s" clock sinks count min mean max]
set groups {}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  dict lappend groups [expr {[string match sg13g2_slgcp* $cell] ? "gate" : "register"}] $pin
}
dict set groups sram [get_pins -hierarchical */A_CLK]
set arrivals {}
set latest {}
dict for {kind pins} $groups {
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    dict for {key seconds} [::clock_arrival::edges $vertex rise max] {
      lassign $key clock corner edge
      if {$corner eq "slow" && $edge eq "rise"} {
        dict lappend arrivals [list $clock $kind] [expr {$seconds * 1e9}]
        lappend latest [list [expr {$seconds * 1e9}] [get_full_name $pin]]
      }
    }
  }
}
foreach key [lsort [dict keys $arrivals]] {
  set values [dict get $arrivals $key]
  puts $report [format "%-8s %-9s %6d %7.3f %7.3f %7.3f" {*}$key [llength $values] [tcl::mathfunc::min {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}
puts $report "latest clock pins"
foreach entry [lrange [lsort -real -decreasing -index 0 $latest] 0 9] {
  puts $report [format "  %7.3f %s" {*}$entry]
}

# the two loops and the SRAM read
proc worst_path {report title args} {
  puts $report "\n$title"
  utl::redirectStringBegin
  report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {fanout cap slew} -digits 3 {*}$args
  puts $report [utl::redirectStringEnd]
}
set class_register [get_cells {u_sharpen.u_classify.pixel_class*}]
worst_path $report "class hysteresis loop" -from $class_register -to $class_register
set gain_register [get_cells {u_sharpen.u_smooth.gain*}]
worst_path $report "gain smoother loop" -from $gain_register -to $gain_register
worst_path $report "SRAM read" -from [get_pins -hierarchical */A_CLK]
worst_path $report "worst setup path" -group_path_count 1 -sort_by_slack
utl::redirectStringBegin
report_checks -path_delay min -scenes slow -digits 3
report_checks -path_delay min -scenes fast -digits 3
puts $report "\nworst hold paths\n[utl::redirectStringEnd]"

close $report
