# ports in order along one edge, centred on a point; west and east run upward, north runs left to right
proc place_edge {edge centre pitch names} {
  set die [[ord::get_db_block] getDieArea]
  set width [ord::dbu_to_microns [$die dx]]
  set height [ord::dbu_to_microns [$die dy]]
  set count [llength $names]
  set first [expr {$centre - ($count - 1) * $pitch / 2.0}]
  set index 0
  foreach name $names {
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
      utl::error FLW 901 "port $name does not exist"
    }
    set along [expr {$first + $index * $pitch}]
    switch $edge {
      west {
        set along [expr {round($along / 0.42) * 0.42}]
        place_pin -pin_name $name -layer Metal3 -location [list 0 $along] -pin_size {0.8 0.3} -force_to_die_boundary
      }
      east {
        set along [expr {round($along / 0.42) * 0.42}]
        place_pin -pin_name $name -layer Metal3 -location [list $width $along] -pin_size {0.8 0.3} -force_to_die_boundary
      }
      north {
        set along [expr {round($along / 0.48) * 0.48}]
        place_pin -pin_name $name -layer Metal2 -location [list $along $height] -pin_size {0.3 0.8} -force_to_die_boundary
      }
    }
    incr index
  }
}

proc bus {name high {low 0}} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set block [ord::get_db_block]
set width [ord::dbu_to_microns [[$block getDieArea] dx]]
set height [ord::dbu_to_microns [[$block getDieArea] dy]]

# stream ports above the SRAM array, level with the input stage and the output FIFO
set sram_rows 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    set sram_height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    incr sram_rows
  }
}
set sram_rows [expr {$sram_rows / 2}]
set array_top [expr {[ord::dbu_to_microns [[$block getCoreArea] yMin]] + $sram_rows * ($sram_height + 80.0)}]
set stream_level [expr {($array_top + $height) / 2.0}]

# stream in
place_edge west $stream_level 4.2 [concat [bus s_axis_tdata 15] s_axis_tvalid s_axis_tready s_axis_tuser s_axis_tlast]

# stream out
place_edge east $stream_level 4.2 [concat [bus m_axis_tdata 15] m_axis_tvalid m_axis_tready m_axis_tuser m_axis_tlast]

# pix_clk enters over the middle SRAM channel, where its trunk runs south
place_edge north [expr {$width / 2.0 - 12.0}] 24.0 {pix_rst_n pix_clk}

# register bus, with cfg_clk and its reset at its west end
set register_ports [concat cfg_rst_n cfg_clk \
  [bus s_axil_awaddr 11] s_axil_awvalid s_axil_awready \
  [bus s_axil_wdata 31] [bus s_axil_wstrb 3] s_axil_wvalid s_axil_wready \
  [bus s_axil_bresp 1] s_axil_bvalid s_axil_bready \
  [bus s_axil_araddr 11] s_axil_arvalid s_axil_arready \
  [bus s_axil_rdata 31] [bus s_axil_rresp 1] s_axil_rvalid s_axil_rready]
place_edge north [expr {$width * 0.72}] 4.8 $register_ports

# test ports, one scan_in and scan_out pair per chain
set test_ports {scan_en test_mode}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend test_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge north [expr {$width * 0.25}] 14.4 $test_ports

# every port placed
foreach port [$block getBTerms] {
  if {[$port getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 902 "port [$port getName] has no place on the edge"
  }
}
