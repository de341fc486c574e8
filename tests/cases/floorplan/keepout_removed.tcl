# expect: soft blockages, expected at least 3
# removes the soft blockages over the channel mouths
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}
