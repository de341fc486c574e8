foreach file $::env(LIBERTY) {
  read_liberty $file
}
read_verilog $::env(NETLIST)
link_design hoverla_shp
read_sdc $::env(SDC)
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  with_output_to_variable parasitics { report_parasitic_annotation }
  if {[regexp {Found (\d+) unannotated drivers} $parasitics -> bare] && $bare > 0} {
    puts "NOTE $bare drivers have no parasitics in $::env(SPEF)"
  }
} else {
  puts "NOTE no SPEF, so wires add no capacitance"
}

read_saif -scope hoverla_shp_tb/dut $::env(SAIF)
with_output_to_variable annotation { report_activity_annotation }
puts $annotation
set annotated 0
set missing 0
foreach line [split $annotation "\n"] {
  if {![regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
    continue
  }
  if {$source eq "unannotated"} {
    incr missing $count
  } else {
    incr annotated $count
  }
}
if {$annotated == 0} {
  error "no pin has activity from $::env(SAIF)"
}

report_power

# groups: total, sequential, combinational, clock, macro, pad, each internal, switching, leakage, total
set groups [sta::design_power [sta::cmd_scene]]
set total [lindex $groups 3]
set macro [lindex $groups 19]
set pad [lindex $groups 23]
set standard [expr {$total - $macro - $pad}]
puts "POWER standard_cell_w $standard"
puts "POWER macro_w $macro"
puts "POWER annotated_pct [expr {100.0 * $annotated / ($annotated + $missing)}]"
foreach {index name} {4 sequential 8 combinational 12 clock 16 macro 20 pad 0 total} {
  puts "POWER group_$name [lrange $groups $index [expr {$index + 3}]]"
}

# clock network
# Trunk stages and taps are picked out by name, because the wide gate's buffer beside each tap hangs on the same
# trunk net and connectivity cannot tell them apart. Every other cell is classed by its place on the clock path.
proc trace_clock {port roles} {
  global group
  set queue [list [get_nets $port] trunk]
  while {[llength $queue]} {
    set queue [lassign $queue net state]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set inst [get_cells -of_objects $pin]
      set name [get_full_name $inst]
      set next ""
      if {[get_property $inst is_memory] || [get_property $inst is_macro]} {
        continue
      } elseif {[get_property $inst is_clock_gate]} {
        set role gate
        set next gated
      } elseif {[get_property $pin is_register_clock]} {
        set role [expr {$state eq "gated" ? "gated_register" : "register"}]
      } elseif {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
        if {$state eq "gated"} {
          set role branch
          set next gated
        } elseif {$state eq "trunk" && [regexp "^${port}_(trunk_\[0-9\]+|tap_\[a-z0-9\]+)\$" $name]} {
          set role trunk
          set next trunk
        } else {
          set role tree
          set next tree
        }
      } else {
        puts "NOTE $port reaches [get_full_name $pin], which stays with the logic"
        continue
      }
      if {[dict exists $group $name]} {
        error "$name is reached twice from the clock ports"
      }
      dict set group $name [dict get $roles $role]
      if {$next ne ""} {
        foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
          set load_net [get_nets -quiet -of_objects $output]
          # an open output, as on the tree builder's dummy loads, gives NULL rather than an empty list
          if {$load_net ne "" && $load_net ne "NULL"} {
            lappend queue $load_net $next
          }
        }
      }
    }
  }
}

set group [dict create]
trace_clock pix_clk {trunk pix_trunk tree pix_tree gate pix_gates branch pix_branches
  gated_register pix_gated_registers register pix_ungated_registers}
trace_clock cfg_clk {trunk cfg_tree tree cfg_tree gate cfg_tree branch cfg_tree
  gated_register cfg_registers register cfg_registers}

# power by group
set labels {
  pix_trunk "pix_clk trunk and taps"
  pix_tree "pix_clk tree above the gates"
  pix_gates "pix_clk clock gates"
  pix_branches "pix_clk gated branches"
  pix_gated_registers "pix_clk registers behind gates"
  pix_ungated_registers "pix_clk ungated registers"
  cfg_tree "cfg_clk tree, gates and branches"
  cfg_registers "cfg_clk registers"
  hold "hold buffers"
  logic "logic and data buffers"
}
set sums [dict create]
foreach key [dict keys $labels] {
  dict set sums $key {0 0.0 0.0}
}
set scene [sta::cmd_scene]
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical] || [get_property $inst is_memory] || [get_property $inst is_macro]} {
    continue
  }
  set name [get_full_name $inst]
  # the hold repair names its buffers hold<number>
  set key [expr {[dict exists $group $name] ? [dict get $group $name]
    : [regexp {^hold[0-9]+$} $name] ? "hold" : "logic"}]
  lassign [sta::instance_power $inst $scene] internal switching leakage
  lassign [dict get $sums $key] cells dynamic static
  dict set sums $key [list [incr cells] [expr {$dynamic + $internal + $switching}] [expr {$static + $leakage}]]
}

# Setting DROP_GROUP leaves that group out, so that the sum check can be shown to fail.
if {[info exists ::env(DROP_GROUP)]} {
  dict unset sums $::env(DROP_GROUP)
}

dict for {key sum} $sums {
  puts "GROUP $key $sum [dict get $labels $key]"
}

puts [format "\n%-34s %6s %12s %12s %7s" Group Cells "Dynamic uW" "Leakage uW" Share]
set added 0.0
dict for {key sum} $sums {
  lassign $sum cells dynamic static
  puts [format "%-34s %6d %12.1f %12.2f %6.1f%%" [dict get $labels $key] $cells [expr {$dynamic * 1e6}] \
    [expr {$static * 1e6}] [expr {100.0 * ($dynamic + $static) / $standard}]]
  set added [expr {$added + $dynamic + $static}]
}
puts [format "%-34s %6s %25.1f %6.1f%%" "sum of groups" "" [expr {$added * 1e6}] [expr {100.0 * $added / $standard}]]
