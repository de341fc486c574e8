proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {reason} {
  puts "FAIL insertion_delay: $reason"
  exit 1
}

set database [env_or DATABASE ""]
set sdc [env_or SDC constraints/hoverla_shp_func.sdc]
set limit [env_or LIMIT_NS 2.7]
# the plan's clocking: the two trees within 0.1 ns at the registers that exchange data, and each SRAM 0.3 ns ahead
# of its read registers at the slow corner
set balance_limit [env_or BALANCE_LIMIT_NS 0.1]
set sram_lead [env_or SRAM_LEAD_NS 0.3]
set sram_lead_tolerance [env_or SRAM_LEAD_TOLERANCE_NS 0.1]
set spef_slow [env_or SPEF_SLOW ""]
set spef_fast [env_or SPEF_FAST ""]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist
set corners {slow fast}
set liberty [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib ${sram_lib}_slow_1p08V_125C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib ${sram_lib}_fast_1p32V_m55C.lib]]

foreach file [list $database $sdc {*}[dict get $liberty slow] {*}[dict get $liberty fast]] {
  if {$file eq "" || ![file readable $file]} {
    fail "cannot read '$file' (DATABASE, SDC or Liberty)"
  }
}
if {($spef_slow eq "") != ($spef_fast eq "")} {
  fail "give both SPEF_SLOW and SPEF_FAST, or neither"
}

# one session, both corners
define_corners {*}$corners
foreach corner $corners {
  foreach file [dict get $liberty $corner] {
    read_liberty -corner $corner $file
  }
}
read_db $database
set block [ord::get_db_block]

# clock network from the ports, through repeaters and gates
proc is_repeater {master} {
  regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate[0-9a-z]*)_} $master
}

proc is_clock_gate {master} {
  string match sg13g2_*lgcp_* $master
}

set repeaters 0
set visited [dict create]
set clock_drivers [dict create]
set nets {}
foreach port {pix_clk cfg_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "clock port $port is missing or unconnected"
  }
  lappend nets [$bterm getNet]
  dict set clock_drivers $port 1
}
while {[llength $nets]} {
  set nets [lassign $nets net]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set clock_drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || !([is_repeater $master] || [is_clock_gate $master])} {
      continue
    }
    incr repeaters [is_repeater $master]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}

# the functional SDC propagates the clocks only once the tree is built
set tree_built [expr {$repeaters > 0}]
set ::clock_tree_built $tree_built
read_sdc $sdc
if {$tree_built} {
  foreach clock [all_clocks] {
    if {![$clock is_propagated]} {
      set_propagated_clock $clock
    }
  }
  puts "clock tree: $repeaters buffers and inverters, propagated clocks"
} else {
  puts "NOTE the database has no clock tree, so every arrival is ideal"
}

if {$spef_slow ne ""} {
  read_spef -corner slow $spef_slow
  read_spef -corner fast $spef_fast
  puts "parasitics: $spef_slow, $spef_fast"
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set bare {}
  set others 0
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {[dict exists $clock_drivers $name]} {
      lappend bare $name
    } elseif {[string match " *" $line] && $name ne ""} {
      incr others
    }
  }
  if {[llength $bare]} {
    fail "[llength $bare] clock nets have no parasitics in the SPEF, first driven by [lindex $bare 0]"
  }
  if {$others} {
    puts "NOTE $others other drivers have no parasitics in the SPEF"
  }
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics: estimated from placement with the platform's wire RC at both corners"
}

# sinks: register and SRAM clock pins, and the gates' own clock pins
set sinks {}
foreach pin [all_registers -clock_pins] {
  lappend sinks [get_full_name $pin]
}
set gate_pins {}
foreach cell [get_cells -hierarchical *] {
  if {[is_clock_gate [get_property $cell ref_name]]} {
    lappend gate_pins [get_full_name $cell]/CLK
  }
}
lappend sinks {*}$gate_pins
set sinks [lsort -unique $sinks]

sta::find_timing_cmd 1

# An ideal clock reaches its pins at the SDC's latency, which timing paths report. The pins' own arrivals would
# include the delay of the unbuffered clock nets, which timing ignores until the tree is built.
proc ideal_latency {clock corner} {
  upvar #0 ideal ideal
  if {![info exists ideal($clock,$corner)]} {
    set ends [find_timing_paths -corner $corner -path_delay max -to [get_clocks $clock] -group_path_count 1 \
      -endpoint_path_count 1]
    if {![llength $ends]} {
      fail "no timing path ends on $clock at the $corner corner"
    }
    set ideal($clock,$corner) [sta::time_sta_ui [[lindex $ends 0] target_clk_delay]]
  }
  return $ideal($clock,$corner)
}

