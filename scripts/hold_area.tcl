# Hold-repair buffer area of ceq_top as a share of standard-cell area

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "HOLD-AREA FAIL $message"
  exit 2
}

set odb [setting HOLD_AREA_ODB ""]
set limit [setting HOLD_AREA_LIMIT 10]
if {$odb eq "" || ![file exists $odb]} {
  fail "no database '$odb' (set HOLD_AREA_ODB)"
}
if {![string is double -strict $limit]} {
  fail "limit '$limit' is not a number"
}

# The flow's logs sit beside its results
set logs [setting HOLD_AREA_LOGS [string map {/results/ /logs/} [file dirname [file normalize $odb]]]]

if {[catch {read_db $odb} message]} {
  fail "cannot read $odb: $message"
}
set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]

# Cell areas
# The resizer names each hold buffer hold<N> within its module, and delay cells serve only hold repair in this flow.
set cell_area 0.0
set hold_area 0.0
set named 0
set delay_cells 0
set hold_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  set cell_area [expr {$cell_area + $area}]
  set is_named [regexp {(^|/)hold[0-9]+$} [$inst getName]]
  set is_delay [string match sg13g2_dlygate* [$master getName]]
  if {$is_named || $is_delay} {
    set hold_area [expr {$hold_area + $area}]
    incr named $is_named
    incr delay_cells $is_delay
    dict incr hold_masters [$master getName]
  }
}
if {$cell_area <= 0} {
  fail "no standard cells in $odb"
}

# What the flow's hold repair reported
set inserted 0
set repair_logs 0
foreach log [lsort [glob -nocomplain -directory $logs *.log]] {
  set handle [open $log]
  set text [read $handle]
  close $handle
  foreach {line count} [regexp -all -inline {Inserted ([0-9]+) hold buffers} $text] {
    incr inserted $count
    incr repair_logs
  }
}

set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "standard-cell area    %12.1f um2" $cell_area]
puts [format "hold-repair area      %12.1f um2  (%d named hold<N>, %d delay cells)" $hold_area $named $delay_cells]
dict for {name count} $hold_masters {
  puts [format "  %-24s %6d" $name $count]
}
puts [format "hold buffers reported %12d  (%d repair lines in %s)" $inserted $repair_logs $logs]
puts [format "share                 %12.2f %%  (limit %s %%)" $share $limit]

# Ways to tell
if {$named == 0 && $delay_cells == 0 && $repair_logs == 0} {
  fail "no hold buffer by name or cell and no hold repair in the logs, so hold repair cannot be told apart"
}
if {$inserted > 0 && $named == 0 && $delay_cells == 0} {
  fail "the logs report $inserted hold buffers, but none is found by name or cell"
}
if {$share > $limit} {
  puts [format "HOLD-AREA FAIL %.2f %% of standard-cell area is hold repair, limit %s %%" $share $limit]
  exit 1
}
puts [format "HOLD-AREA PASS %.2f %%" $share]
exit 0
