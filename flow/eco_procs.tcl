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
