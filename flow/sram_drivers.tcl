# SRAM input drivers
# The write bus and the address reach all four SRAMs, whose input pins lie along their top edges and span 785 um each.
# A net that crosses the array to reach them all arrived with 1.35 ns of slew at an SRAM pin in sign-off, against the
# macro's limit of 0.595 ns, because the resizer buffers such a net on its own Steiner estimate, which runs short of
# the routed wire. Every driven SRAM input therefore gets a driver of its own, placed just above its pin, so that the
# last wire is a few microns long whatever the router makes of the rest. Timing repair runs without buffer removal
# (SKIP_BUFFER_REMOVAL), so that it keeps them. They are not dont_touch, because hold repair must be free to buffer
# the nets that feed them. Tied inputs and the clock are left alone. This runs ahead of detailed placement, which
# legalizes the new cells.
set block [ord::get_db_block]
set driver [[ord::get_db] findMaster sg13g2_buf_2]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set tied 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [regexp {^sg13g2_tie} [[[$other getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} {
      continue
    }
    set pin [$iterm getBBox]
    set name sram_driver_$count
    set cell [odb::dbInst_create $block $driver $name]
    set output [odb::dbNet_create $block ${name}_net]
    # two rows above a pin on the top edge, or three rows below one on the bottom edge
    if {[$pin yMax] > [$box yMax] - 2000} {
      set y [expr {[$box yMax] + 2 * $row_height}]
    } else {
      set y [expr {[$box yMin] - 3 * $row_height}]
    }
    $cell setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] $y
    $cell setPlacementStatus PLACED
    $iterm disconnect
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $output
    $iterm connect $output
    incr count
  }
}
if {$count == 0} {
  utl::error FLW 985 "no SRAM input found for a driver"
}
global_connect
utl::info FLW 986 "$count drivers placed at SRAM inputs"
