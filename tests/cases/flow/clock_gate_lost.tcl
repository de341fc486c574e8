# expect: FLW-0939
# removes one clock gate, as a flow step that swept it would
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    odb::dbInst_destroy $inst
    break
  }
}
