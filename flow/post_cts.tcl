# Clock tree finishing and timing repair

# The stage's own SDC is the flow's copy, without the mean-arrival procedures that the committed one sources.
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]

# Clock arrival at a pin at the slow corner in ns, midway between early and late
proc slow_arrival {pin clock} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock slow]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times $clock slow]]
}

# A net and every clock net below it through the tree's buffers
proc tree_nets {net} {
  set found [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getMTerm] ne [[$inst getMaster] findMTerm A] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
      }
      set below [[$inst findITerm X] getNet]
      if {$below ne "NULL"} {
        lappend found $below
        lappend queue $below
      }
    }
  }
  return $found
}

proc sink_count {net} {
  return [expr {[llength [$net getITerms]] - 1}]
}

# SRAM clock pins on the register tree
# Each SRAM gets a pair of buffers, one beside a tree net's driver and one beside the clock pin, so that the long
# branch to the macro loads neither that net nor the pin's slew. The net is the one whose driver, plus the measured
# delay on to the pin, is nearest the target of 0.75 ns before the registers' mean arrival. A net already tried
# counts with the arrival measured through it. Only nets driven by a tree buffer within 1.8 mm and below the cell's
# fanout limit of eight are taken; a clock gate's output would slow its whole subtree. Each round connects every
# buffer, measures once and moves those outside the window.
# The lead grows after routing, since the register tree's long wires slow it more than the short SRAM branches:
# in the second routed run the SRAMs placed at 0.81 to 0.85 ns here ended 1.02 to 1.13 ns early. The stage
# therefore aims at 0.55 ns within 0.45 to 0.7 ns, so that the routed lead lies inside the specified 0.5 to 1.0 ns.
set sram_lead 0.55
set sram_window {0.45 0.7}
set sram_reach [ord::microns_to_dbu 1800.0]
set core_mean [mean_clock_arrival clk slow]
set target [expr {$core_mean - $sram_lead}]
set sram_candidates [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name net_name
  set iterm [[$block findInst $inst_name] findITerm A_CLK]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set candidates {}
  foreach net [tree_nets [$block findNet $net_name]] {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    if {abs($driver_x - $pin_x) + abs($driver_y - $pin_y) > $sram_reach} {
      continue
    }
    set arrival [slow_arrival [sta::find_pin [$driver getName]] clk]
    if {$arrival ne ""} {
      lappend candidates [list [$net getName] $arrival $driver_x $driver_y]
    }
  }
  if {![llength $candidates]} {
    utl::error FLW 942 "No tree net within reach of the clock pin of $inst_name"
  }
  dict set sram_candidates $inst_name $candidates
}

set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set pin_clearance [ord::microns_to_dbu 12.0]
set sram_buffers [dict create]
set index 0
foreach inst_name [dict keys $sram_candidates] {
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm A_CLK]
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  set repeater [odb::dbInst_create $block $buffer_master sram_clock_repeater_$index]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set box [$inst getBBox]
  $repeater setLocation $pin_x [expr {[$inst getOrient] eq "R0" ? [$box yMin] - $pin_clearance : [$box yMax] + $pin_clearance}]
  $repeater setPlacementStatus PLACED
  set branch [odb::dbNet_create $block sram_clock_branch_$index]
  set leaf [odb::dbNet_create $block sram_clock_$index]
  foreach net [list $branch $leaf] {
    $net setSigType CLOCK
  }
  [$buffer findITerm X] connect $branch
  [$repeater findITerm A] connect $branch
  [$repeater findITerm X] connect $leaf
  $iterm connect $leaf
  dict set sram_buffers $inst_name $buffer
  incr index
}

set wire_delay [dict create]
set measured [dict create]
set pending [dict keys $sram_candidates]
for {set round 0} {$round < 5 && [llength $pending]} {incr round} {
  foreach inst_name $pending {
    set buffer [dict get $sram_buffers $inst_name]
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    set wire [expr {[dict exists $wire_delay $inst_name] ? [dict get $wire_delay $inst_name] : 0.0}]
    set ranked {}
    foreach candidate [dict get $sram_candidates $inst_name] {
      lassign $candidate net_name arrival driver_x driver_y
      if {[sink_count [$block findNet $net_name]] >= 8} {
        continue
      }
      if {[dict exists $measured $inst_name $net_name]} {
        set expected [dict get $measured $inst_name $net_name]
      } else {
        set expected [expr {$arrival + $wire}]
      }
      lappend ranked [list [expr {abs($expected - $target)}] $net_name $arrival $driver_x $driver_y]
    }
    lassign [lindex [lsort -real -index 0 $ranked] 0] off net_name arrival driver_x driver_y
    $input connect [$block findNet $net_name]
    $buffer setLocation $driver_x $driver_y
    $buffer setPlacementStatus PLACED
    dict set sram_nets $inst_name [list $net_name $arrival]
  }
  estimate_parasitics -placement
  set pending {}
  foreach inst_name [dict keys $sram_candidates] {
    set iterm [[$block findInst $inst_name] findITerm A_CLK]
    lassign [dict get $sram_nets $inst_name] net_name arrival
    set pin_arrival [slow_arrival [sta::find_pin [$iterm getName]] clk]
    dict set wire_delay $inst_name [expr {$pin_arrival - $arrival}]
    dict set measured $inst_name $net_name $pin_arrival
    set lead [expr {$core_mean - $pin_arrival}]
    puts [format "SRAM clock %s on %s, %.3f ns before the registers" $inst_name $net_name $lead]
    if {$lead < [lindex $sram_window 0] || $lead > [lindex $sram_window 1]} {
      lappend pending $inst_name
    }
  }
}
foreach inst_name $pending {
  utl::warn FLW 943 "Clock of $inst_name lies outside the window of $sram_window ns before the registers"
}

# aclk latency matched to clk's
# The earlier clock gets buffers at its root until the two means lie within 0.1 ns at the slow corner. Delay cells
# would take fewer cells, but they slow down more than the clock tree's buffers from the fast corner to the slow
# one: with the latency of the gated tree, a gap of 2.1 ns filled with them left aclk 0.34 ns early at fast.
for {set round 0} {$round < 30} {incr round} {
  set core_latency [mean_clock_arrival clk slow]
  set axi_latency [mean_clock_arrival aclk slow]
  set gap [expr {$core_latency - $axi_latency}]
  puts [format "Clock latency at slow: clk %.3f ns, aclk %.3f ns" $core_latency $axi_latency]
  if {abs($gap) <= 0.1} {
    break
  }
  set port [expr {$gap > 0 ? "aclk" : "clk"}]
  set root [[$block findBTerm $port] getNet]
  set first [lindex [$root getITerms] 0]
  lassign [$first getAvgXY] found x y
  insert_buffer -buffer_cell sg13g2_buf_4 -net [$root getName] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name ${port}_balance_$round -net_name ${port}_balance
  estimate_parasitics -placement
}
if {$round == 30} {
  utl::warn FLW 944 "aclk and clk latencies still differ by more than 0.1 ns"
}

# Port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(CEQ_SDC)
estimate_parasitics -placement

# Setup and hold repair at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
