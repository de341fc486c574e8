# keep-out around the SRAMs, narrow on the pin edge so that the read registers sit close to A_DOUT
cut_rows -halo_width_x 10 -halo_width_y 4

# channel geometry from the placed SRAMs
set block [ord::get_db_block]
set left {}
set right {}
set bottoms {}
set tops {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend left [ord::dbu_to_microns [$box xMin]]
  lappend right [ord::dbu_to_microns [$box xMax]]
  lappend bottoms [ord::dbu_to_microns [$box yMin]]
  lappend tops [ord::dbu_to_microns [$box yMax]]
}
set bottoms [lsort -real -unique $bottoms]
set tops [lsort -real -unique $tops]
set array_left [tcl::mathfunc::min {*}$left]
set array_right [tcl::mathfunc::max {*}$right]
set array_top [lindex $tops end]
set middle_left [lindex [lsort -real -unique $right] 0]
set middle_right [lindex [lsort -real -unique $left] end]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]

# row channels are partly blocked, so that they hold little besides the read registers, input drivers and hold delays.
# Other logic there would take the tracks that the 120 read bits of each row need to leave the channel.
foreach top [lrange $tops 0 end-1] bottom [lrange $bottoms 1 end] {
  create_blockage -region [list $array_left $top $array_right $bottom] -max_density 25
}

# vertical channels for read data and the write bus
create_blockage -region [list $middle_left $core_bottom $middle_right $array_top] -max_density 25
create_blockage -region [list $core_left $core_bottom $array_left $array_top] -max_density 40
create_blockage -region [list $array_right $core_bottom $core_right $array_top] -max_density 40

# every read bit turns toward the window where the vertical channels open into the core, so the placer is kept out
# of these mouths
set mouth 40.0
create_blockage -soft -region [list $middle_left $array_top $middle_right [expr {$array_top + $mouth}]]
create_blockage -soft -region [list $core_left $array_top $array_left [expr {$array_top + $mouth}]]
create_blockage -soft -region [list $array_right $array_top $core_right [expr {$array_top + $mouth}]]
