proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {reason} {
  puts "FAIL clock_slew: $reason"
  exit 1
}

set database [env_or DATABASE ""]
set mode [env_or MODE func]
set corner [env_or CORNER slow]
set sdc [env_or SDC constraints/hoverla_shp_$mode.sdc]
set spef [env_or SPEF ""]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist
set liberty [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib ${sram_lib}_slow_1p08V_125C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib ${sram_lib}_fast_1p32V_m55C.lib]]

if {![dict exists $liberty $corner]} {
  fail "unknown corner '$corner'"
}
foreach file [list $database $sdc $spef {*}[dict get $liberty $corner]] {
  if {$file eq "" || ![file readable $file]} {
    fail "cannot read '$file' (DATABASE, SDC, SPEF or Liberty)"
  }
}

foreach file [dict get $liberty $corner] {
  read_liberty $file
}
read_db $database
set block [ord::get_db_block]
if {[info exists ::env(EDIT)]} {
  source $::env(EDIT)
}

set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef

# the limit as the SDC sets it
set written [file join [file dirname [file normalize $database]] clock_slew_$mode.sdc]
write_sdc -no_timestamp $written
set limit ""
set handle [open $written]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^set_max_transition\s+([0-9.]+)\s+\[current_design\]} $line -> value]} {
    set limit $value
  }
}
close $handle
file delete $written
if {$limit eq ""} {
  fail "$sdc sets no max transition on the design"
}

# clock network from the ports, through repeaters and gates
proc is_repeater {master} {
  regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate[0-9a-z]*)_} $master
}

proc is_clock_gate {master} {
  string match sg13g2_*lgcp_* $master
}

set pins {}
set visited [dict create]
set nets {}
foreach port {pix_clk cfg_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "clock port $port is missing or unconnected"
  }
  lappend pins [get_ports $port]
  lappend nets [$bterm getNet]
}
set repeaters 0
set sinks 0
while {[llength $nets]} {
  set nets [lassign $nets net]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      fail "no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
    }
    lappend pins $pin
    if {![$iterm isInputSignal]} {
      continue
    }
    if {!([is_repeater $master] || [is_clock_gate $master])} {
      incr sinks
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
if {$repeaters == 0} {
  fail "the database has no clock tree"
}

# slew at every pin of the tree
set worst 0.0
set worst_pin ""
set over {}
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || ![string is double $slew]} {
    fail "no slew at [get_full_name $pin]"
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} {
    lappend over [list [get_full_name $pin] $slew]
  }
}
puts "clock tree ($mode, $corner): [llength $pins] pins, $repeaters repeaters, $sinks clock sinks"
puts [format "worst clock-path slew %.3f ns at %s, limit %.3f ns" $worst $worst_pin $limit]
puts [format "FIGURE clock_path_slew_%s_%s_ns %.3f" $mode $corner $worst]
if {[llength $over]} {
  foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 9] {
    puts [format "  %-70s %.3f" {*}$entry]
  }
  fail "[llength $over] clock-path pins over $limit ns in $mode at $corner"
}
puts "PASS clock_slew $mode $corner"
