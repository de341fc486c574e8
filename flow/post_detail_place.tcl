# buffers and tie cells added since the floorplan join the supplies
global_connect

source $::env(FLOW_SCRIPTS)/check_place.tcl
