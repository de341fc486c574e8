# share of flip-flops behind clock gates, and at most one gate on any clock path
# env: DATABASE (odb), LIBERTY (space-separated), MINIMUM_PERCENT (default 90), EDIT (a Tcl file that damages the database, for the self-test)

set minimum [expr {[info exists ::env(MINIMUM_PERCENT)] ? $::env(MINIMUM_PERCENT) : 90.0}]

foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_db $::env(DATABASE)
if {[info exists ::env(EDIT)] && $::env(EDIT) != ""} {
  source $::env(EDIT)
}

proc is_gate {master} {
  return [string match "sg13g2_*lgcp*" $master]
}

proc is_repeater {master} {
  return [regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate[0-9a-z]*)_} $master]
}

# walk from a clock input pin back to the clock port, counting gates
proc gates_on_path {iterm} {
  set gates 0
  set steps 0
  while {1} {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      error "clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is unconnected"
    }
    if {[llength [$net getBTerms]] > 0} {
      return $gates
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver == ""} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_gate $master]} {
      incr gates
      set iterm [$inst findITerm CLK]
    } elseif {[is_repeater $master]} {
      set iterm [$inst findITerm A]
    } else {
      error "clock net [$net getName] is driven by $master [$inst getName]"
    }
    incr steps
    if {$steps > 100} {
      error "clock path from [$net getName] does not reach a port"
    }
  }
}

set block [ord::get_db_block]
set total 0
set gated 0
set deepest 0

foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm == "NULL" || $iterm == ""} {
    error "register clock pin [get_full_name $pin] not found in the database"
  }
  set gates [gates_on_path $iterm]
  incr total
  if {$gates > 0} {
    incr gated
  }
  if {$gates > $deepest} {
    set deepest $gates
  }
}

# clock gates themselves must not sit behind another gate
foreach inst [$block getInsts] {
  if {[is_gate [[$inst getMaster] getName]]} {
    set gates [gates_on_path [$inst findITerm CLK]]
    if {$gates + 1 > $deepest} {
      set deepest [expr {$gates + 1}]
    }
  }
}

if {$total == 0} {
  puts "FAIL no edge-triggered registers found"
  exit 1
}

set percent [expr {100.0 * $gated / $total}]
puts [format "gated_flops %d of %d (%.1f%%), at most %d gate(s) on a clock path" $gated $total $percent $deepest]

set failed 0
if {$percent < $minimum} {
  puts [format "FAIL gated share %.1f%% is below %.1f%%" $percent $minimum]
  set failed 1
}
if {$deepest > 1} {
  puts "FAIL a clock path has $deepest gates in series"
  set failed 1
}
if {$failed} {
  exit 1
}
puts "PASS gated_flops"
