# expect: FLW-0947
# removes the vias that join the grid to the Metal4 supply pins of one SRAM
set sram ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram [$inst getBBox]
    break
  }
}
foreach net {VDD VSS} {
  foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] && [$box xMin] >= [$sram xMin] && [$box xMax] <= [$sram xMax]
          && [$box yMin] >= [$sram yMin] && [$box yMax] <= [$sram yMax]
          && [[[$box getBlockVia] getBottomLayer] getName] eq "Metal4"} {
        odb::dbSBox_destroy $box
      }
    }
  }
}
