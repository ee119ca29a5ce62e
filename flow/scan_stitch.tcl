# Scan chains stitched by placement
# execute_dft_plan adds no lockup latches and may end a chain on a synchronizer, so the chains are built here with odb.

global scan_block scan_roots
set scan_block [ord::get_db_block]
set scan_roots [dict create]
set chain_count 8

proc scan_net {name} {
  global scan_block
  set net [$scan_block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $scan_block $name]
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [scan_net "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# The clock port behind a clock pin, through clock gates and buffers
proc clock_root {net} {
  global scan_roots
  set start $net
  while {![dict exists $scan_roots $net]} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      dict set scan_roots $net [[lindex $bterms 0] getName]
      break
    }
    set driver [lsearch -inline -exact -not [lmap i [$net getITerms] {expr {[$i isOutputSignal] ? $i : ""}}] ""]
    if {$driver eq ""} {
      utl::error FLW 921 "Clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set input [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  dict set scan_roots $start [dict get $scan_roots $net]
  return [dict get $scan_roots $net]
}

# Scan cells, with each reset synchronizer as one unit in stage order
set units {}
set total 0
foreach inst [$scan_block getInsts] {
  set name [$inst getName]
  if {[$inst findITerm SCD] eq "NULL" || [string match *second_stage* $name]} {
    continue
  }
  set members [list $inst]
  if {[string match *first_stage* $name]} {
    set second [$scan_block findInst [string map {first_stage second_stage} $name]]
    if {$second eq "NULL"} {
      utl::error FLW 922 "No second stage beside $name"
    }
    lappend members $second
  }
  lassign [$inst getLocation] x y
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  lappend units [list $y $x $domain $members]
  incr total [llength $members]
}
if {$total < $chain_count} {
  utl::error FLW 923 "Only $total scan cells"
}

# Bands of equal length, each running east and back west
set units [lsort -real -index 0 $units]
set chains {}
set band {}
set filled 0
foreach unit $units {
  lappend band $unit
  incr filled [llength [lindex $unit 3]]
  if {$filled >= ([llength $chains] + 1) * $total / $chain_count || $unit eq [lindex $units end]} {
    set ordered {}
    foreach domain [lsort -unique [lmap u $band {lindex $u 2}]] {
      set members [lsearch -all -inline -index 2 -exact $band $domain]
      set half [expr {[llength $members] / 2}]
      set lower [lrange $members 0 [expr {$half - 1}]]
      set upper [lrange $members $half end]
      set path [concat [lsort -real -increasing -index 1 $upper] [lsort -real -decreasing -index 1 $lower]]
      # A synchronizer never ends a segment, where a lockup latch or a scan port would follow it
      foreach {end inward} [list 0 1 [expr {[llength $path] - 1}] [expr {[llength $path] - 2}]] {
        if {[llength [lindex $path $end 3]] > 1 && [llength $path] > 2} {
          set swap [lindex $path $end]
          lset path $end [lindex $path $inward]
          lset path $inward $swap
        }
      }
      lappend ordered {*}$path
    }
    lappend chains $ordered
    set band {}
  }
}

# Stitching
set scan_enable [[$scan_block findBTerm scan_en] getNet]
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set latches 0
if {[llength $chains] != $chain_count} {
  utl::error FLW 925 "Built [llength $chains] chains instead of $chain_count"
}
set index 0
foreach chain $chains {
  set scan_in [$scan_block findBTerm "scan_in\[$index\]"]
  set scan_out [$scan_block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 924 "No scan port for chain $index"
  }
  set previous [$scan_in getNet]
  set previous_domain ""
  set previous_cell ""
  set length 0
  foreach unit $chain {
    lassign $unit y x domain members
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      # The latch holds the last bit of the earlier domain for half a cycle of its clock.
      set latch [odb::dbInst_create $scan_block $latch_master "scan_lockup_$index"]
      set tie [odb::dbInst_create $scan_block $tie_master "scan_lockup_tie_$index"]
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      attach $latch D $previous
      attach $latch GATE_N [[$previous_cell findITerm CLK] getNet]
      attach $latch RESET_B [output_net $tie L_HI]
      set previous [output_net $latch Q]
      incr latches
    }
    foreach cell $members {
      attach $cell SCD $previous
      attach $cell SCE $scan_enable
      set previous [output_net $cell Q]
      set previous_cell $cell
      incr length
    }
    set previous_domain $domain
  }
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$old ne "NULL" && [llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
    set driver [[lindex [$old getITerms] 0] getInst]
    odb::dbNet_destroy $old
    if {[string match *tie* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
  puts "Scan chain $index: $length cells"
  incr index
}
puts "Scan chains: [llength $chains], lockup latches: $latches"
