# SRAM input diodes
# The SRAM abstract gives its input pins no gate area, so the antenna checker sees nothing to protect on the nets into
# them while the layout may still break the rule. Every driven SRAM input gets an sg13g2_antennanp beside its pin.
# Tied inputs are left out, because the tie cell's own diffusion protects them.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    set tied 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [regexp {^sg13g2_tie} [[[$driver getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} {
      continue
    }
    set box [$iterm getBBox]
    set cell [odb::dbInst_create $block $diode "sram_diode_$count"]
    set y [expr {[$box yMax] > [[$inst getBBox] yMax] - 2000 ? [[$inst getBBox] yMax] + 5000 : [[$inst getBBox] yMin] - 9000}]
    $cell setLocation [expr {([$box xMin] + [$box xMax]) / 2}] $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    incr count
  }
}
utl::info FLW 980 "$count diodes placed at SRAM inputs"

# diodes at the gates that the SRAMs drive
# The abstract gives the SRAM outputs no diffusion area either, and the kit's antenna deck counts a driver only where
# a lower metal joins it, so each gate on an SRAM output net gets a diode beside it as well.
set gates 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [[$load getInst] getMaster] eq [$inst getMaster]} {
        continue
      }
      set cell [odb::dbInst_create $block $diode "sram_load_diode_$gates"]
      lassign [[$load getInst] getLocation] x y
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $net
      incr gates
    }
  }
}
utl::info FLW 981 "$gates diodes placed at gates driven by SRAM outputs"

# input port diodes
# The wire that the chip draws to an input pin charges the block's first gate as well, and the block cannot see it,
# so every input port that reaches a gate gets an sg13g2_antennanp just inside the core at its pin.
set core [$block getCoreArea]
set ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ni {SIGNAL CLOCK} || $net eq "NULL"
      || [llength [$net getITerms]] == 0} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {max([$core xMin] + 2000, min([$core xMax] - 4000, ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin] + 2000, min([$core yMax] - 6000, ([$box yMin] + [$box yMax]) / 2))}]
  set cell [odb::dbInst_create $block $diode "port_diode_$ports"]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  incr ports
}
utl::info FLW 982 "$ports diodes placed at input ports"
global_connect
detailed_placement
check_placement -verbose
