# ECO fix stage on the routed database

source $::env(SCRIPTS_DIR)/util.tcl

# Views of three corners
# Clock-pin slew is judged at the typical corner, so it is loaded beside slow and fast.
set corners {slow fast typ}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(CEQ_FIX_INPUT)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# Parasitics
# The sign-off extraction of each corner is read where it is given, else the flow's own SPEF serves all three. It
# is read ahead of the SDC, whose port budgets count from the registers' mean clock arrival.
if {[env_var_exists_and_non_empty CEQ_FIX_SPEF]} {
  foreach corner $corners {
    set view [regsub {^sg13g2_stdcell_} [file rootname [file tail [lindex $::env([string toupper $corner]_LIB_FILES) 0]]] {}]
    read_spef -corner $corner [file join $::env(CEQ_FIX_SPEF) $view.spef]
  }
} else {
  read_spef [file join [file dirname $::env(CEQ_FIX_INPUT)] 6_final.spef]
}
set ::clock_tree_built 1
read_sdc $::env(CEQ_SDC)
set_dont_use $::env(DONT_USE_CELLS)
# The smallest buffer may not be added here: in the second routed run a sg13g2_buf_1 from setup repair drove a
# response RAM's data pin at 1.51 ns of slew against the pin's 0.595 ns.
set_dont_use sg13g2_buf_1

# Worst slack, misses and their sum for each clock, corner and check
proc timing_figures {label} {
  foreach corner $::corners {
    foreach {check side} {setup max hold min} {
      foreach clock {clk aclk} {
        set paths [find_timing_paths -corner $corner -path_delay $side -path_group $clock -group_path_count 100000 \
          -endpoint_path_count 1 -slack_max 0.0]
        set total 0.0
        foreach path $paths {
          set total [expr {$total + [get_property $path slack]}]
        }
        set worst [find_timing_paths -corner $corner -path_delay $side -path_group $clock -group_path_count 1]
        puts [format "FIX %-7s %-4s %-5s %-4s worst %7.3f ns, %4d misses, total %8.3f ns" $label $corner $check $clock \
          [get_property [lindex $worst 0] slack] [llength $paths] $total]
      }
    }
  }
  puts [format "FIX %-7s slew misses %d, capacitance misses %d" $label [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
  puts [format "FIX %-7s aclk minus clk mean latency at slow %.3f ns" $label [clock_gap]]
}

proc clock_gap {} {
  return [expr {[mean_clock_arrival aclk slow] - [mean_clock_arrival clk slow]}]
}

# Register clock pins above the slew target at the typical corner, SRAMs aside
proc steep_clock_pins {target} {
  set scenes [list [sta::find_scene typ]]
  set found {}
  foreach pin [lsort [lmap p [all_registers -edge_triggered -clock_pins] {get_full_name $p}]] {
    if {[[[sta::sta_to_db_inst [[get_pins $pin] instance]] getMaster] isBlock]} {
      continue
    }
    set vertex [lindex [[get_pins $pin] vertices] 0]
    foreach edge {rise fall} {
      if {[$vertex slew_scenes_string $edge $scenes max 0 4] > $target} {
        lappend found $pin
        break
      }
    }
  }
  return $found
}

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

timing_figures before

# Database before the edits
set old_masters [dict create]
set old_status [dict create]
foreach inst [$block getInsts] {
  dict set old_masters [$inst getName] [[$inst getMaster] getName]
  dict set old_status [$inst getName] [$inst getPlacementStatus]
}
remove_fillers
set old_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set old_nets [$net getName] [net_signature $net]
  }
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# aclk against clk
# The cells that balanced the two roots after the tree may each take another size from the ladder. The tree stage
# balances at slow on estimated wires, and in the second gated run routing left aclk 0.255 ns late at slow and
# 0.016 ns at fast, so both corners are judged here. Each swap is tried once and its change at slow and fast noted.
# The swaps are then taken one by one, each time the one whose noted change brings the worse corner closest, with
# the gaps measured again after each, until both lie within the limit or no swap helps.
# The updated kit bans the two smaller delay cells and sg13g2_buf_1, so they are not on the ladder.
proc clock_gaps {} {
  return [list [expr {[mean_clock_arrival aclk slow] - [mean_clock_arrival clk slow]}] \
    [expr {[mean_clock_arrival aclk fast] - [mean_clock_arrival clk fast]}]]
}
proc worse {gaps} {
  return [tcl::mathfunc::max {*}[lmap gap $gaps {expr {abs($gap)}}]]
}
set balance_limit 0.08
set ladder {sg13g2_dlygate4sd3_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set balance_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^a?clk_balance_} [$inst getName]] && [[$inst getMaster] getName] in $ladder} {
    lappend balance_cells [$inst getName]
  }
}
set balance_cells [lsort $balance_cells]
set gaps [clock_gaps]
puts [format "aclk minus clk mean latency %.3f ns at slow, %.3f ns at fast" {*}$gaps]
set swaps {}
if {[worse $gaps] > $balance_limit} {
  foreach name $balance_cells {
    set current [[[$block findInst $name] getMaster] getName]
    foreach cell $ladder {
      if {$cell eq $current} {
        continue
      }
      replace_cell $name $cell
      lassign [clock_gaps] slow fast
      lappend swaps [list $name $cell [expr {$slow - [lindex $gaps 0]}] [expr {$fast - [lindex $gaps 1]}]]
    }
    replace_cell $name $current
  }
}
while {[worse $gaps] > $balance_limit && [llength $swaps]} {
  set best ""
  set best_worse [worse $gaps]
  foreach swap $swaps {
    lassign $swap name cell slow_change fast_change
    set estimate [worse [list [expr {[lindex $gaps 0] + $slow_change}] [expr {[lindex $gaps 1] + $fast_change}]]]
    if {$estimate < $best_worse} {
      set best $swap
      set best_worse $estimate
    }
  }
  if {$best eq ""} {
    break
  }
  lassign $best name cell
  set current [[[$block findInst $name] getMaster] getName]
  replace_cell $name $cell
  set trial [clock_gaps]
  set swaps [lsearch -all -inline -not -index 0 $swaps $name]
  if {[worse $trial] >= [worse $gaps]} {
    replace_cell $name $current
    continue
  }
  set gaps $trial
  puts [format "Balance cell %s now %s, aclk minus clk %.3f ns at slow, %.3f ns at fast" $name $cell {*}$gaps]
}
if {[worse $gaps] > $balance_limit} {
  utl::warn FLW 951 [format "aclk and clk mean latencies stay %.3f and %.3f ns apart at slow and fast" {*}$gaps]
}

