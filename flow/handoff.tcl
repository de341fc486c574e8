source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set dir $::env(HANDOFF_DIR)
set step $::env(HANDOFF_STEP)

# parasitics
# One extraction with the kit's rules serves every corner. The slow and fast files scale its capacitance by 1.12 and
# 0.88 in the SPEF header, as sign-off does, and the typical file keeps it as extracted.
if {$step eq "views"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $dir/extracted.spef
  set handle [open $dir/extracted.spef]
  set text [read $handle]
  close $handle
  file delete $dir/extracted.spef
  foreach {corner scale} {slow 1.12 fast 0.88 typ 1} {
    set count [regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" scaled]
    if {$count != 1} {
      utl::error FLW 970 "the extracted SPEF has no capacitance unit of 1 PF"
    }
    set handle [open $dir/hoverla_shp_$corner.spef w]
    puts -nonewline $handle $scaled
    close $handle
  }
}

# timing model
# The writer must be the first timing command of its session, because any earlier update (the port budgets of the
# SDC ask for one) left its clock-to-output arcs up to 0.1 ns above static timing of the same design. It reads the
# resolved copy of the SDC without the assumed input drivers, so that its arcs start at the ports.
if {$step in {model_slow model_fast}} {
  set corner [string range $step 6 end]
  read_spef $dir/hoverla_shp_$corner.spef
  set handle [open $dir/hoverla_shp_func.sdc]
  set lines [lsearch -all -inline -not -glob [split [read $handle] "\n"] set_driving_cell*]
  close $handle
  set handle [open $dir/model_$corner.sdc w]
  puts $handle [join $lines "\n"]
  close $handle
  read_sdc $dir/model_$corner.sdc
  file delete $dir/model_$corner.sdc
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -scene $corner $dir/hoverla_shp_$corner.lib
  exit
}

# constraints with the port budgets resolved against this tree, so that the copies need no helper script
set ::clock_tree_built 1
set mode [expr {$step eq "shift" ? "shift" : "func"}]
read_spef $dir/hoverla_shp_slow.spef
read_sdc $::env(CONSTRAINTS_DIR)/hoverla_shp_$mode.sdc
write_sdc -no_timestamp $dir/hoverla_shp_$mode.sdc
if {$step eq "shift"} {
  exit
}

write_verilog -remove_cells [find_physical_only_masters] $dir/hoverla_shp.v

# abstract with the pins' antenna figures
# The LEF writer gives no antenna figures, so each pin gets the gate area and the diffusion area of the cells on its
# net inside the block, summed from the cell LEFs. An input pin that reaches a gate must have a diode behind it.
set gate_area [dict create]
set diff_area [dict create]
foreach lef $::env(SC_LEF) {
  set handle [open $lef]
  set macro ""
  set pin ""
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      set pin ""
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    } elseif {$pin ne "" && [regexp {^\s*ANTENNAGATEAREA\s+([0-9.]+)} $line -> value]} {
      dict lappend gate_area $macro/$pin $value
    } elseif {$pin ne "" && [regexp {^\s*ANTENNADIFFAREA\s+([0-9.]+)} $line -> value]} {
      dict lappend diff_area $macro/$pin $value
    }
  }
  close $handle
}

set figures [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {SIGNAL CLOCK} || [$bterm getNet] eq "NULL"} {
    continue
  }
  set gates 0.0
  set diffusion 0.0
  set diodes 0
  foreach iterm [[$bterm getNet] getITerms] {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {[dict exists $gate_area $key]} {
      set gates [expr {$gates + [tcl::mathop::+ {*}[dict get $gate_area $key]]}]
    }
    if {[dict exists $diff_area $key]} {
      set diffusion [expr {$diffusion + [tcl::mathop::+ {*}[dict get $diff_area $key]]}]
    }
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      incr diodes
    }
  }
  if {[$bterm getIoType] eq "INPUT" && $gates > 0 && $diodes == 0} {
    utl::error FLW 971 "input port [$bterm getName] reaches a gate and has no diode"
  }
  dict set figures [$bterm getName] [list $gates $diffusion]
}

write_abstract_lef -bloat_occupied_layers $dir/abstract.lef
set handle [open $dir/abstract.lef]
set lines [split [read $handle] "\n"]
close $handle
file delete $dir/abstract.lef
set handle [open $dir/hoverla_shp.lef w]
set pin ""
set patched 0
foreach line $lines {
  puts $handle $line
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    continue
  }
  if {$pin ne "" && [regexp {^\s*USE\s+(SIGNAL|CLOCK)\s*;} $line] && [dict exists $figures $pin]} {
    lassign [dict get $figures $pin] gates diffusion
    if {$diffusion > 0} {
      puts $handle [format "    ANTENNADIFFAREA %.4f ;" $diffusion]
    }
    if {$gates > 0} {
      puts $handle "    ANTENNAMODEL OXIDE1 ;"
      puts $handle [format "    ANTENNAGATEAREA %.4f ;" $gates]
    }
    incr patched
    set pin ""
  }
}
close $handle
if {$patched != [dict size $figures]} {
  utl::error FLW 972 "antenna figures written for $patched of [dict size $figures] pins"
}
utl::info FLW 973 "antenna figures written for $patched pins"
