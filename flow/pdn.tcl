# Power grid

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The block's supply pins are the TopMetal1 straps, and TopMetal2 stays free for the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Metal5 pairs run mid-row, clear of the rails' via stacks to TopMetal1 (centred on a rail, they blocked them).
add_pdn_stripe -grid core -layer Metal5 -width 1.0 -spacing 2.78 -pitch 75.6 -offset 1.39

# One TopMetal1 pair must cross the channel between the west strip and the lane rows, whose rails reach no other strap.
set block [ord::get_db_block]
set strip_right 0
set lane_left [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    RM_IHPSG13_1P_256x32_c2_bm_bist {set strip_right [expr {max($strip_right, [$box xMax])}]}
    RM_IHPSG13_1P_2048x64_c2_bm_bist {set lane_left [expr {min($lane_left, [$box xMin])}]}
  }
}
set top_pitch 75.6
set channel_middle [ord::dbu_to_microns [expr {($strip_right + $lane_left) / 2}]]
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set top_offset [expr {fmod($channel_middle - 7.0 - $core_left, $top_pitch)}]
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 6.0 -pitch $top_pitch -offset $top_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grids
# VDD! reaches only 38.8 um in from the pin edge, so the first VDD and VSS pair of Metal5 straps lies inside that band.
# The offsets put that pair at the bottom for R0 and at the top for MX; the others cross VDDARRAY! and VSS!.
set sram_straps {
  large RM_IHPSG13_1P_2048x64_c2_bm_bist R0 8.0
  large RM_IHPSG13_1P_2048x64_c2_bm_bist MX 56.0
  small RM_IHPSG13_1P_256x32_c2_bm_bist R0 8.0
  small RM_IHPSG13_1P_256x32_c2_bm_bist MX 28.0
}
foreach {size master orient offset} $sram_straps {
  set grid sram_${size}_$orient
  define_pdn_grid -name $grid -macro -cells $master -orient $orient -halo 5.0 -voltage_domains CORE
  add_pdn_stripe -grid $grid -layer Metal5 -width 4.0 -spacing 8.0 -pitch 60.0 -offset $offset
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}