# SRAM clock lead
# Each SRAM clock comes from a buffer beside the driver of a clock tree net (post_cts.tcl). After routing the
# leads moved by -0.18 to +0.31 ns from the tree stage's estimate (run4), and two response RAMs ended 0.383
# and 0.209 ns before the registers' mean. A lead under the window moves that buffer's input up the tree, one
# net at a time, up to four nets, each time beside the cell that the new net drives on the way down, so that
# the new wire on the tree net stays short. The measured lead nearest 0.75 ns is kept, one inside the window
# first. A net with eight sinks already, the cells' fanout limit, is not taken.
proc slow_pin_arrival {pin_name} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin_name] vertices] 0] rise 1]
  if {![dict exists $times clk slow]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times clk slow]]
}

# The buffer that drives a net, if it is a plain buffer
proc driving_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      return [expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] ? $inst : ""}]
    }
  }
  return ""
}

set sram_window {0.5 1.0}
set sram_lead_target 0.75
set moved_clock_buffers {}
set sram_delay_index 0
set core_mean [mean_clock_arrival clk slow]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match sram_clock_buffer_* [$inst getName]]} {
    continue
  }
  set input [$inst findITerm A]
  set start [$input getNet]
  set macro_pin ""
  foreach repeater_pin [[[$inst findITerm X] getNet] getITerms] {
    set repeater [$repeater_pin getInst]
    if {[$repeater_pin isInputSignal] && [string match sram_clock_repeater_* [$repeater getName]]} {
      set sram_repeater $repeater
      foreach sink [[[$repeater findITerm X] getNet] getITerms] {
        if {[[[$sink getInst] getMaster] isBlock]} {
          set macro_pin [$sink getName]
        }
      }
    }
  }
  if {$macro_pin eq ""} {
    utl::warn FLW 954 "No SRAM clock pin found behind [$inst getName]"
    continue
  }
  set lead [expr {$core_mean - [slow_pin_arrival $macro_pin]}]
  puts [format "SRAM clock %s %.3f ns before the registers" $macro_pin $lead]

  # An SRAM clocked too early gets clock buffers in series beside its pin, about 0.1 ns each at slow. In the
  # first release 1.2 layout the lane tree behind its gate put four lane SRAMs 1.06 to 1.30 ns ahead.
  if {$lead > [lindex $sram_window 1]} {
    set added 0
    while {$lead > $sram_lead_target + 0.1 && $added < 8} {
      set repeater_location [$sram_repeater getLocation]
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $macro_pin] \
        -location [list [ord::dbu_to_microns [lindex $repeater_location 0]] [ord::dbu_to_microns [lindex $repeater_location 1]]] \
        -buffer_name fix_sram_delay_$sram_delay_index -net_name fix_sram_delay_$sram_delay_index
      [[sta::sta_to_db_pin [get_pins $macro_pin]] getNet] setSigType CLOCK
      incr sram_delay_index
      incr added
      set lead [expr {$core_mean - [slow_pin_arrival $macro_pin]}]
    }
    puts [format "SRAM clock %s after %d buffers, %.3f ns before the registers" $macro_pin $added $lead]
    continue
  }
  if {$lead >= [lindex $sram_window 0]} {
    continue
  }
  set start_location [$inst getLocation]
  set best [list 1 [expr {abs($lead - $sram_lead_target)}] $start $start_location $lead]
  set net $start
  for {set level 0} {$level < 4} {incr level} {
    set driver [driving_buffer $net]
    if {$driver eq ""} {
      break
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] - 1 >= 8} {
      break
    }
    set location [$driver getLocation]
    $input disconnect
    $input connect $net
    $inst setLocation {*}$location
    set trial [expr {$core_mean - [slow_pin_arrival $macro_pin]}]
    puts [format "  on %s: %.3f ns" [$net getName] $trial]
    set outside [expr {$trial < [lindex $sram_window 0] || $trial > [lindex $sram_window 1]}]
    set candidate [list $outside [expr {abs($trial - $sram_lead_target)}] $net $location $trial]
    if {$outside < [lindex $best 0] || ($outside == [lindex $best 0] && [lindex $candidate 1] < [lindex $best 1])} {
      set best $candidate
    }
  }
  lassign $best outside off net location trial
  $input disconnect
  $input connect $net
  $inst setLocation {*}$location
  if {$net ne $start} {
    lappend moved_clock_buffers [$inst getName]
  }
  puts [format "SRAM clock %s now on %s, %.3f ns before the registers" $macro_pin [$net getName] $trial]
}

