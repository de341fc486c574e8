set block [ord::get_db_block]
set findings 0

# placement
if {[catch {check_placement -verbose} message]} {
  utl::warn FLW 940 "check_placement: $message"
  incr findings
}

# macros
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    utl::warn FLW 941 "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
    incr findings
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::warn FLW 942 "macro [$inst getName] lies outside the core"
    incr findings
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    utl::warn FLW 943 "macro [$inst getName] is off the manufacturing grid at ($x, $y)"
    incr findings
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      utl::warn FLW 944 "macros [$first getName] and [$second getName] overlap"
      incr findings
    }
  }
}
if {![llength $macros]} {
  utl::warn FLW 945 "the design has no macro"
  incr findings
}

# the clock gates are instantiated in the RTL and barred from new use (DONT_USE_CELLS), so every one of the netlist's
# must still be here.
set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
set expected [regexp -all -line {^\s*sg13g2_slgcp_1\s} [read $netlist]]
close $netlist
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    incr gates
  }
}
if {$gates != $expected || $gates == 0} {
  utl::warn FLW 939 "$gates clock gates placed, the netlist has $expected"
  incr findings
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ne "POWER" && $kind ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      utl::warn FLW 946 "[$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      incr findings
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    utl::warn FLW 947 "check_power_grid on $net: $message"
    incr findings
  }
}

if {$findings} {
  utl::error FLW 949 "placed design has $findings findings"
}
utl::info FLW 948 "placement, macros, $gates clock gates and supplies are clean"
