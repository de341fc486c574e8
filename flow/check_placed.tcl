source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(CHECK_ODB)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}
source $::env(FLOW_SCRIPTS)/check_place.tcl
