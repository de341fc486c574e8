# Clock offsets
# The plan clocks each SRAM 0.3 ns (SRAM_CLOCK_LEAD) before its read registers at the slow corner, and balances the
# two clocks within 0.1 ns at the registers that exchange data. The branch stages of clock_trunk.tcl move an arrival
# in steps of about 0.1 ns, the four status registers that send to cfg_clk share the ungated registers' tree, which
# clocked them 0.224 ns before the cfg_clk registers that read them (route 6), and the lone ungated registers of a
# tap hang on one buf_4 without a tree. So three kinds of clock pins get cells of their own in front of them:
# - each SRAM clock pin, against the mean of its own read registers less SRAM_CLOCK_LEAD;
# - each net of status registers, against the mean of the cfg_clk registers that take their data;
# - the lone ungated registers of each tap, against the mean of all pix_clk registers.
# After the tree (post_cts.tcl, placement parasitics), set_clock_offset gives each a buffer that drives the pins and,
# ahead of it, delay cells, until the slow arrival is within CLOCK_OFFSET_TOLERANCE of the target. After detailed
# routing (route_repair.tcl, extracted parasitics, in each repair round) retune_clock_offset picks the cells' sizes
# again and, in the first round, set_clock_offset adds cells where a group is still short, since the placement
# estimate reads the ungated tree about 0.1 ns later than extraction does (route 6).
# Cells and nets are named clock_offset_*; insert_buffer appends a number to each name.

set ::offset_drivers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set ::offset_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}
# the command that refreshes parasitics after an edit; empty once the design is routed and extracted
if {![info exists ::offset_parasitics]} {
  set ::offset_parasitics {}
}
# names of the nets around cells taken out again
set ::offset_touched_nets {}

proc ::refresh_offset_parasitics {} {
  if {$::offset_parasitics ne ""} {
    eval $::offset_parasitics
  }
}

proc ::slow_arrival {pin} {
  sta::find_timing_cmd 0
  return [arrival_of $pin]
}

# the arrival at a pin on timing that is up to date
proc ::arrival_of {pin} {
  set vertex [lindex [$pin vertices] 0]
  dict for {key seconds} [::clock_arrival::edges $vertex rise max] {
    lassign $key clock corner edge
    if {$corner eq "slow" && $edge eq "rise"} {
      return [expr {$seconds * 1e9}]
    }
  }
  utl::error FLW 961 "no clock arrival at [get_full_name $pin] at the slow corner"
}

