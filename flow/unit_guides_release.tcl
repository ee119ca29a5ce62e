# Guided registers go back to the placer for resizing and detailed placement
foreach inst $::unit_guide_registers {
  $inst setPlacementStatus PLACED
}
puts "Released [llength $::unit_guide_registers] guided registers"
