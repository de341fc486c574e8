# the partial channel blockages steer only the global placer. They are removed here, because the detailed placer treats
# them as hard and would find no room for the read registers and tie cells that belong in the channels.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
