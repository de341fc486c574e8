set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]

# line buffers, in the order of their names
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    lappend srams [list [$inst getName] $inst]
  }
}
set srams [lsort -dictionary -index 0 $srams]
if {[llength $srams] == 0 || [llength $srams] % 2} {
  utl::error FLW 910 "expected the line-buffer SRAMs in pairs, found [llength $srams]"
}

# rows of two at the south, pins facing north
set row_channel 80.0
set column_channel 100.0
set master [[lindex $srams 0 1] getMaster]
set sram_width [ord::dbu_to_microns [$master getWidth]]
set sram_height [ord::dbu_to_microns [$master getHeight]]
set site_width 0.48
set row_height 3.78
set centre [expr {($core_left + $core_right) / 2.0}]
set left_column [expr {floor(($centre - $column_channel / 2.0 - $sram_width) / $site_width) * $site_width}]
set right_column [expr {ceil(($centre + $column_channel / 2.0) / $site_width) * $site_width}]

set index 0
foreach entry $srams {
  lassign $entry name inst
  set row [expr {$index / 2}]
  set x [expr {$index % 2 ? $right_column : $left_column}]
  set y [expr {$core_bottom + ceil($row * ($sram_height + $row_channel) / $row_height) * $row_height}]
  place_macro -macro_name $name -location [list $x $y] -orientation MX
  [$block findInst $name] setPlacementStatus FIRM
  incr index
}

# side channels for the write bus
set side_channel [expr {$left_column - $core_left}]
if {$side_channel < 60.0} {
  utl::error FLW 911 "west and east SRAM channels are [format %.1f $side_channel] um, under 60 um"
}
