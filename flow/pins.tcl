# Pin placement by interface and edge

set block [ord::get_db_block]

proc ports_matching {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc pin_group {block edge from to patterns} {
  set names [ports_matching $block $patterns]
  if {![llength $names]} {
    utl::error FLW 911 "No ports match $patterns"
  }
  set_io_pin_constraint -region $edge:$from-$to -pin_names $names -group -order
}

# Edges of the west strip and the lane rows, read from the placed macros
set core [$block getCoreArea]
set strip_right 0
set strip_top 0
set south_row_top [ord::dbu_to_microns [$core yMin]]
set north_row_bottom [ord::dbu_to_microns [$core yMax]]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    RM_IHPSG13_1P_256x32_c2_bm_bist {
      set strip_right [expr {max($strip_right, [ord::dbu_to_microns [$box xMax]])}]
      set strip_top [expr {max($strip_top, [ord::dbu_to_microns [$box yMax]])}]
    }
    RM_IHPSG13_1P_2048x64_c2_bm_bist {
      if {[$inst getOrient] eq "R0"} {
        set north_row_bottom [expr {min($north_row_bottom, [ord::dbu_to_microns [$box yMin]])}]
      } else {
        set south_row_top [expr {max($south_row_top, [ord::dbu_to_microns [$box yMax]])}]
      }
    }
  }
}
if {$strip_right == 0} {
  utl::error FLW 912 "No 256x32 macro is placed"
}

# West, from south to north: test, DFT engine data in, clock and reset, taps out, synchronizer
# The synchronizer pins face the correlator pair and the tap pins the interpolator pair, so these and the clock keep
# their distance from the top of the strip. The DFT engine's pins take what is left above the test pins.
set clock_bottom [expr {$strip_top - 1120}]
pin_group $block left 80 480 {test_mode scan_en scan_in* scan_out*}
pin_group $block left 520 [expr {$clock_bottom - 50}] {dft_*}
pin_group $block left $clock_bottom [expr {$strip_top - 1060}] {clk rst_n}
pin_group $block left [expr {$strip_top - 1010}] [expr {$strip_top - 610}] {tap_*}
pin_group $block left [expr {$strip_top - 570}] [expr {$strip_top - 250}] {sync_*}

# East, centred on the channel
set channel_middle [expr {($south_row_top + $north_row_bottom) / 2}]
pin_group $block right [expr {$channel_middle - 240}] [expr {$channel_middle + 240}] {sym_*}

# North, over the west strip
pin_group $block top 20 [expr {$strip_right - 10}] {aclk aresetn s_axi_*}
