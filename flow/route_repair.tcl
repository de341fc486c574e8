set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/hoverla_shp_flow.sdc
set_dont_use $::env(DONT_USE_CELLS)

# extracted parasitics
# The global router's estimate misses the coupling of long Metal2 and Metal3 nets, so some nets come out of detailed
# routing with far more load than the earlier repairs assumed. They are repaired here against extracted values. This
# runs in the detailed router's own session, because a router that reads these wires back from a database stops on
# the short diagonal jogs at the SRAM pins (DRT-1010).
# Sign-off extracts with the same rules and scales the capacitance in the SPEF header, by 1.12 at the slow corner and
# 0.88 at the fast one, so the extraction here is written and read the same way, one file for each corner. Without
# the scaling, route 4 came to sign-off with one nand3_1 driving 0.25 pF at 3.4 ns of slew (limit 2.5 ns) and a setup
# miss of 0.106 ns behind it, and a hold miss of 0.008 ns at the fast corner. Up to commit e6765b3 the scaling was
# asked of adjust_rc, which scaled only the first round's extraction and left the second and third as extracted: in
# the third round of the clean run of commit 13ba945 the flow read 0.735 ns of slew on net12129 where sign-off read
# 0.817 ns on the same wires (0.207 pF against 0.207 x 1.12 pF).
define_process_corner -ext_model_index 0 X
proc ::extract_signoff_corners {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set raw $::env(RESULTS_DIR)/$name.raw.spef
  write_spef $raw
  set handle [open $raw]
  set text [read $handle]
  close $handle
  file delete $raw
  foreach {corner scale} {slow 1.12 fast 0.88} {
    if {[regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" scaled] != 1} {
      utl::error FLW 988 "the extracted SPEF has no capacitance unit of 1 PF"
    }
    set file $::env(RESULTS_DIR)/${name}_$corner.spef
    set handle [open $file w]
    puts -nonewline $handle $scaled
    close $handle
    read_spef -corner $corner $file
  }
}

# A net that repair_design cannot rebuffer (makeBufferedNet fails on some routed nets, and the kit has the nand3
# only at size 1) gets an sg13g2_buf_4 beside its driver that takes all its loads. The violators are read from the
# timer's own report, since OpenSTA gives no list of them, against a limit lowered by margin (a fraction) for the
# rerouting and the diodes that follow; repair_design's own margin only reaches the nets that it can rebuffer.
proc ::buffer_slew_violators {margin} {
  # the SDC's limit, the specification's 0.8 ns, is lowered for the report and set again after it
  set_max_transition [expr {0.8 * (1.0 - $margin)}] [current_design]
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set text [utl::redirectStringEnd]
  set_max_transition 0.8 [current_design]
  set nets [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
      utl::error FLW 993 "slew violator $name not found"
    }
    set net [get_nets -of_objects $pin]
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ne "SIGNAL"} {
      continue
    }

    dict set nets [$db_net getName] [list $db_net [get_full_name $net]]
  }
  set count 0
  dict for {name entry} $nets {
    lassign $entry db_net sta_name
    set driver ""
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    # an SRAM feed net (sram_feeds.tcl) runs round an SRAM to drivers in both row channels
    set cell [expr {$name in $::sram_feed_names ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
    insert_buffer -net $sta_name -buffer_cell $cell \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name slew_buffer_${::repair_round}_$count -net_name slew_buffer_${::repair_round}_${count}_net
    utl::info FLW 994 "slew buffer on $name, driven by [[$driver getInst] getName]"
    incr count
  }
  return $count
}

proc ::cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $states
}

set block [ord::get_db_block]
source $::env(FLOW_SCRIPTS)/clock_offsets.tcl
# After routing, a delay stage may also take buf_2 or buf_4, shorter steps than buf_1, so that a group that has come
# out late can move back. In the clean run of commit 13ba945 the SRAM of g_buffer[2] had a buf_8 at its pin behind
# a buf_1 (0.248 ns at slow), the first-round cell that sizes could not make any faster, and its lead fell to
# 0.195 ns, under the plan's 0.2 ns.
lappend ::offset_cells sg13g2_buf_2 sg13g2_buf_4
source $::env(FLOW_SCRIPTS)/sram_feeds.tcl
set ::offset_parasitics {}

