# Antenna diodes at the SRAM edges

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set pin_clearance [ord::microns_to_dbu 12.0]

proc add_diode {block master net x y} {
  set diode [odb::dbInst_create $block $master "sram_antenna_[incr ::diode_index]"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

# The SRAM abstracts carry no antenna values, so check_antennas passes nets that break the rule in the GDS. Each
# SRAM input gets a diode beside its pin, and each gate that an SRAM output drives gets one beside the gate.
set ::diode_index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set facing_south [expr {[$inst getOrient] eq "R0"}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set y [expr {$facing_south ? [$box yMin] - $pin_clearance : [$box yMax] + $pin_clearance}]
      add_diode $block $diode_master $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load getInst] eq $inst || ![$load isInputSignal]} {
          continue
        }
        lassign [[$load getInst] getLocation] x y
        add_diode $block $diode_master $net $x $y
      }
    }
  }
}
puts "SRAM antenna diodes: $::diode_index"

global_connect
detailed_placement
check_placement -verbose
