# Placement repairs ahead of resizing

set block [ord::get_db_block]
set row_height [ord::microns_to_dbu 3.78]
set clearance [ord::microns_to_dbu 11.0]
set moved_registers {}
set ::read_path_buffers {}

# The register that a data pin's net reaches, through any buffers that timing-driven placement put on it
proc read_register {macro net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set loads {}
    foreach load [$net getITerms] {
      if {[$load getInst] ne $macro && ![$load isOutputSignal]} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 1} {
      return ""
    }
    set cell [[lindex $loads 0] getInst]
    if {[[$cell getMaster] isSequential] && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
      return $cell
    }
    if {![string match sg13g2_buf_* [[$cell getMaster] getName]]} {
      return ""
    }
    lappend ::read_path_buffers [$cell getName]
    set net [[$cell findITerm X] getNet]
    set macro $cell
  }
  return ""
}

# Read registers of the 2048x64 macros
# The placer leaves them near the bank multiplexers between the rows, where the wire from the pin costs the read path
# most of its slack. Each moves to the channel side of its pin, outside the keep-out, alternating between two rows,
# and resizing then buffers the wire onward to the multiplexers.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_2048x64_c2_bm_bist"} {
    continue
  }
  set box [$inst getBBox]
  set facing_south [expr {[$inst getOrient] eq "R0"}]
  foreach iterm [$inst getITerms] {
    if {![string match {A_DOUT*} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set register [read_register $inst $net]
    if {$register eq ""} {
      continue
    }
    regexp {\[([0-9]+)\]} [[$iterm getMTerm] getName] -> bit
    lassign [$iterm getAvgXY] found pin_x pin_y
    set rows [expr {1 + $bit % 2}]
    set width [[$register getMaster] getWidth]
    set x [expr {$pin_x - $width / 2}]
    if {$facing_south} {
      set y [expr {[$box yMin] - $clearance - $rows * $row_height}]
    } else {
      set y [expr {[$box yMax] + $clearance + ($rows - 1) * $row_height}]
    }
    $register setLocation $x $y
    lappend moved_registers $register
  }
}
puts "Read registers moved beside their SRAM pins: [llength $moved_registers]"

# Buffers between a pin and its register are of no use once the two are neighbours.
if {[llength $::read_path_buffers]} {
  remove_buffers {*}$::read_path_buffers
}
puts "Buffers removed from read paths: [llength $::read_path_buffers]"

# Scan enable of the moved registers
# Their branches of the placement's scan enable tree now reach across the channel. The moved registers get a net
# of their own from the port buffer, with a driver in the middle of the lane rows, and resizing buffers it anew.
set port_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set scan_net [odb::dbNet_create $block scan_en_read_registers]
set scan_driver [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] scan_en_read_buffer]
[$scan_driver findITerm A] connect [[$port_buffer findITerm X] getNet]
[$scan_driver findITerm X] connect $scan_net
foreach register $moved_registers {
  set enable [$register findITerm SCE]
  $enable disconnect
  $enable connect $scan_net
}
set lane_left [[$block getCoreArea] xMax]
set lane_right 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_2048x64_c2_bm_bist"} {
    set lane_left [expr {min($lane_left, [[$inst getBBox] xMin])}]
    set lane_right [expr {max($lane_right, [[$inst getBBox] xMax])}]
  }
}
$scan_driver setLocation [expr {($lane_left + $lane_right) / 2}] [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
$scan_driver setPlacementStatus PLACED

# SRAM outputs without a register beside them
# An SRAM output may drive no more than 64 fF at the fast corner, less than a wire into the logic, so each such
# net gets a buffer at the pin.
set buffer_index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_2048x64_c2_bm_bist" && [read_register $inst $net] ne ""} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set y [expr {[$inst getOrient] eq "R0" ? [$box yMin] - $clearance : [$box yMax] + $clearance}]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] \
      -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $y]] -buffer_name sram_output_buffer_$buffer_index
    incr buffer_index
  }
}
puts "SRAM output buffers: $buffer_index"

# test_mode free for buffering
# Case analysis holds test_mode at 0, and resizing leaves a constant net unbuffered, although its 297 loads give the
# port a slew of 6 ns. The stage's SDC is read again from the floorplan's copy at the next stage.
unset_case_analysis [get_ports test_mode]

# Tie cells shared by nearby loads, now that the read registers have moved
source [file join [file dirname [info script]] tie_share.tcl]
