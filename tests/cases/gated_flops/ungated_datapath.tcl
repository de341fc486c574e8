# bad input: every flop of the sharpening datapath is moved onto the root clock net, so the gated share must fail
set block [ord::get_db_block]
set root [$block findNet pix_clk]
foreach inst [$block getInsts] {
  if {[string match "u_sharpen*" [$inst getName]]} {
    set clock [$inst findITerm CLK]
    if {$clock != "NULL" && ![string match "*lgcp*" [[$inst getMaster] getName]]} {
      $clock disconnect
      $clock connect $root
    }
  }
}
