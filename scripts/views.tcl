# Hand-off views of ceq_top, one step per openroad session

proc fail {message} {
  puts "VIEWS FAIL $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc timed {label script} {
  set start [clock milliseconds]
  if {[catch {uplevel 1 $script} message]} {
    fail "$label: $message"
  }
  puts [format "views: %-36s %7.1f s" $label [expr {([clock milliseconds] - $start) / 1000.0}]]
}

proc written {path} {
  if {![file exists $path] || [file size $path] == 0} {
    fail "nothing written to $path"
  }
}

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc write_text {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

set step [setting VIEWS_STEP]
set out [setting VIEWS_OUT]
set odb [setting VIEWS_ODB]
set gds [setting VIEWS_GDS]
set spef_dir [setting VIEWS_SPEF_DIR]
set root [file normalize [file join [file dirname [info script]] ..]]
set cell ceq_top
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set pin_file [file join $out ${cell}_pins.txt]

# Inputs of the whole run
# Every session checks them all, so that a missing one stops the run before the first view is written.
set missing {}
set inputs [list $odb $gds [file join $root constraints ceq_func.sdc] [file join $root constraints ceq_shift.sdc]]
if {[info exists ::env(VIEWS_ALL_LIBS)]} {
  lappend inputs {*}$::env(VIEWS_ALL_LIBS)
}
foreach path $inputs {
  if {![file isfile $path]} {
    lappend missing $path
  }
}
if {![file isdirectory $spef_dir]} {
  lappend missing "SPEF folder $spef_dir"
} else {
  foreach corner $corners {
    if {![file isfile [file join $spef_dir $corner.spef]]} {
      lappend missing [file join $spef_dir $corner.spef]
    }
  }
}
if {[llength $missing]} {
  fail "missing input: [join $missing {, }]"
}
file mkdir $out

# Abstract, netlists and pin order
if {$step eq "abstract"} {
  timed "read database" {read_db $odb}
  set block [ord::get_db_block]
  set die [$block getDieArea]
  if {[llength [$block getBTerms]] == 0} {
    fail "$odb has no ports"
  }

  timed "abstract LEF" {write_abstract_lef -bloat_occupied_layers [file join $out $cell.lef]}
  written [file join $out $cell.lef]

  # Fill cells have no signal pins and no timing, and are left out of both netlists
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {$signals == 0} {
        lappend physical_only [$master getName]
      }
    }
  }
  puts "views: left out of the netlists: [lsort $physical_only]"
  timed "Verilog" {write_verilog -remove_cells $physical_only [file join $out $cell.v]}
  written [file join $out $cell.v]
  timed "Verilog with supplies" {write_verilog -include_pwr_gnd -remove_cells $physical_only [file join $out ${cell}_pg.v]}
  written [file join $out ${cell}_pg.v]

  # Pin order, by edge and then along it
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
    if {[llength $boxes] != 1} {
      fail "port $name has [llength $boxes] shapes"
    }
    set box [lindex $boxes 0]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$box yMax] == [$die yMax]} {
      set edge north
      set rank [list 0 $x]
    } elseif {[$box xMax] == [$die xMax]} {
      set edge east
      set rank [list 1 $y]
    } elseif {[$box yMin] == [$die yMin]} {
      set edge south
      set rank [list 2 $x]
    } elseif {[$box xMin] == [$die xMin]} {
      set edge west
      set rank [list 3 $y]
    } else {
      fail "port $name is on no edge of the die"
    }
    lappend rows [list {*}$rank $name [string tolower [$bterm getIoType]] $edge [[$box getTechLayer] getName] $x $y]
  }
  set rows [lsort -real -index 1 $rows]
  set rows [lsort -integer -index 0 $rows]
  set lines [list [format "# %s %.2f x %.2f um, %d signal pins" $cell \
    [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] [llength $rows]]]
  lappend lines [format "# %-22s %-9s %-6s %-10s %10s %10s" name direction edge layer x y]
  foreach row $rows {
    lassign $row - - name direction edge layer x y
    lappend lines [format "%-24s %-9s %-6s %-10s %10.3f %10.3f" $name $direction $edge $layer $x $y]
  }
  write_text $pin_file "[join $lines \n]\n"
  written $pin_file
  puts "views: [llength $rows] signal pins in [file tail $pin_file]"
  exit 0
}

