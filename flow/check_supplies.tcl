set findings 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $kind)} {
      utl::warn FLW 950 "[$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      incr findings
    }
  }
}
# cells are not placed yet, so the grid is judged against the SRAMs alone
foreach net {VDD VSS} {
  if {[catch {check_power_grid -floorplanning -net $net} message]} {
    utl::warn FLW 951 "check_power_grid on $net: $message"
    incr findings
  }
}
if {$findings} {
  utl::error FLW 952 "power grid has $findings findings"
}
