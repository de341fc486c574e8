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

# The incremental global route takes as changed only the nets that change in its own session, so a net whose pins
# changed in an earlier stage kept its old local guides (the detailed router then took u_front.line_words[93] across an
# SRAM on Metal5). Each such net is therefore made again under its own name, with its pins, type and rule, inside the
# session. That global route also reroutes untouched nets that the new ones crowd and destroys their wiring (897
# release 1.1 nets in one probe, 97 of them clock nets), and the detailed router then routes them afresh. The wiring
# of each clock net that the ECO does not change is therefore kept aside while it runs and comes back with the net's
# own guides. Signal nets are left to it: with all wiring kept, the detailed router stalled at about 2,200 violations.
proc ::reroute {block touched} {
  set guides [net_guides $block]
  set kept [detach_wiring $block $touched]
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
  attach_wiring $kept
  restore_guides $block $guides $renewed
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
    -droute_end_iter 64 -verbose 1
  return $renewed
}

proc ::detach_wiring {block touched} {
  set kept {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [dict exists $touched [$net getName]] || [$net getSigType] ne "CLOCK"} {
      continue
    }
    $wire detach
    lappend kept [list $net $wire]
  }
  return $kept
}

proc ::attach_wiring {kept} {
  foreach entry $kept {
    lassign $entry net wire
    set old [$net getWire]
    if {$old ne "NULL"} {
      odb::dbWire_destroy $old
    }
    $wire attach $net
  }
  utl::info FLW 1052 "[llength $kept] untouched nets keep their wiring"
}

proc ::guide_list {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  return $guides
}

proc ::net_guides {block} {
  set guides [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      dict set guides [$net getName] [guide_list $net]
    }
  }
  return $guides
}

# a net lists its guides in the reverse order of their creation
proc ::set_guides {net guides} {
  $net clearGuides
  foreach guide [lreverse $guides] {
    lassign $guide layer via_layer x_min y_min x_max y_max congested jumper on_term
    set new [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x_min $y_min $x_max $y_max] $congested]
    $new setIsJumper $jumper
    $new setIsConnectedToTerm $on_term
  }
}

proc ::restore_guides {block guides renewed} {
  set restored 0
  dict for {name old} $guides {
    if {[dict exists $renewed $name]} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    if {[guide_list $net] ne $old} {
      set_guides $net $old
      incr restored
    }
  }
  utl::info FLW 1051 "$restored untouched nets given their own guides back"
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
