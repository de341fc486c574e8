# Release 1.2's route repair: release 1.1's rounds (route_repair.tcl), then slew rounds on the wires that they leave.
# The third round of route_repair.tcl repairs on an extraction made before it. A buffer that it adds drives a new
# net, which the resizer judges without any wire (EST-0027), and the antenna rounds that follow it put diodes on such
# nets. Nothing extracts them again before sign-off. In release 1.2's first layout that round's fanout15656, a buf_1,
# drove a buffer 240 um away, with two diodes on the net, at 1.302 ns of slew against the specification's 0.8 ns.
# Each slew round extracts again, gives every net over the limit less a margin of 5% an sg13g2_buf_4 beside its
# driver (buffer_slew_violators, which takes all its loads and keeps the route), places the new cells, reroutes the
# nets of every new, moved or resized cell and runs the antenna rounds on them. The rounds end when a round finds no
# net over, or after three.
# The extraction writes every wire again without its patches (the router's fills for minimum area), so every
# extraction here is followed by a detailed route, which writes them back, as in the rounds of route_repair.tcl.
# This runs in the detailed router's own session for the reason given in route_repair.tcl (DRT-1010).
source $::env(FLOW_SCRIPTS)/route_repair.tcl

# a slew round's number continues the repair rounds' (buffer and net names carry it)
proc ::slew_round {} {
  set block [ord::get_db_block]
  extract_signoff_corners 5_4_repair_$::repair_round
  set before [cell_states $block]
  global_route -start_incremental
  set count [buffer_slew_violators 0.05]
  if {$count == 0} {
    global_route -end_incremental
    utl::info FLW 982 "slew round $::repair_round: no net over the limit less 5%"
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
      -droute_end_iter 64 -verbose 1
    return 0
  }
  detailed_placement
  check_placement -verbose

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
  utl::info FLW 980 "slew round $::repair_round: $count buffers, [dict size $touched] nets rerouted"
  global_connect
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_round.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
    -droute_end_iter 64 -verbose 1
  antenna_rounds
  return $count
}

set ::slew_buffers 0
for {set ::repair_round 4} {$::repair_round <= 6} {incr ::repair_round} {
  set ::slew_buffers [slew_round]
  if {$::slew_buffers == 0} {
    break
  }
}
# three rounds that all found nets over the limit leave the third round's buffers unchecked until sign-off
if {$::slew_buffers > 0} {
  utl::warn FLW 981 "the last slew round added $::slew_buffers buffers, which no round checked again"
}

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    utl::warn FLW 992 "net [$net getName] has no wire"
    incr unrouted
  }
}
utl::info FLW 995 "$unrouted nets without a wire after the slew rounds"
