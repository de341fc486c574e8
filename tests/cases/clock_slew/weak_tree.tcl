# expect: clock-path pins over
# every pix_clk trunk stage and tree buffer swapped for a delay cell, whose weak output stage cannot drive a clock net
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(pix_clk_|clkbuf_)} [$inst getName]] && [[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    $inst swapMaster [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
  }
}
