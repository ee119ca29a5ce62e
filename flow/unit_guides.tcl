# Unit guides for global placement
# Placement regions cannot be used here: with macros in the core the placer gives a region a negative free area and
# diverges (GPL-0304). Instead the registers of each guided unit are spread, in their own order along each axis, over
# the area that the data flow gives the unit, and held there through global placement, which places the logic around
# them. No two may share a location, because registers stacked on one point crashed the rebuffering of the
# timing-driven placement (RSZ-2008).

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_right [ord::dbu_to_microns [$core xMax]]
set south_row_top [ord::dbu_to_microns [$core yMin]]
set north_row_bottom [ord::dbu_to_microns [$core yMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_2048x64_c2_bm_bist"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set north_row_bottom [expr {min($north_row_bottom, [ord::dbu_to_microns [$box yMin]])}]
  } else {
    set south_row_top [expr {max($south_row_top, [ord::dbu_to_microns [$box yMax]])}]
  }
}
set channel_middle [expr {($south_row_top + $north_row_bottom) / 2}]

# Spread the registers over the target area in their order along each axis
proc guide_unit {block prefixes x1 y1 x2 y2} {
  set registers {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![[$inst getMaster] isSequential] || ![$inst isPlaced] || [$inst isFixed]} {
      continue
    }
    foreach prefix $prefixes {
      if {[string match $prefix* $name]} {
        lappend registers $inst
        break
      }
    }
  }
  if {[llength $registers] < 2} {
    utl::error FLW 931 "Fewer than two placed registers match $prefixes"
  }
  set last [expr {[llength $registers] - 1}]
  foreach axis {0 1} from [list $x1 $y1] to [list $x2 $y2] {
    set order [lsort -integer -indices [lmap inst $registers {lindex [$inst getLocation] $axis}]]
    set from [ord::microns_to_dbu $from]
    set step [expr {double([ord::microns_to_dbu $to] - $from) / $last}]
    set rank 0
    foreach index $order {
      set position($index,$axis) [expr {$from + round($rank * $step)}]
      incr rank
    }
  }
  foreach inst $registers index [lsearch -all $registers *] {
    $inst setLocation $position($index,0) $position($index,1)
    $inst setPlacementStatus FIRM
    lappend ::unit_guide_registers $inst
  }
  puts "Guided [llength $registers] registers of $prefixes into ($x1 $y1) ($x2 $y2)"
}

set ::unit_guide_registers {}

# Output at the east end of the channel, level with the demapper pins
guide_unit $block {u_out. u_symbol_skid.} [expr {$core_right - 360}] [expr {$channel_middle - 240}] \
  [expr {$core_right - 30}] [expr {$channel_middle + 240}]
