# expect: FLW-0946
# takes the array supply of one SRAM off the grid
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm VDDARRAY!] disconnect
    break
  }
}
