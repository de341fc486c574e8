# Last transition fix on a routed database, as an ECO of its own. Not part of the build: tried on release 1.2's
# first routed database (record Release 1.2 layout, section Transition miss), where the detailed router stopped on
# DRT-1010, a short non-orthogonal jog that it had itself left at some SRAM driver and port pins and cannot read back
# from a database.
# The route repair's last antenna rounds come after its last repair round, so a net that the third round rebuilt
# and whose diodes came after it is never measured again: in release 1.2's first route, net15654 (a buf_1 from
# repair_design driving a buffer 240 um away, with two late diodes) reached sign-off at 1.302 ns against 0.8 ns.
# Here the routed database is extracted as sign-off extracts it, each signal net with a pin over the limit less
# MARGIN gets an sg13g2_buf_4 beside its driver that takes all its loads (as the route repair's
# buffer_slew_violators does), the nets of the new and moved cells are routed again, antennas are repaired until
# clean, and the violators are read once more.
# env: ROUTE_FIX_INPUT, ROUTE_FIX_OUTPUT (databases), ROUTE_FIX_JOGS (optional list of nets), ROUTE_FIX_PIN_NETS
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ROUTE_FIX_INPUT)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/hoverla_shp_flow.sdc
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set margin 0.05

# extraction as sign-off's: one file a corner, capacitance scaled by 1.12 at slow and 0.88 at fast
define_process_corner -ext_model_index 0 X
proc extract_signoff_corners {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set raw $::env(RESULTS_DIR)/$name.raw.spef
  write_spef $raw
  set handle [open $raw]
  set text [read $handle]
  close $handle
  file delete $raw
  foreach {corner scale} {slow 1.12 fast 0.88} {
    if {[regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" scaled] != 1} {
      utl::error FLW 1101 "the extracted SPEF has no capacitance unit of 1 PF"
    }
    set file $::env(RESULTS_DIR)/${name}_$corner.spef
    set handle [open $file w]
    puts -nonewline $handle $scaled
    close $handle
    read_spef -corner $corner $file
  }
}

# signal nets with a pin over the limit lowered by the margin, with their drivers
proc slew_violators {margin} {
  set_max_transition [expr {0.8 * (1.0 - $margin)}] [current_design]
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set text [utl::redirectStringEnd]
  set_max_transition 0.8 [current_design]
  set nets [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.e]+\s+([-0-9.e]+)\s+-[0-9.e]+\s+\(VIOLATED\)} $line -> name slew]} {
      continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
      utl::error FLW 1102 "slew violator $name not found"
    }
    set net [get_nets -of_objects $pin]
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver ""
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver ne ""} {
      dict set nets [$db_net getName] [list [get_full_name $net] $driver $name $slew]
    }
  }
  return $nets
}

proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $states
}

extract_signoff_corners 5_3_fix
set violators [slew_violators $margin]
if {![dict size $violators]} {
  utl::info FLW 1103 "no signal net over [expr {0.8 * (1.0 - $margin)}] ns; the routed database is unchanged"
  write_db $::env(ROUTE_FIX_OUTPUT)
  exit
}

set before [cell_states $block]
global_route -start_incremental
# the route stage has filled the rows; the fill makes room for the new cells and comes back after them
remove_fillers
set count 0
dict for {name entry} $violators {
  lassign $entry sta_name driver pin slew
  lassign [[$driver getInst] getLocation] x y
  insert_buffer -net $sta_name -buffer_cell sg13g2_buf_4 \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name slew_fix_$count -net_name slew_fix_${count}_net
  utl::info FLW 1104 "slew fix buffer on $name, driven by [[$driver getInst] getName] ($pin at $slew ns)"
  incr count
}
detailed_placement
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# every net on a new or moved cell is routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# The detailed router stops (DRT-1010) on a short non-orthogonal jog that it left itself at some SRAM driver and port
# pins, once it reads that wiring back from a database. The nets that an earlier attempt named (ROUTE_FIX_JOGS, one
# name a line) are routed again with the others.
set jogs 0
if {[info exists ::env(ROUTE_FIX_JOGS)] && [file exists $::env(ROUTE_FIX_JOGS)]} {
  set handle [open $::env(ROUTE_FIX_JOGS)]
  foreach name [lsort -unique [split [string trim [read $handle]] "\n"]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 1111 "net $name of an earlier DRT-1010 not found"
    }
    if {![dict exists $touched $name]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set touched $name $net
      incr jogs
    }
  }
  close $handle
}
# with ROUTE_FIX_PIN_NETS set, every net on an SRAM pin or a port, where the router leaves such jogs, is routed again
if {[info exists ::env(ROUTE_FIX_PIN_NETS)] && $::env(ROUTE_FIX_PIN_NETS)} {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [dict exists $touched [$net getName]]} {
      continue
    }
    set at_pin [expr {[llength [$net getBTerms]] > 0}]
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set at_pin 1
      }
    }
    if {$at_pin} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set touched [$net getName] $net
      incr jogs
    }
  }
}
utl::info FLW 1105 "$count buffers, [dict size $touched] nets routed again, $jogs of them for jogs"
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_fix.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_fix_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_fix.log \
  -droute_end_iter 64 -verbose 1
for {set round 0} {$round < 4 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_fix_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_fix.log \
    -droute_end_iter 64 -verbose 1
}
utl::info FLW 1106 "antenna repair after the fix ended after $round rounds"

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    utl::warn FLW 1107 "net [$net getName] has no wire"
    incr unrouted
  }
}
if {$unrouted} {
  utl::error FLW 1108 "$unrouted nets without a wire after the fix"
}

extract_signoff_corners 5_3_fix_after
set left [slew_violators 0.0]
dict for {name entry} $left {
  utl::warn FLW 1109 "net $name still over 0.8 ns: [lindex $entry 2] at [lindex $entry 3] ns"
}
utl::info FLW 1110 "[dict size $left] signal nets over 0.8 ns after the fix"
write_db $::env(ROUTE_FIX_OUTPUT)