# Timing model of one corner
if {$step eq "liberty"} {
  set corner [setting VIEWS_CORNER]
  if {$corner ni $corners} {
    fail "unknown corner $corner"
  }
  set libs [setting VIEWS_LIBS]
  foreach lib $libs {
    if {![file isfile $lib]} {
      fail "missing input: Liberty $lib"
    }
  }
  timed "$corner read Liberty" {
    foreach lib $libs {
      read_liberty $lib
    }
  }
  puts "views: $corner Liberty [join $libs {, }]"
  timed "$corner read database" {read_db $odb}

  # Functional mode as signed off, with scan_en held low
  # The model's copy of the SDC drops set_driving_cell, because the chip's own driver is timed into the model's
  # input pins and would otherwise be counted twice.
  unset -nocomplain ::env(CEQ_SCAN_ENABLE_FREE)
  set sdc [file join $out logs ceq_func_model.sdc]
  file mkdir [file dirname $sdc]
  set kept {}
  foreach line [split [read_text [file join $root constraints ceq_func.sdc]] \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      lappend kept $line
    }
  }
  write_text $sdc [join $kept \n]
  set ::clock_tree_built 1
  timed "$corner read SDC" {read_sdc $sdc}

  # Parasitics of the sign-off extraction
  set spef [file join $spef_dir $corner.spef]
  timed "$corner read SPEF" {read_spef $spef}
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]

  # A driver without a net or without a load has no wire to annotate, such as the clock tree's dummy loads
  set block [ord::get_db_block]
  set counts {}
  set floating 0
  set bare {}
  foreach line [split $report \n] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
      dict set counts $kind $count
      continue
    }
    if {[regexp {^(.+)/([^/]+)$} $line -> instance_name pin_name]} {
      set inst [$block findInst $instance_name]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
      if {$iterm eq "NULL"} {
        fail "$corner SPEF: cannot find the unannotated driver '$line'"
      }
      set net [$iterm getNet]
    } else {
      set bterm [$block findBTerm $line]
      if {$bterm eq "NULL"} {
        fail "$corner SPEF: cannot read the annotation report line '$line'"
      }
      set net [$bterm getNet]
    }
    set loads 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        incr loads [$iterm isInputSignal]
      }
      foreach bterm [$net getBTerms] {
        incr loads [expr {[$bterm getIoType] eq "OUTPUT"}]
      }
    }
    if {$loads} {
      lappend bare $line
    } else {
      incr floating
    }
  }
  if {![dict exists $counts unannotated] || ![dict exists $counts "partially unannotated"]} {
    fail "$corner SPEF: no annotation counts in the report"
  }
  if {[dict get $counts "partially unannotated"] > 0} {
    fail "$corner SPEF: [dict get $counts {partially unannotated}] drivers partially annotated from $spef"
  }
  if {[llength $bare]} {
    fail "$corner SPEF: [llength $bare] loaded nets without parasitics from $spef, first [lrange $bare 0 4]"
  }
  if {$floating != [dict get $counts unannotated]} {
    fail "$corner SPEF: $floating unannotated drivers listed, [dict get $counts unannotated] counted"
  }
  puts "views: $corner SPEF annotates every loaded net ($floating drivers without a load have no wire)"

  timed "$corner clock latency" {report_clock_latency}

  set model [file join $out ${cell}_$corner.lib]
  timed "$corner timing model" {write_timing_model -library_name ${cell}_$corner -cell_name $cell $model}
  written $model

  # Supply pins
  # write_timing_model lists VDD and VSS as signal inputs, so they become pg_pin groups here.
  set text [read_text $model]
  foreach {supply type} {VDD primary_power VSS primary_ground} {
    set group "pg_pin(\"$supply\") \{\n      voltage_name : \"$supply\";\n      pg_type : $type;\n    \}"
    if {[regsub "pin\\(\"$supply\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}" $text $group text] != 1} {
      fail "$corner model: no plain pin $supply to turn into a pg_pin"
    }
  }
  if {![regexp {\n([ \t]*)nom_voltage\s*:\s*([0-9.]+);} $text -> indent voltage]} {
    fail "$corner model: no nom_voltage"
  }
  set text [regsub {\n([ \t]*nom_voltage[^\n]*)} $text "\n\\1\n${indent}voltage_map(VDD, $voltage);\n${indent}voltage_map(VSS, 0.0);"]
  write_text $model $text

  # Clock insertion delay carried by the model
  set pin ""
  set kind ""
  set latency {}
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      continue
    }
    if {[regexp {timing_type : (min|max)_clock_tree_path;} $line -> kind]} {
      continue
    }
    if {$kind ne "" && [regexp {values\("([-0-9.]+)"\)} $line -> value]} {
      dict set latency $pin $kind $value
      set kind ""
    }
  }
  foreach clock {clk aclk} {
    if {![dict exists $latency $clock min] || ![dict exists $latency $clock max]} {
      fail "$corner model: no clock tree path on $clock"
    }
    puts [format "views: %s %-4s insertion delay min %.3f max %.3f ns (rise)" $corner $clock \
      [dict get $latency $clock min] [dict get $latency $clock max]]
  }
  exit 0
}

