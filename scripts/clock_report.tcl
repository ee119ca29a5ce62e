# Clock tree report of ceq_top after CTS, each corner in its own session

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "CLOCK-REPORT FAIL $message"
  exit 2
}

set odb [setting CLOCK_REPORT_ODB ""]
set root [file normalize [file join [file dirname [info script]] ..]]
set out [setting CLOCK_REPORT_OUT [file join $root build checks clock]]
if {$odb eq "" || ![file exists $odb]} {
  fail "no database '$odb' (set CLOCK_REPORT_ODB)"
}
file mkdir $out

# One session per corner
# Loading both corners in one session mixes their latencies on a divided or gated clock, so each corner gets a fresh openroad.
if {[setting CLOCK_REPORT_CORNER ""] eq ""} {
  set worst 0
  foreach corner [setting CLOCK_REPORT_CORNERS "slow fast"] {
    set ::env(CLOCK_REPORT_CORNER) $corner
    set log [file join $out $corner.log]
    set status 0
    if {[catch {exec timeout 3600 openroad -no_init -no_splash -threads 4 -exit [info script] > $log 2>@1}]} {
      set status [expr {[lindex $::errorCode 0] eq "CHILDSTATUS" ? [lindex $::errorCode 2] : 2}]
    }
    set handle [open $log]
    set text [read $handle]
    close $handle
    foreach line [split $text "\n"] {
      if {[regexp {^(CLOCK-REPORT|corner |slow |fast )} $line]} {
        puts $line
      }
    }
    set judged [expr {$status == 0 ? [regexp "CLOCK-REPORT PASS $corner" $text] : [regexp "CLOCK-REPORT FAIL $corner: " $text]}]
    if {$status > 1 || !$judged} {
      puts "CLOCK-REPORT FAIL corner $corner could not be read (exit $status), see $log"
      set status 2
    }
    set worst [expr {max($worst, $status)}]
  }
  if {$worst} {
    puts "CLOCK-REPORT FAIL"
    exit $worst
  }
  puts "CLOCK-REPORT PASS"
  exit 0
}

set corner $::env(CLOCK_REPORT_CORNER)
lassign [setting CLOCK_REPORT_SRAM_EARLY "0.5 1.0"] sram_early_min sram_early_max
# The SRAM lead is a slow-corner figure for the read path, and shrinks with every delay at the fast corner.
set sram_corners [setting CLOCK_REPORT_SRAM_CORNERS slow]
set balance_limit [setting CLOCK_REPORT_BALANCE 0.1]
set sdc [setting CLOCK_REPORT_SDC [file join $root constraints ceq_func.sdc]]
set flow_home [setting FLOW_HOME /opt/orfs/flow]
set platform [file join $flow_home platforms ihp-sg13g2]
set kit [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
set cell_libs [setting CLOCK_REPORT_CELL_LIBS [file join $kit sg13g2_stdcell lib]]
set layer_rc [setting CLOCK_REPORT_SETRC [file join $platform setRC.tcl]]
set rcx_rules [setting CLOCK_REPORT_RCX [file join $platform rcx_patterns.rules]]
set misses {}

# Views of the corner
set corner_files [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
if {![dict exists $corner_files $corner]} {
  fail "unknown corner $corner"
}
lassign [dict get $corner_files $corner] cell_view macro_view
if {[catch {
  read_liberty [file join $cell_libs $cell_view.lib]
  foreach macro {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty [file join $kit sg13g2_sram lib ${macro}_$macro_view.lib]
  }
  read_db $odb
} message]} {
  fail "cannot load the $corner corner: $message"
}
set block [ord::get_db_block]
puts "corner $corner cells [file join $cell_libs $cell_view.lib], layer RC $layer_rc, extraction $rcx_rules"

# Constraints with the built tree
# Derates are removed so that the latencies are the tree's own.
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  fail "cannot read $sdc: $message"
}
unset_timing_derate
foreach clock_name {clk aclk} {
  if {[llength [get_clocks -quiet $clock_name]] != 1} {
    fail "no clock $clock_name"
  }
  if {![get_property [get_clocks $clock_name] is_propagated]} {
    fail "clock $clock_name is not propagated"
  }
}

# Parasitics
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[catch {
  source $layer_rc
  if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef [file join $out $corner.spef]
    read_spef [file join $out $corner.spef]
  } else {
    estimate_parasitics -placement
  }
} message]} {
  fail "cannot build parasitics: $message"
}

# Rising clock arrival at a pin, midway between early and late
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  foreach value [list $early $late] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      fail "no rising arrival at [get_full_name $pin]"
    }
  }
  return [expr {($early + $late) / 2.0}]
}

