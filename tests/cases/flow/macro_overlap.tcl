# expect: FLW-0944
# moves the second SRAM onto the first
set srams [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
}]]
set first [[ord::get_db_block] findInst [lindex $srams 0]]
set second [[ord::get_db_block] findInst [lindex $srams 1]]
lassign [$first getLocation] x y
$second setPlacementStatus PLACED
$second setLocation [expr {$x + 100000}] $y
$second setPlacementStatus FIRM
