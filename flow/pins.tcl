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

# AXI pins stay over the west strip, read from the placed 256x32 macros
set strip_right 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
    set strip_right [expr {max($strip_right, [ord::dbu_to_microns [[$inst getBBox] xMax]])}]
  }
}
if {$strip_right == 0} {
  utl::error FLW 912 "No 256x32 macro is placed"
}

# West, from south to north: test, DFT engine data in, clock and reset, taps out, synchronizer
pin_group $block left 80 480 {test_mode scan_en scan_in* scan_out*}
pin_group $block left 520 1080 {dft_*}
pin_group $block left 1130 1190 {clk rst_n}
pin_group $block left 1240 1640 {tap_*}
pin_group $block left 1680 2000 {sync_*}

# East, level with the channel
pin_group $block right 920 1400 {sym_*}

# North
pin_group $block top 20 [expr {$strip_right - 10}] {aclk aresetn s_axi_*}