# Register arrivals by clock
set mean [dict create]
puts [format "%-6s %-5s %6s %8s %8s %8s %8s" corner clock sinks min mean max skew]
foreach clock_name {clk aclk} {
  set pins [all_registers -clock $clock_name -edge_triggered -clock_pins]
  if {[llength $pins] == 0} {
    fail "no register clocked by $clock_name"
  }
  set values [lmap pin $pins {arrival $pin}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set average [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set mean $clock_name $average
  puts [format "%-6s %-5s %6d %8.3f %8.3f %8.3f %8.3f" $corner $clock_name [llength $values] $low $average $high [expr {$high - $low}]]
}

# SRAM clock pins against their clock's mean register arrival
set macros [get_cells -quiet -filter "ref_name =~ RM_IHPSG13*" *]
if {[llength $macros] == 0} {
  fail "no SRAM macro"
}
foreach macro [lsort [lmap m $macros {get_full_name $m}]] {
  set pin [get_pins -quiet $macro/A_CLK]
  if {[llength $pin] != 1} {
    fail "no A_CLK on $macro"
  }
  set clocks [lmap c [get_property $pin clocks] {get_property $c name}]
  if {[llength $clocks] != 1} {
    fail "$macro/A_CLK has clocks '$clocks'"
  }
  set early [expr {[dict get $mean $clocks] - [arrival $pin]}]
  puts [format "%-6s   SRAM %-44s %-5s early %6.3f" $corner $macro $clocks $early]
  if {$corner in $sram_corners && ($early < $sram_early_min || $early > $sram_early_max)} {
    lappend misses [format "%s clock pin %.3f ns early, outside %s to %s" $macro $early $sram_early_min $sram_early_max]
  }
}

# aclk against clk
set offset [expr {[dict get $mean aclk] - [dict get $mean clk]}]
puts [format "%-6s   aclk mean latency minus clk mean latency %6.3f" $corner $offset]
if {abs($offset) > $balance_limit} {
  lappend misses [format "aclk mean latency %.3f ns from clk's, limit %s" $offset $balance_limit]
}

# Fanout of every buffer, inverter and clock gate in the trees, for information
# Sign-off's electrical check judges fanout on clock nets against the kit's limit of eight, antenna diodes aside, so this
# report gives no verdict on it. It prints the largest count both ways: logic loads only, and with the antenna diodes
# that OpenSTA's own max_fanout report counts.
set kinds [dict create]
proc clock_stage {master} {
  global kinds
  set name [$master getName]
  if {![dict exists $kinds $name]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    dict set kinds $name [expr {[$master findMTerm GCLK] ne "NULL" || ($cell ne "" && ([$cell is_buffer] || [$cell is_inverter]))}]
  }
  return [dict get $kinds $name]
}
proc antenna_diode {master} {
  return [string match *antenna* [$master getName]]
}
set stages 0
set buffers 0
set widest 0
set widest_name ""
set widest_all 0
set widest_all_name ""
foreach clock_name {clk aclk} {
  set pending [list [[$block findBTerm $clock_name] getNet]]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![clock_stage [$inst getMaster]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        set all [expr {[llength [[$output getNet] getITerms]] - 1 + [llength [[$output getNet] getBTerms]]}]
        set diodes 0
        foreach load [[$output getNet] getITerms] {
          if {[antenna_diode [[$load getInst] getMaster]]} {
            incr diodes
          }
        }
        set fanout [expr {$all - $diodes}]
        incr stages
        if {[[$inst getMaster] findMTerm GCLK] eq "NULL"} {
          incr buffers
        }
        if {$fanout > $widest} {
          set widest $fanout
          set widest_name [$inst getName]
        }
        if {$all > $widest_all} {
          set widest_all $all
          set widest_all_name [$inst getName]
        }
        lappend pending [$output getNet]
      }
    }
  }
}
puts [format "%-6s   clock buffers and inverters %d, with gates %d, largest fanout %d (%s), with antenna diodes %d (%s)" \
  $corner $buffers $stages $widest $widest_name $widest_all $widest_all_name]
if {$buffers == 0} {
  set misses [linsert $misses 0 "no clock buffer in the trees, the database is from before CTS"]
}

foreach miss [lrange $misses 0 19] {
  puts "CLOCK-REPORT FAIL $corner: $miss"
}
if {[llength $misses] > 20} {
  puts "CLOCK-REPORT FAIL $corner: [expr {[llength $misses] - 20}] more misses"
}
if {[llength $misses]} {
  exit 1
}
puts "CLOCK-REPORT PASS $corner"
exit 0