# Clock-pin slew
# A register clock pin over the target at typical gets a clock buffer of its own beside it, which keeps the long
# branch of the tree net off the pin.
set clock_slew_target 0.145
set clock_buffer_index 0
foreach pin_name [steep_clock_pins $clock_slew_target] {
  lassign [[sta::sta_to_db_pin [get_pins $pin_name]] getAvgXY] found x y
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $pin_name] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name fix_clock_buffer_$clock_buffer_index -net_name fix_clock_$clock_buffer_index
  [[sta::sta_to_db_pin [get_pins $pin_name]] getNet] setSigType CLOCK
  incr clock_buffer_index
}
puts "Clock buffers beside register clock pins: $clock_buffer_index"

# Port registers
# Sign-off holds each register on a port path within 0.5 ns of its clock's mean latency. The tree builder balances
# the gated branches coarsely, and in the first gated run two clk port registers ended 0.528 ns late at slow, both
# behind a clock buffer of their own from the step above. A late clk port register moves up the
# tree, one net at a time and up to two nets, where the net has room under the fanout limit, and keeps the net
# that brings it nearest the mean. Where a buffer drives its clock pin alone, the buffer's input moves and the
# buffer stays beside the pin.
# The new clock buffers' nets carry no extracted wires yet, so the registers read earlier here than in sign-off (under
# 0.45 ns against 0.51 to 0.55 ns in run 019), and the stage moves those more than 0.3 ns late.
set port_window 0.3
proc clk_arrival_slow {pin} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk slow]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times clk slow]]
}
# Registers reached from an input port, or reaching an output port, through logic
proc port_flops {bterm} {
  set found [dict create]
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  set queue [list [$bterm getNet]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$forward != [$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^sg13g2_s?df} [$master getName]]} {
        dict set found [$inst getName] $inst
      } elseif {![$master isBlock]} {
        foreach other [$inst getITerms] {
          if {($forward && [$other isOutputSignal]) || (!$forward && [$other isInputSignal])} {
            lappend queue [$other getNet]
          }
        }
      }
    }
  }
  return $found
}

