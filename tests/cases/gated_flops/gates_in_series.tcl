# bad input: one clock gate is clocked from another gate's output, so the check must find two gates in series
set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {[string match "*lgcp*" [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set first [lindex $gates 0]
set second [lindex $gates 1]
set clock [$second findITerm CLK]
$clock disconnect
$clock connect [[$first findITerm GCLK] getNet]