# A leaf clock net whose far pins see a slow edge gets a copy of its buffer on the same input net, at the centre of
# the pins on the far side of the widest gap along the net's longer side. The pins keep their depth in the tree, so
# the insertion delay stays. In route 9 one leaf net of the window select spread over 216 x 242 um, and its far pin
# saw 152 ps at typical against sign-off's 150 ps.
proc ::split_slow_clock_nets {limit} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $limit} {
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      dict set nets [$net getName] $net
    }
  }
  set count 0
  dict for {name net} $nets {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]] || [llength $loads] < 2} {
      utl::warn FLW 996 "clock net $name has slow pins but no buffer to copy"
      continue
    }
    # A driver below buf_16 takes the next size instead. In the clean run of commit 13ba945 the copies of ten buf_4
    # leaves of the ungated registers' tree loaded their parents, one of them to 259 fF and 0.45 ns, after the clock
    # offsets had been set.
    set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
    set master [[$driver getMaster] getName]
    if {[dict exists $sizes $master]} {
      set larger [dict get $sizes $master]
      utl::info FLW 989 "clock net $name: [$driver getName] resized to $larger"
      $driver swapMaster [[ord::get_db] findMaster $larger]
      lappend ::offset_touched_nets $name
      incr count
      continue
    }
    set points {}
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] load_x load_y
      lappend points [list $load_x $load_y $iterm]
    }
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set cut 1
    set widest -1
    for {set index 1} {$index < [llength $points]} {incr index} {
      set gap [expr {[lindex $points $index $axis] - [lindex $points [expr {$index - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $index
      }
    }
    set first [lmap point [lrange $points 0 [expr {$cut - 1}]] {lindex $point 2}]
    set second [lmap point [lrange $points $cut end] {lindex $point 2}]
    lassign [$driver getLocation] driver_x driver_y
    set far {}
    foreach group [list $first $second] {
      set x 0
      set y 0
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] load_x load_y
        incr x $load_x
        incr y $load_y
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$far eq "" || $distance > [lindex $far 0]} {
        set far [list $distance $x $y $group]
      }
    }
    lassign $far distance x y group
    set copy [odb::dbInst_create $block [$driver getMaster] clkbuf_slew_${::repair_round}_$count]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    set copy_net [odb::dbNet_create $block clknet_slew_${::repair_round}_${count}_net]
    $copy_net setSigType CLOCK
    [$copy findITerm X] connect $copy_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $copy_net
    }
    lappend ::offset_touched_nets $name
    utl::info FLW 997 "clock net $name: [llength $group] of [llength $loads] pins moved to a copy of [$driver getName]"
    incr count
  }
  return $count
}

# Each round extracts, repairs slew, capacitance, setup (to 0.1 ns) and hold (to 0.08 ns, for the diodes and the
# rerouting that follow), and reroutes the nets of
# every new, moved or resized cell. A second round checks the rerouted nets. A larger setup margin and the buffering
# of every wire over 600 um made route 3 worse: the resizer judges each net that it has just changed without any
# wire (EST-0027), and the rerouted nets came back longer than it assumed.
proc ::repair_round {} {
  set block [ord::get_db_block]
  extract_signoff_corners 5_4_repair_$::repair_round
  set before [cell_states $block]

  global_route -start_incremental
  # The clock offset cells take their sizes again on extracted parasitics, ahead of the timing repair. In the first
  # round a group still short of its target gets more cells, whose new nets have no parasitics until the second
  # round extracts them and sizes the cells again. This comes after the start of the incremental global route,
  # which otherwise never sees the new nets: in the first try of route 7 three of them stayed without a wire.
  # Leaf clock nets with slow far pins are mended first, in the first round and again after the diodes, and the
  # offset cells take their sizes behind them. In the clean run of commit 13ba945 and in route 13 this came only in
  # the third round, whose resized leaves moved the status registers 0.11 to 0.13 ns early, too far for sizes alone.
  if {$::repair_round in {1 3}} {
    split_slow_clock_nets 0.165
  }
  foreach group [clock_offset_groups] {
    retune_clock_offset {*}$group
    if {$::repair_round == 1} {
      set_clock_offset {*}$group
    }
  }
  # The SRAM feed nets get no buffer along their length, only a stronger one beside their driver
  # (buffer_slew_violators), which keeps their route round the SRAM as it was.
  keep_sram_feeds 1
  repair_design -slew_margin 10 -cap_margin 10 -match_cell_footprint -verbose
  keep_sram_feeds 0
  buffer_slew_violators 0.05
  keep_sram_feeds 1
  repair_timing -setup_margin 0.1 -hold_margin 0.08 -skip_buffer_removal -verbose
  keep_sram_feeds 0
  detailed_placement
  check_placement -verbose

  # wires of every net on a new, moved or resized cell are removed, so that both routers take them again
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
  # and the nets around a clock offset cell that was taken out again, and any other net left without a wire
  foreach name $::offset_touched_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
  set ::offset_touched_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set touched [$net getName] $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 990 "repair round $::repair_round: [dict size $touched] nets rerouted"
  global_connect
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_route_repair.rpt
  if {[dict size $touched] == 0} {
    return 0
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
    -droute_end_iter 64 -verbose 1
  return [dict size $touched]
}

for {set ::repair_round 1} {$::repair_round <= 2} {incr ::repair_round} {
  if {[repair_round] == 0} {
    break
  }
}

# antenna rounds
# one round can leave a net over the limit when its diode lands on a new jumper, so the repair runs until the check
# is clean or four rounds have gone by
proc ::antenna_rounds {} {
  for {set round 0} {$round < 4 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
      -droute_end_iter 64 -verbose 1
  }
  utl::info FLW 991 "antenna repair ended after $round rounds"
}
antenna_rounds

# repair after the diodes
# The diodes load their nets after the timing repair: in route 8 nine pins ended at up to 0.83 ns against the 0.8 ns
# transition limit, so one more round repairs on a new extraction, and its rerouted nets get their own antenna rounds.
set ::repair_round 3
if {[repair_round] > 0} {
  antenna_rounds
}

# the flow stops on any net left without a wire; name them first
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    utl::warn FLW 992 "net [$net getName] has no wire"
    incr unrouted
  }
}
utl::info FLW 995 "$unrouted nets without a wire after the repair"