set port_registers [dict create]
foreach bterm [$block getBTerms] {
  set port_name [$bterm getName]
  if {$port_name in {clk aclk rst_n aresetn scan_en test_mode} || [string match scan_* $port_name]
      || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set port_registers [dict merge $port_registers [port_flops $bterm]]
}
set core_mean [mean_clock_arrival clk slow]
set moved_port_clocks 0
foreach register [lsort [dict keys $port_registers]] {
  set iterm [[dict get $port_registers $register] findITerm CLK]
  set pin [sta::find_pin [$iterm getName]]
  set own [driving_buffer [$iterm getNet]]
  if {$own ne "" && [llength [[$iterm getNet] getITerms]] == 2} {
    set iterm [$own findITerm A]
  }
  set arrival [clk_arrival_slow $pin]
  if {$arrival eq "" || $arrival - $core_mean <= $port_window} {
    continue
  }
  set start [$iterm getNet]
  set best [list [expr {abs($arrival - $core_mean)}] $start $arrival]
  set net $start
  for {set level 0} {$level < 2} {incr level} {
    set driver [driving_buffer $net]
    if {$driver eq ""} {
      break
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] - 1 >= 8} {
      break
    }
    $iterm disconnect
    $iterm connect $net
    set trial [clk_arrival_slow $pin]
    if {abs($trial - $core_mean) < [lindex $best 0]} {
      set best [list [expr {abs($trial - $core_mean)}] $net $trial]
    }
  }
  lassign $best off net trial
  $iterm disconnect
  $iterm connect $net
  if {$net ne $start} {
    incr moved_port_clocks
  }
  puts [format "Port register %s %.3f ns after the mean, now %.3f on %s" $register [expr {$arrival - $core_mean}] \
    [expr {$trial - $core_mean}] [$net getName]]
}
puts "Port register clocks moved up the tree: $moved_port_clocks of [dict size $port_registers]"

# Slew, capacitance and fanout
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose

# Setup
# New nets carry no extracted parasitics until routed, so setup is repaired with a margin.
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose

# Hold
# Endpoints that repair_timing leaves short of its margin get a delay cell ahead of the endpoint, the smallest one
# that the updated kit allows.
repair_timing -hold -hold_margin $::env(FIX_HOLD_MARGIN) -verbose
set delay_index 0
for {set round 0} {$round < 3} {incr round} {
  set short {}
  foreach corner $corners {
    foreach path [find_timing_paths -corner $corner -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max 0.0] {
      lappend short [get_full_name [get_property $path endpoint]]
    }
  }
  set short [lsort -unique $short]
  if {![llength $short]} {
    break
  }
  foreach pin_name $short {
    set inst [sta::sta_to_db_inst [[get_pins $pin_name] instance]]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $pin_name] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name fix_hold_$delay_index -net_name fix_hold_$delay_index
    incr delay_index
  }
}
puts "Delay cells placed after hold repair: $delay_index"

# Slew and capacitance of the nets that setup and hold repair made
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose

