# expect: port s_axis_tvalid is on the east side
# moves a stream input port to the east edge
set block [ord::get_db_block]
set pin [lindex [[$block findBTerm s_axis_tvalid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [[$block getDieArea] xMax]
set y [[$block findBTerm s_axis_tvalid] getBBox]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {$width - 800}] [$y yMin] $width [$y yMax]
