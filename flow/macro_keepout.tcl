# Keep-outs around the placed macros
# Created after the macro placer, which counts placement blockages against the free area and gives up.

set block [ord::get_db_block]
set core [$block getCoreArea]
set pin_halo [ord::microns_to_dbu 10.0]
set side_halo [ord::microns_to_dbu 5.0]

proc keep_out {block core x1 y1 x2 y2} {
  odb::dbBlockage_create $block [expr {max($x1, [$core xMin])}] [expr {max($y1, [$core yMin])}] \
    [expr {min($x2, [$core xMax])}] [expr {min($y2, [$core yMax])}]
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $side_halo}]
  set x2 [expr {[$box xMax] + $side_halo}]
  set y1 [expr {[$box yMin] - $side_halo}]
  set y2 [expr {[$box yMax] + $side_halo}]

  # Wider on the pin edge, which faces south in R0 and north in MX
  if {[$inst getOrient] eq "R0"} {
    set y1 [expr {[$box yMin] - $pin_halo}]
  } else {
    set y2 [expr {[$box yMax] + $pin_halo}]
  }

  # Close the gaps between lane macros, and the strip between the west macros and the core edge
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_2048x64_c2_bm_bist"} {
    set x2 [expr {$x2 + [ord::microns_to_dbu 20.0]}]
  } else {
    set x1 [$core xMin]
  }
  keep_out $block $core $x1 $y1 $x2 $y2
}