# late arrival of the rising clock at a pin, less the edge time at the source, per corner
proc arrivals {pin} {
  set found [dict create]
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> corner clock mark kind]} {
      continue
    }
    if {$kind eq "ideal"} {
      set latency [ideal_latency $clock $corner]
    } else {
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set latency [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
    }
    if {![dict exists $found $corner] || $latency > [dict get $found $corner]} {
      dict set found $corner $latency
    }
  }
  $paths finish
  return $found
}

set arrival [dict create]
set missing {}
foreach name $sinks {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    lappend missing $name
    continue
  }
  set found [arrivals $pin]
  foreach corner $corners {
    if {![dict exists $found $corner]} {
      lappend missing $name
      break
    }
  }
  dict set arrival $name $found
}

set failures {}
if {[llength $missing]} {
  lappend failures "[llength $missing] clock pins have no clock arrival, first [lindex $missing 0]"
}

set flops 0
set srams 0
foreach name $sinks {
  if {[string match */A_CLK $name]} {
    incr srams
  } elseif {[lsearch -exact $gate_pins $name] < 0} {
    incr flops
  }
}
puts "clock pins: $flops flip-flops, [llength $gate_pins] clock gates, $srams SRAMs"
puts "FIGURE clock_pins [llength $sinks]"

foreach corner $corners {
  set worst -1e30
  set worst_pin ""
  set over 0
  dict for {name found} $arrival {
    if {![dict exists $found $corner]} {
      continue
    }
    set value [dict get $found $corner]
    if {$value > $worst} {
      set worst $value
      set worst_pin $name
    }
    if {$value > $limit} {
      incr over
    }
  }
  if {$worst_pin eq ""} {
    fail "no clock pin has an arrival at the $corner corner"
  }
  puts [format "latest clock arrival at %s: %.3f ns at %s" $corner $worst $worst_pin]
  puts [format "FIGURE insertion_delay_%s_ns %.3f" $corner $worst]
  if {$over} {
    lappend failures [format "%d clock pins over %.2f ns at the %s corner, worst %.3f ns at %s" $over $limit $corner $worst $worst_pin]
  }
}

# register pairs that exchange data between the two clocks
proc clock_pin_of {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock]} {
      return [get_full_name $pin]
    }
  }
  return ""
}

set pairs [dict create]
set exchange [dict create]
foreach {from to} {pix_clk cfg_clk cfg_clk pix_clk} {
  set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -group_path_count 100000 \
    -endpoint_path_count 16 -unique_paths_to_endpoint]
  foreach end $ends {
    set launch [clock_pin_of [[[[$end path] start_path] pin] instance]]
    set capture [get_full_name [[$end target_clk_path] pin]]
    if {$launch ne "" && [dict exists $arrival $launch] && [dict exists $arrival $capture]} {
      dict set pairs "$launch $capture" 1
      # the registers on either side, for the balance of the two trees; a gate's clock pin (the end of a clock
      # gating check) is not a register
      dict set exchange "$from $to" launch $launch 1
      if {[lsearch -exact $gate_pins $capture] < 0} {
        dict set exchange "$from $to" capture $capture 1
      }
    }
  }
}
puts "register pairs between pix_clk and cfg_clk: [dict size $pairs]"
if {![dict size $pairs]} {
  puts "NOTE no register pair exchanges data between pix_clk and cfg_clk, so their skew is not measured"
}
foreach corner $corners {
  if {![dict size $pairs]} {
    break
  }
  set worst 0.0
  set worst_pair ""
  foreach pair [dict keys $pairs] {
    lassign $pair launch capture
    if {![dict exists $arrival $launch $corner] || ![dict exists $arrival $capture $corner]} {
      continue
    }
    set skew [expr {[dict get $arrival $capture $corner] - [dict get $arrival $launch $corner]}]
    if {$worst_pair eq "" || abs($skew) > abs($worst)} {
      set worst $skew
      set worst_pair "$launch to $capture"
    }
  }
  puts [format "largest skew between the clocks at %s (capture less launch): %.3f ns, %s" $corner $worst $worst_pair]
  puts [format "FIGURE crossing_skew_%s_ns %.3f" $corner $worst]
}

