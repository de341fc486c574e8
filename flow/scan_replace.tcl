# flops become scan flops before the power grid is built, because scan_replace crashes on this kit once it exists
scan_replace

set plain {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^sg13g2_dfrbp} [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  utl::error FLW 920 "[llength $plain] flops were not replaced by scan flops, first [lindex $plain 0]"
}