# SRAM input slew
# repair_design leaves routed nets into SRAM inputs over the pins' 0.595 ns at slow: in the third routed run five
# such pins (the response RAMs' shared data bit 12 and two address bits) kept 0.61 to 0.69 ns after it. Each SRAM
# input over the target gets a buffer of its own in the channel beside the pin, which takes the long wire off it.
set sram_slew_target 0.5
set sram_buffer_index 0
set sram_pin_clearance [ord::microns_to_dbu 8.0]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [sta::find_pin [$iterm getName]]
    set vertex [lindex [$pin vertices] 0]
    set steep 0
    foreach edge {rise fall} {
      if {[$vertex slew_scenes_string $edge [list [sta::find_scene slow]] max 0 4] > $sram_slew_target} {
        set steep 1
      }
    }
    if {!$steep} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set y [expr {[$inst getOrient] eq "R0" ? [$box yMin] - $sram_pin_clearance : [$box yMax] + $sram_pin_clearance}]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [get_full_name $pin]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name fix_sram_buffer_$sram_buffer_index -net_name fix_sram_$sram_buffer_index
    incr sram_buffer_index
  }
}
puts "Buffers beside SRAM inputs: $sram_buffer_index"

# Slow cell inputs
# repair_design cannot rebuffer a net that keeps its extracted parasitics: in the fourth routed run a nand3_1
# driving 0.166 pF gave 2.57 ns of slew at three inputs in sign-off, against 2.507. A net with a cell input over
# 70% of that limit at slow gets a sg13g2_buf_4 beside its driver, which then drives the whole net.
set cell_slew_target 1.75
set slow_nets [dict create]
set slow_scene [list [sta::find_scene slow]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [sta::find_pin [$iterm getName]]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
      if {[$vertex slew_scenes_string $edge $slow_scene max 0 4] > $cell_slew_target} {
        dict set slow_nets [$net getName] 1
      }
    }
  }
}
set slew_buffer_index 0
foreach net_name [lsort [dict keys $slow_nets]] {
  set driver ""
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
    utl::warn FLW 953 "Net $net_name is over the slew target with no cell driving it"
    continue
  }
  lassign [$driver getAvgXY] found x y
  insert_buffer -buffer_cell sg13g2_buf_4 -net $net_name \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name fix_slew_buffer_$slew_buffer_index -net_name fix_slew_$slew_buffer_index
  incr slew_buffer_index
}
puts "Buffers after drivers of slow nets: $slew_buffer_index"

# Antenna diodes at the SRAM edges
# A net that the edits split loses the diode beside its SRAM pin or its gate. Each SRAM input net needs one diode
# and each SRAM output net one for every gate it drives, placed as at global routing.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set pin_clearance [ord::microns_to_dbu 12.0]
set diode_index 0
set diodes_added 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set diodes 0
    set gates {}
    foreach other [$net getITerms] {
      if {[[$other getInst] getMaster] eq $diode_master} {
        incr diodes
      } elseif {[$other getInst] ne $inst && [$other isInputSignal]} {
        lappend gates $other
      }
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set places [list [list $x [expr {[$inst getOrient] eq "R0" ? [$box yMin] - $pin_clearance : [$box yMax] + $pin_clearance}]]]
    } else {
      set places [lmap gate $gates {[$gate getInst] getLocation}]
    }
    foreach place [lrange $places $diodes end] {
      while {[$block findInst fix_antenna_$diode_index] ne "NULL"} {
        incr diode_index
      }
      set diode [odb::dbInst_create $block $diode_master fix_antenna_$diode_index]
      $diode setLocation {*}$place
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr diode_index
      incr diodes_added
    }
  }
}
puts "SRAM antenna diodes added: $diodes_added"
global_connect

timing_figures edited

# Legal placement of new and resized cells
# Every other cell is locked, so that detailed placement moves only what the edits made or changed.
set locked {}
set free [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_masters $name] && [dict get $old_masters $name] eq [[$inst getMaster] getName] && [$inst isPlaced]
      && ![$inst isFixed] && $name ni $moved_clock_buffers} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif {![$inst isFixed]} {
    dict set free $name [$inst getLocation]
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus [dict get $old_status [$inst getName]]
}
check_placement -verbose
dict for {name location} $free {
  set inst [$block findInst $name]
  lassign $location x y
  lassign [$inst getLocation] new_x new_y
  set distance [ord::dbu_to_microns [expr {abs($new_x - $x) + abs($new_y - $y)}]]
  if {$distance > 50} {
    puts [format "Legalization moved %s (%s) by %.1f um" $name [[$inst getMaster] getName] $distance]
  }
}

