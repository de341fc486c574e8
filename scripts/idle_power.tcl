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
puts "POWER standard_cell_w [expr {$total - $macro - $pad}]"
puts "POWER macro_w $macro"
puts "POWER annotated_pct [expr {100.0 * $annotated / ($annotated + $missing)}]"