# Read-back of the abstract and the models in a fresh session
if {$step eq "check"} {
  set tech_lef [setting VIEWS_TECH_LEF]
  set lef [file join $out $cell.lef]
  foreach path [list $tech_lef $lef $pin_file] {
    if {![file isfile $path]} {
      fail "missing input: $path"
    }
  }
  timed "read LEF" {
    read_lef $tech_lef
    read_lef $lef
  }
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    fail "$lef holds no macro $cell"
  }
  set pins [lrange [split [string trim [read_text $pin_file]] \n] 2 end]
  if {![regexp {^# \S+ ([0-9.]+) x ([0-9.]+) um} [read_text $pin_file] -> width height]} {
    fail "no die size in $pin_file"
  }
  if {[ord::dbu_to_microns [$master getWidth]] != $width || [ord::dbu_to_microns [$master getHeight]] != $height} {
    fail "LEF size [ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]], die $width x $height"
  }

  # Signal pins against the pin order
  set layers {}
  foreach line $pins {
    lassign $line name direction edge layer x y
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
      fail "LEF has no pin $name"
    }
    set shapes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]
    if {[llength $shapes] != 1} {
      fail "LEF pin $name has [llength $shapes] shapes"
    }
    set box [lindex $shapes 0]
    set centre_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set centre_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[[$box getTechLayer] getName] ne $layer || abs($centre_x - $x) > 0.001 || abs($centre_y - $y) > 0.001} {
      fail "LEF pin $name is on [[$box getTechLayer] getName] at $centre_x $centre_y, the pin order has $layer at $x $y"
    }
    if {[string tolower [$mterm getIoType]] ne $direction} {
      fail "LEF pin $name is [$mterm getIoType], the pin order has $direction"
    }
    dict incr layers $layer
  }

  # Supply pins
  set supplies {}
  foreach {supply type} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $supply]
    if {$mterm eq "NULL" || [$mterm getSigType] ne $type} {
      fail "LEF has no $type pin $supply"
    }
    set shapes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]
    set on [lsort -unique [lmap box $shapes {[$box getTechLayer] getName}]]
    if {[llength $shapes] == 0 || $on ne "TopMetal1"} {
      fail "LEF pin $supply has [llength $shapes] shapes on '$on', expected TopMetal1 only"
    }
    lappend supplies "$supply [llength $shapes] straps"
  }
  set signal_count [expr {[llength [$master getMTerms]] - 2}]
  if {$signal_count != [llength $pins]} {
    fail "LEF has $signal_count signal pins, the pin order [llength $pins]"
  }

  # Obstructions
  set blocked {}
  foreach box [$master getObstructions] {
    dict set blocked [[$box getTechLayer] getName] [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    if {![dict exists $blocked $layer]} {
      fail "LEF has no obstruction on $layer"
    }
  }
  if {[dict exists $blocked TopMetal2]} {
    fail "LEF obstructs TopMetal2, which is left to the chip"
  }
  puts "views: LEF $cell $width x $height um, signal pins [llength $pins] ([join [lmap {k v} $layers {list $k $v}] {, }]),\
    [join $supplies {, }] on TopMetal1"
  dict for {layer box} $blocked {
    puts "views: LEF obstruction $layer $box"
  }

  # Timing models
  foreach corner $corners {
    set model [file join $out ${cell}_$corner.lib]
    if {![file isfile $model]} {
      fail "missing model $model"
    }
    timed "read model $corner" {read_liberty $model}
    if {[llength [get_lib_cells -quiet ${cell}_$corner/$cell]] != 1} {
      fail "$model holds no cell $cell"
    }
    set text [read_text $model]
    foreach line $pins {
      if {[string first "pin(\"[lindex $line 0]\")" $text] < 0} {
        fail "$model has no pin [lindex $line 0]"
      }
    }
    set signal_count [regexp -all {\spin\("} $text]
    set supply_count [regexp -all {\spg_pin\("} $text]
    if {$signal_count != [llength $pins] || $supply_count != 2} {
      fail "$model has $signal_count pins and $supply_count pg_pins, expected [llength $pins] and 2"
    }
    puts "views: model $corner: $signal_count pins, $supply_count pg_pins,\
      [regexp -all {timing_type : setup_rising} $text] setup and [regexp -all {timing_type : hold_rising} $text] hold checks,\
      [regexp -all {timing_type : rising_edge} $text] clock-to-output arcs"
  }
  exit 0
}

fail "unknown step '$step'"