proc mean_arrival {pins corner} {
  upvar #0 arrival arrival
  set sum 0.0
  set count 0
  foreach name $pins {
    if {[dict exists $arrival $name $corner]} {
      set sum [expr {$sum + [dict get $arrival $name $corner]}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : "none"}]
}

# Balance of the two trees at the registers that exchange data (the plan: within 0.1 ns): the mean arrival at the
# registers that capture from the other clock, less the mean at the registers that launch to them, in each direction
foreach {from to} {pix_clk cfg_clk cfg_clk pix_clk} {
  if {![dict exists $exchange "$from $to" launch] || ![dict exists $exchange "$from $to" capture]} {
    lappend failures "no register pair from $from to $to was found, so the balance of the trees is not measured"
    continue
  }
  set launches [dict keys [dict get $exchange "$from $to" launch]]
  set captures [dict keys [dict get $exchange "$from $to" capture]]
  foreach corner $corners {
    set launch_mean [mean_arrival $launches $corner]
    set capture_mean [mean_arrival $captures $corner]
    set balance [expr {$capture_mean - $launch_mean}]
    puts [format "%s to %s at %s: %d launch registers at %.3f ns, %d capture registers at %.3f ns, apart %.3f ns" \
      $from $to $corner [llength $launches] $launch_mean [llength $captures] $capture_mean $balance]
    puts [format "FIGURE balance_%s_to_%s_%s_ns %.3f" [string range $from 0 2] [string range $to 0 2] $corner $balance]
    if {abs($balance) > $balance_limit} {
      lappend failures [format "the %s registers that take data from %s clock %.3f ns from their senders at %s, %s" \
        $to $from $balance $corner [format "more than %.2f ns" $balance_limit]]
    }
  }
}

# SRAM clocks against their read registers, which take A_DOUT without another register between
set sram_pins {}
set read_pins {}
foreach name $sinks {
  if {![string match */A_CLK $name]} {
    continue
  }
  lappend sram_pins $name
  set macro [string range $name 0 end-6]
  foreach end [get_fanout -from [get_pins $macro/A_DOUT*] -endpoints_only -flat] {
    set pin [clock_pin_of [$end instance]]
    if {$pin ne ""} {
      lappend read_pins $pin
    }
  }
}
set read_pins [lsort -unique $read_pins]
puts "SRAM clock pins: [llength $sram_pins], their read registers: [llength $read_pins]"
if {![llength $sram_pins] || ![llength $read_pins]} {
  puts "NOTE no SRAM with read registers was found, so their clock offset is not measured"
}

foreach corner $corners {
  set srams [mean_arrival $sram_pins $corner]
  set readers [mean_arrival $read_pins $corner]
  if {$srams ne "none" && $readers ne "none"} {
    puts [format "FIGURE sram_clock_offset_%s_ns %.3f" $corner [expr {$srams - $readers}]]
  }
}

# The plan clocks each SRAM 0.3 ns before its read registers at the slow corner. Once the tree is built, each SRAM's
# lead over the mean of its own read registers must lie within SRAM_LEAD_TOLERANCE_NS of that. With ideal clocks
# every pin has the same latency, so the lead is not judged.
foreach name $sram_pins {
  set macro [string range $name 0 end-6]
  set readers {}
  foreach end [get_fanout -from [get_pins $macro/A_DOUT*] -endpoints_only -flat] {
    set pin [clock_pin_of [$end instance]]
    if {$pin ne ""} {
      lappend readers $pin
    }
  }
  set readers [lsort -unique $readers]
  if {![llength $readers] || ![dict exists $arrival $name slow]} {
    lappend failures "SRAM $macro has no read register or no clock arrival"
    continue
  }
  set lead [expr {[mean_arrival $readers slow] - [dict get $arrival $name slow]}]
  puts [format "SRAM %s at slow: clock %.3f ns, %d read registers at %.3f ns, lead %.3f ns" $macro \
    [dict get $arrival $name slow] [llength $readers] [mean_arrival $readers slow] $lead]
  if {!$tree_built} {
    continue
  }
  if {abs($lead - $sram_lead) > $sram_lead_tolerance} {
    lappend failures [format "SRAM %s clocks %.3f ns before its read registers at the slow corner, not %.2f +- %.2f ns" \
      $macro $lead $sram_lead $sram_lead_tolerance]
  }
}
if {!$tree_built && [llength $sram_pins]} {
  puts "NOTE clocks are ideal, so the SRAMs' lead over their read registers is not judged"
}

if {[llength $failures]} {
  fail [join $failures "; "]
}
puts "PASS insertion_delay"
