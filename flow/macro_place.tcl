# Macro placement from the data flow

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

set row_gap 20.0
set track_pitch 0.48

proc macro_width {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc place_macro {inst x y orient} {
  puts "Placing [$inst getName] at $x $y $orient"
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc role_rank {name} {
  foreach {pattern rank} {*rx_a* 0 *weight* 1 *rx_b* 2} {
    if {[string match $pattern $name]} {
      return $rank
    }
  }
  utl::error FLW 901 "Cannot tell the role of macro $name"
}

# Lane macros by lane and role
set large_macros [macros_of $block RM_IHPSG13_1P_2048x64_c2_bm_bist]
if {[llength $large_macros] != 6} {
  utl::error FLW 902 "Expected six 2048x64 macros, found [llength $large_macros]"
}
set north_row {}
set south_row {}
set lane_ids {}
foreach inst $large_macros {
  if {![regexp {lane_?\[?([0-9])\]?[./]} [$inst getName] -> lane]} {
    utl::error FLW 903 "Cannot tell the lane of macro [$inst getName]"
  }
  dict lappend lane_ids $lane $inst
}
if {[dict size $lane_ids] == 2} {
  set north_row [dict get $lane_ids [lindex [lsort [dict keys $lane_ids]] 0]]
  set south_row [dict get $lane_ids [lindex [lsort [dict keys $lane_ids]] 1]]
} else {
  # One lane builds each memory from two macros: the first of each pair goes north.
  set placed_roles {}
  foreach inst $large_macros {
    set role [role_rank [$inst getName]]
    if {$role in $placed_roles} {
      lappend south_row $inst
    } else {
      lappend north_row $inst
      lappend placed_roles $role
    }
  }
}
set north_row [lsort -command {apply {{a b} {expr {[role_rank [$a getName]] - [role_rank [$b getName]]}}}} $north_row]
set south_row [lsort -command {apply {{a b} {expr {[role_rank [$a getName]] - [role_rank [$b getName]]}}}} $south_row]

# Lane rows, east-aligned, flush with the north and south edges
# North macros keep R0 so their pins face the channel; south macros are mirrored for the same reason.
foreach {row orient} [list $north_row R0 $south_row MX] {
  set x $core_right
  foreach inst [lreverse $row] {
    set x [snap_down [expr {$x - [macro_width $inst]}] $track_pitch]
    if {$orient eq "R0"} {
      set y [expr {$core_top - [macro_height $inst]}]
    } else {
      set y $core_bottom
    }
    place_macro $inst $x $y $orient
    set x [expr {$x - $row_gap}]
  }
}

# West strip: the header and response RAMs in two facing pairs
# Each pair is an R0 macro above a mirrored one, with the correlator or interpolator logic between their pin edges.
set small_macros [macros_of $block RM_IHPSG13_1P_256x32_c2_bm_bist]
if {[llength $small_macros] != 4} {
  utl::error FLW 904 "Expected four 256x32 macros, found [llength $small_macros]"
}
set header [lsearch -inline -glob [lmap i $small_macros {list [$i getName] $i}] "*hdr*"]
set responses [lsearch -all -inline -glob [lmap i $small_macros {list [$i getName] $i}] "*resp*"]
if {$header eq "" || [llength $responses] != 3} {
  utl::error FLW 905 "Expected one header RAM and three response RAMs"
}
set strip_order [list [lindex $header 1] {*}[lmap r $responses {lindex $r 1}]]

# The register file takes the top of the strip under the AXI pins.
set register_file_depth 200.0
set correlator_gap 250.0
set pair_gap 120.0
set interpolator_gap 120.0
set small_height [macro_height [lindex $strip_order 0]]
set small_x $core_left
set y_top [expr {$core_top - $register_file_depth}]
set pair_tops [list $y_top [expr {$y_top - 2 * $small_height - $correlator_gap - $pair_gap}]]
foreach {upper lower} $strip_order pair_top $pair_tops gap [list $correlator_gap $interpolator_gap] {
  set upper_y [snap_down [expr {$pair_top - $small_height}] 0.005]
  set lower_y [snap_down [expr {$upper_y - $gap - $small_height}] 0.005]
  place_macro $upper $small_x $upper_y R0
  place_macro $lower $small_x $lower_y MX
}

# Column left between the strip and the lane rows
set strip_right [expr {$small_x + [macro_width [lindex $strip_order 0]]}]
set lane_left [ord::dbu_to_microns [[[lindex $north_row 0] getBBox] xMin]]
set column [expr {$lane_left - $strip_right}]
if {$column <= 0 || $lower_y < $core_bottom} {
  utl::error FLW 906 "The west strip does not fit beside the lane rows (column of $column um)"
}
puts "Column between the west strip and the lane rows: [format %.2f $column] um"