proc ::mean_slow_arrival {pins} {
  if {![llength $pins]} {
    utl::error FLW 967 "no clock pin to take a mean arrival of"
  }
  sta::find_timing_cmd 0
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [arrival_of $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc ::clock_pin_of {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

proc ::is_offset_cell {inst} {
  string match clock_offset_* [$inst getName]
}

proc ::net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the net ahead of any offset cells that drive a db net
proc ::offset_root {net} {
  while {[set driver [net_driver $net]] ne "" && [is_offset_cell [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# register clock pins below a db net, through offset cells
proc ::offset_loads {net} {
  set iterms {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_offset_cell $inst]} {
      lappend iterms {*}[offset_loads [[$inst findITerm X] getNet]]
    } else {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# the groups and their targets: a list of {name pins target}
proc ::clock_offset_groups {} {
  set groups {}

  # each SRAM against the mean of its read registers, which take A_DOUT without another register between
  set count 0
  foreach clock_pin [get_pins -hierarchical */A_CLK] {
    set macro [get_cells -of_objects $clock_pin]
    set readers {}
    foreach end [get_fanout -from [get_pins [get_full_name $macro]/A_DOUT*] -endpoints_only -flat] {
      set pin [clock_pin_of [get_cells -of_objects $end]]
      if {$pin ne ""} {
        lappend readers $pin
      }
    }
    if {![llength $readers]} {
      utl::error FLW 963 "SRAM [get_full_name $macro] has no read register"
    }
    lappend groups [list sram$count [list $clock_pin] \
      [expr {[mean_slow_arrival [lsort -unique $readers]] - $::env(SRAM_CLOCK_LEAD)}]]
    incr count
  }

  # the pix_clk registers that send to cfg_clk, one group for each net of the tree that clocks them, against the
  # cfg_clk registers that take their data
  set senders [dict create]
  set readers {}
  foreach path [find_timing_paths -from [get_clocks pix_clk] -to [get_clocks cfg_clk] -group_path_count 100000 \
                  -endpoint_path_count 16 -unique_paths_to_endpoint] {
    set launch [clock_pin_of [get_cells -of_objects [get_property $path startpoint]]]
    set capture [clock_pin_of [get_cells -of_objects [get_property $path endpoint]]]
    if {$launch eq "" || $capture eq ""} {
      continue
    }
    set root [offset_root [[sta::sta_to_db_pin $launch] getNet]]
    dict set senders [$root getName] [get_full_name $launch] $launch
    lappend readers $capture
  }
  if {![dict size $senders]} {
    utl::error FLW 964 "no register sends from pix_clk to cfg_clk"
  }
  set target [mean_slow_arrival [lsort -unique $readers]]
  set count 0
  dict for {root pins} $senders {
    lappend groups [list status$count [dict values $pins] $target]
    incr count
  }

  # the lone ungated registers of each tap against the mean of the pix_clk registers
  set register_pins [all_registers -clock pix_clk -clock_pins]
  set pin_of [dict create]
  foreach pin $register_pins {
    dict set pin_of [sta::sta_to_db_pin $pin] $pin
  }
  set target ""
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![string match pix_clk_*_lone_net [$net getName]]} {
      continue
    }
    if {$target eq ""} {
      set target [mean_slow_arrival $register_pins]
    }
    set pins {}
    foreach iterm [offset_loads $net] {
      if {![dict exists $pin_of $iterm]} {
        utl::error FLW 968 "[[$iterm getInst] getName] on [$net getName] is not a pix_clk register"
      }
      lappend pins [dict get $pin_of $iterm]
    }
    lappend groups [list lone$count $pins $target]
    incr count
  }
  return $groups
}

proc ::new_clock_cell {master pins name} {
  # insert_buffer appends a number to the names that it is given, so the cell's own name is returned
  set inst [insert_buffer -buffer_cell $master -load_pins $pins -buffer_name $name -net_name ${name}_net]
  if {$inst eq ""} {
    utl::error FLW 965 "insert_buffer did not add $name"
  }
  [[[sta::sta_to_db_inst $inst] findITerm X] getNet] setSigType CLOCK
  refresh_offset_parasitics
  return [get_full_name $inst]
}

# removes one cell that this script added; remove_buffers with an empty list would take every buffer
proc ::remove_clock_cell {name} {
  set cells [get_cells $name]
  if {[llength $cells] != 1} {
    utl::error FLW 966 "cannot find the clock cell $name to remove"
  }
  # the nets on both sides, one of which remains, for the router to take again
  foreach iterm [[sta::sta_to_db_inst $cells] getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend ::offset_touched_nets [[$iterm getNet] getName]
    }
  }
  remove_buffers $cells
  refresh_offset_parasitics
}

# gives cell the master, of those listed, that brings pins nearest target; returns the distance
proc ::nearest_master {cell masters pins target} {
  set best ""
  foreach master $masters {
    replace_cell $cell $master
    refresh_offset_parasitics
    set distance [expr {abs($target - [mean_slow_arrival $pins])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $master
      set best_distance $distance
    }
  }
  replace_cell $cell $best
  refresh_offset_parasitics
  return $best_distance
}

# delays the clock of pins (all on one net) until their mean slow arrival is within the tolerance of target: a
# buffer that drives them (whichever of buf_4, buf_8 and buf_16 comes nearest), and ahead of it delay cells, each
# the largest that does not pass the target by more than the tolerance. A cell that leaves the pins further from
# the target than they were is taken out again.
proc ::set_clock_offset {name pins target} {
  set tolerance $::env(CLOCK_OFFSET_TOLERANCE)
  set before [mean_slow_arrival $pins]
  if {$target - $before > $tolerance} {
    set drive [new_clock_cell [lindex $::offset_drivers 0] $pins clock_offset_${name}_drive]
    if {[nearest_master $drive $::offset_drivers $pins $target] >= $target - $before} {
      remove_clock_cell $drive
    } else {
      set input [get_pins $drive/A]
      set stage 0
      while {$target - [mean_slow_arrival $pins] > $tolerance && $stage < 8} {
        set gap [expr {$target - [mean_slow_arrival $pins]}]
        set cell [new_clock_cell [lindex $::offset_cells 0] $input clock_offset_${name}_$stage]
        foreach master $::offset_cells {
          replace_cell $cell $master
          refresh_offset_parasitics
          if {$target - [mean_slow_arrival $pins] >= -$tolerance} {
            break
          }
        }
        if {abs($target - [mean_slow_arrival $pins]) >= $gap} {
          remove_clock_cell $cell
          break
        }
        set input [get_pins $cell/A]
        incr stage
      }
    }
  }
  utl::info FLW 962 [format "clock offset %s: %d pins from %.3f to %.3f ns, target %.3f ns" $name [llength $pins] \
    $before [mean_slow_arrival $pins] $target]
}

# picks again the size of each offset cell in front of pins, from the pins upwards, each for the arrival nearest
# the target; no cell is added or removed
proc ::retune_clock_offset {name pins target} {
  set before [mean_slow_arrival $pins]
  set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
  set chain {}
  while {[set driver [net_driver $net]] ne "" && [is_offset_cell [$driver getInst]]} {
    lappend chain [[$driver getInst] getName]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  foreach cell $chain {
    nearest_master $cell [expr {$cell eq [lindex $chain 0] ? $::offset_drivers : $::offset_cells}] $pins $target
  }
  utl::info FLW 969 [format "clock offset %s: %d pins, %d cells, from %.3f to %.3f ns, target %.3f ns" $name \
    [llength $pins] [llength $chain] $before [mean_slow_arrival $pins] $target]
}
