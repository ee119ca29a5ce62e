# Clock network power after the tree, with every clock gate open for its share of the workload

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "CLOCK-POWER FAIL $message"
  exit 1
}

set root [file normalize [file join [file dirname [info script]] ..]]
set odb [setting CLOCK_POWER_ODB ""]
set run [setting CLOCK_POWER_RUN ""]
set sdc [setting CLOCK_POWER_SDC [file join $root constraints ceq_func.sdc]]
set kit [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
set cell_libs [setting CLOCK_POWER_CELL_LIBS [file join $kit sg13g2_stdcell lib]]
set layer_rc [setting CLOCK_POWER_SETRC ""]
foreach {name value} [list database $odb "workload log" $run] {
  if {$value eq "" || ![file exists $value]} {
    fail "no $name '$value'"
  }
}

# Edges of each clock and gate on the workload, from the duty run's POWER lines
set edges [dict create]
set handle [open $run]
while {[gets $handle line] >= 0} {
  if {[regexp {^POWER clock (\S+) (\d+)$} $line -> name count]} {
    dict set edges $name $count
  } elseif {[string match "POWER clock*" $line]} {
    fail "cannot read '$line' in $run"
  }
}
close $handle
if {![dict exists $edges clk] || [dict get $edges clk] == 0} {
  fail "no clk edges in $run"
}

# Typical corner, as sign-off's power
if {[catch {
  read_liberty [file join $cell_libs sg13g2_stdcell_typ_1p20V_25C.lib]
  foreach macro {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty [file join $kit sg13g2_sram lib ${macro}_typ_1p20V_25C.lib]
  }
  read_db $odb
  set ::clock_tree_built 1
  read_sdc $sdc
  if {$layer_rc ne ""} {
    source $layer_rc
  }
  estimate_parasitics -placement
} message]} {
  fail "cannot load $odb: $message"
}
set block [ord::get_db_block]
if {![llength [get_cells -quiet -hier * -filter "ref_name == sg13g2_slgcp_1"]]} {
  fail "no clock gate in $odb"
}

# The gate or port upstream of a clock pin, through buffers and inverters
proc upstream_gate {pin} {
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return ""
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {$master eq "sg13g2_slgcp_1"} {
      return $cell
    }
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} {
      return ""
    }
    set pin $inputs
  }
}

proc rtl_name {cell} {
  return [regsub {\.u_gate$} [string map {\\ {}} [get_full_name $cell]] {}]
}


# Each gate's enable is high for its edges over those of the clock that reaches it
set clk_edges [dict get $edges clk]
set duties {}
foreach cell [get_cells -hier * -filter "ref_name == sg13g2_slgcp_1"] {
  set name [rtl_name $cell]
  if {![dict exists $edges $name]} {
    fail "gate $name has no count in $run"
  }
  set parent [upstream_gate [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]]
  set parent_edges $clk_edges
  if {$parent ne ""} {
    set parent_name [rtl_name $parent]
    if {![dict exists $edges $parent_name]} {
      fail "gate $parent_name has no count in $run"
    }
    set parent_edges [dict get $edges $parent_name]
  }
  set duty [expr {$parent_edges ? min(1.0, double([dict get $edges $name]) / $parent_edges) : 0.0}]
  lappend duties [list [get_pins -of_objects $cell -filter "lib_pin_name == GATE"] $duty $name]
}

proc report_clock_group {label} {
  sta::with_output_to_variable text { report_power }
  if {![regexp -line {^Clock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
    fail "no Clock row in report_power"
  }
  puts [format "CLOCK-POWER %s: clock network %.2f mW (internal %.2f, switching %.2f)" $label \
    [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}]]
  return [expr {$total * 1e3}]
}

# Every gate open, then each at its workload duty
foreach item $duties {
  set_power_activity -pins [lindex $item 0] -activity 0 -duty 1.0
}
set open_mw [report_clock_group "every gate open"]
foreach item $duties {
  lassign $item pin duty
  set_power_activity -pins $pin -activity [expr {2.0 * $duty * (1.0 - $duty)}] -duty $duty
}
set duty_mw [report_clock_group "gates at workload duty"]
puts [format "CLOCK-POWER %d clock gates, %.2f mW with gating against %.2f mW open" [llength $duties] $duty_mw $open_mw]
