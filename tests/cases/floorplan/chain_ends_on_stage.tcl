# expect: feeds only
# lets chain 0 end on the first stage of a synchronizer
set block [ord::get_db_block]
set stage ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL" || [[$inst findITerm Q] getNet] eq "NULL"} {
    continue
  }
  set pins [lsort -unique [lmap iterm [[[$inst findITerm Q] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName] [[$iterm getMTerm] getName]" : [continue]}
  }]]
  if {[llength $pins] == 2 && [lindex $pins 0 0] eq [lindex $pins 1 0] && [lsort [list [lindex $pins 0 1] [lindex $pins 1 1]]] eq {D SCD}} {
    set stage $inst
    break
  }
}
set port [$block findBTerm {scan_out[0]}]
$port disconnect
$port connect [[$stage findITerm Q] getNet]
