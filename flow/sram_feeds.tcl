# SRAM feed nets
# A net that feeds SRAM drivers in both row channels runs round an SRAM, about 270 um. Where hold repair put a delay
# cell on one, the cell drove all of it, past the slew limit, and the incremental global route of the route repair
# stopped on such a net with GRT-0183 (heap underflow in 3D maze routing). These nets are kept from the resizer,
# whose hold repair then delays those SRAM inputs behind their drivers. They are released again between repairs,
# because the antenna repair must be able to add diodes to them and the route repair its slew buffers.
proc ::sram_feed_nets {} {
  if {![info exists ::sram_feed_names]} {
    set ::sram_feed_names {}
    foreach net [[ord::get_db_block] getNets] {
      set heights {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match sram_driver_* [[$iterm getInst] getName]]} {
          lappend heights [ord::dbu_to_microns [lindex [[$iterm getInst] getLocation] 1]]
        }
      }
      if {[llength $heights] > 1 && [tcl::mathfunc::max {*}$heights] - [tcl::mathfunc::min {*}$heights] > 100.0} {
        lappend ::sram_feed_names [$net getName]
      }
    }
    utl::info FLW 977 "[llength $::sram_feed_names] nets feed SRAM drivers in both row channels"
  }
  set nets {}
  foreach name $::sram_feed_names {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

proc ::keep_sram_feeds {keep} {
  foreach net [sram_feed_nets] {
    $net setDoNotTouch $keep
  }
}