# Changed nets
# A net whose pins changed or moved loses its wires, and global routing then routes it again.
set changed_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $old_nets $name] && [dict get $old_nets $name] eq [net_signature $net]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed_nets
}
puts "Nets to route again: $changed_nets"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/7_fix_congestion.rpt

# Detailed routing and antennas
set route_args [list -output_drc $::env(REPORTS_DIR)/7_fix_drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}

# Delay cells and buffers that keep an antenna fault
# The router can join the diodes beside such a cell's input above the faulty layer, where they do not count, and
# in the first release 1.2 run a hold buffer 190 um from its driver kept a Metal2 ratio of 214 behind six of
# them. The cell and those diodes are moved next to its driver, and the long wire then loads the larger gates
# behind it. The diodes are moved rather than removed because repair_antennas names a new diode by the count
# of those in place and crashed on the name of one that was still there.
check_antennas -report_file $::env(REPORTS_DIR)/7_fix_antennas_first.log
set report [open $::env(REPORTS_DIR)/7_fix_antennas_first.log]
set faulty_pins {}
set pin ""
foreach line [split [read $report] "\n"] {
  if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
    set pin $name
  } elseif {[string match "*(VIOLATED)*" $line] && $pin ne "" && $pin ni $faulty_pins} {
    lappend faulty_pins $pin
  }
}
close $report
set moved_cells {}
set moved_nets {}
foreach pin $faulty_pins {
  set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  if {$inst eq "NULL" || ![regexp {^sg13g2_(dlygate|buf_)} [[$inst getMaster] getName]]} {
    puts "Antenna fault left at $pin"
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set driver ""
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
    puts "Antenna fault left at $pin"
    continue
  }
  lassign [$inst getLocation] old_x old_y
  lassign [[$driver getInst] getLocation] driver_x driver_y
  foreach iterm [$input getITerms] {
    set diode [$iterm getInst]
    lassign [$diode getLocation] x y
    if {[$diode getMaster] eq $diode_master && abs($x - $old_x) + abs($y - $old_y) < [ord::microns_to_dbu 30.0]} {
      $diode setLocation $driver_x $driver_y
      $diode setPlacementStatus PLACED
      lappend moved_cells $diode
    }
  }
  $inst setLocation $driver_x $driver_y
  $inst setPlacementStatus PLACED
  lappend moved_cells $inst
  lappend moved_nets $input $output
  puts [format "Moved %s next to its driver %s, %.1f um" [$inst getName] [[$driver getInst] getName] \
    [ord::dbu_to_microns [expr {abs([lindex [$inst getLocation] 0] - $old_x) + abs([lindex [$inst getLocation] 1] - $old_y)}]]]
}
if {[llength $moved_cells] > 0} {
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $moved_cells && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach net [lsort -unique $moved_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$route_args
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/7_fix_antennas.log
if {![design_is_routed]} {
  utl::error FLW 952 "The fixed design has unrouted nets"
}

# Fill
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb

# Edits
# Fill cells are left out: the stage removed and placed them anew.
set report [open $::env(REPORTS_DIR)/7_fix_changes.rpt w]
set added [dict create]
set resized [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill_* $master] || [string match FILLER_* $name]} {
    continue
  }
  if {![dict exists $old_masters $name]} {
    dict incr added $master
    puts $report "added $name $master"
    continue
  }
  set old_master [dict get $old_masters $name]
  if {$old_master ne $master} {
    dict incr resized "$old_master to $master"
    puts $report "resized $name $old_master to $master"
  }
}
set removed 0
foreach name [dict keys $old_masters] {
  set master [dict get $old_masters $name]
  if {![string match sg13g2_fill_* $master] && ![string match FILLER_* $name] && [$block findInst $name] eq "NULL"} {
    incr removed
    puts $report "removed $name $master"
  }
}
close $report
foreach master [lsort [dict keys $added]] {
  puts "FIX added [dict get $added $master] $master"
}
foreach change [lsort [dict keys $resized]] {
  puts "FIX resized [dict get $resized $change] $change"
}
puts "FIX removed $removed cells, routed $changed_nets nets again"
