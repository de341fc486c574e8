source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)

utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -loops -generated_clocks
set report [string trim [utl::redirectStringEnd]]

# an output port without a delay is no endpoint at all, so check_setup does not count it; ports held by a tie cell
# have no path either and are left out, and so are the scan outputs, whose gate on scan_en holds them at 0 in func
# mode
proc tied {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getName] eq "scan_en"} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_tie} $master]} {
      return 1
    }
    if {[regexp {^sg13g2_and2_} $master]} {
      set net [[$driver findITerm B] getNet]
      continue
    }
    if {![regexp {^sg13g2_buf_} $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {([get_property $port slack_max] eq "INF" || [get_property $port slack_min] eq "INF")
      && ![tied [[[ord::get_db_block] findBTerm $name] getNet]]} {
    append report "\nunconstrained endpoint: output $name has no output delay"
  }
}
set report [string trim $report]
if {$report ne ""} {
  puts $report
  utl::error FLW 960 "check_setup with [file tail $::env(CHECK_SDC)]: [lindex [split $report \n] 0]"
}
utl::info FLW 961 "check_setup with [file tail $::env(CHECK_SDC)] is clean"
