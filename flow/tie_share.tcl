# Tie cells shared by nearby loads

# The floorplan gives every constant input a tie cell of its own. A group of loads lies within this reach of its
# first pin. At 40 um the farthest load ended 58.5 um from its tie after legalization, and 1,369 tie cells were left,
# against 2,057 at 25 um.
set block [ord::get_db_block]
set tie_reach [ord::microns_to_dbu 40.0]

# Loads are weighed against the kit's fanout limit of eight. An SRAM input counts twice, because it gets an antenna
# diode beside its pin before global routing.
set tie_fanout_limit 8

# Placement obstacles, which a tie cell at a group's centre must keep clear of
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend obstacles [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  lappend obstacles [$blockage getBBox]
}

proc tie_clear {obstacles x1 y1 x2 y2} {
  foreach box $obstacles {
    if {$x1 < [$box xMax] && [$box xMin] < $x2 && $y1 < [$box yMax] && [$box yMin] < $y2} {
      return 0
    }
  }
  return 1
}

proc share_ties {block master_name port obstacles reach fanout_limit} {
  set master [[ord::get_db] findMaster $master_name]

  # Tie-driven loads
  # A net with a port, or one held by dont_touch, keeps its tie as it is.
  set ties {}
  set loads {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} {
      continue
    }
    set output [$inst findITerm $port]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] < 2 || [llength [$net getBTerms]] || [$net isDoNotTouch]
        || [$inst isDoNotTouch]} {
      continue
    }
    lappend ties $inst
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set weight [expr {[[[$iterm getInst] getMaster] isBlock] ? 2 : 1}]
      lappend loads [list $x $y $weight $iterm $inst]
    }
  }
  if {![llength $loads]} {
    return [list 0 0 0 0]
  }

  # Loads in bins one reach wide, visited in rows of bins that run east and back west
  set bins [dict create]
  foreach load $loads {
    lassign $load x y
    dict lappend bins "[expr {$x / $reach}],[expr {$y / $reach}]" $load
  }
  set order [lsort -integer -index 1 $loads]
  set rows [dict create]
  foreach load $order {
    dict lappend rows [expr {[lindex $load 1] / $reach}] $load
  }
  set order {}
  foreach row [lsort -integer [dict keys $rows]] {
    set direction [expr {$row % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lsort -integer $direction -index 0 [dict get $rows $row]]
  }

  # Groups
  # Each unassigned load in turn takes the nearest unassigned loads within the reach of its pin, up to the limit.
  set taken [dict create]
  set groups {}
  foreach seed $order {
    lassign $seed seed_x seed_y seed_weight seed_iterm
    if {[dict exists $taken $seed_iterm]} {
      continue
    }
    set candidates {}
    set column [expr {$seed_x / $reach}]
    set row [expr {$seed_y / $reach}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key "[expr {$column + $dx}],[expr {$row + $dy}]"
        if {![dict exists $bins $key]} {
          continue
        }
        foreach load [dict get $bins $key] {
          lassign $load x y weight iterm
          set distance [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
          if {$iterm ne $seed_iterm && $distance <= $reach && ![dict exists $taken $iterm]} {
            lappend candidates [list $distance $load]
          }
        }
      }
    }
    set group [list $seed]
    set used $seed_weight
    dict set taken $seed_iterm 1
    foreach candidate [lsort -integer -index 0 $candidates] {
      set load [lindex $candidate 1]
      set weight [lindex $load 2]
      if {$used + $weight > $fanout_limit} {
        continue
      }
      lappend group $load
      incr used $weight
      dict set taken [lindex $load 3] 1
    }
    lappend groups $group
  }

  # One tie cell for each group, at the centre of its pins
  # A group keeps one of its own tie cells where it can and takes a new one where its cells already serve other groups.
  # Detailed placement legalizes them.
  set width [$master getWidth]
  set height [$master getHeight]
  set kept [dict create]
  set created 0
  set largest 0
  set farthest 0
  foreach group $groups {
    set keeper ""
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load x y weight iterm tie
      incr sum_x $x
      incr sum_y $y
      if {$keeper eq "" && ![dict exists $kept $tie]} {
        set keeper $tie
      }
    }
    if {$keeper eq ""} {
      set keeper [odb::dbInst_create $block $master "tie_share_[incr created]"]
      set net [odb::dbNet_create $block "[$keeper getName]_net"]
      [$keeper findITerm $port] connect $net
    }
    dict set kept $keeper 1
    set net [[$keeper findITerm $port] getNet]

    set center_x [expr {$sum_x / [llength $group]}]
    set center_y [expr {$sum_y / [llength $group]}]
    set x [expr {$center_x - $width / 2}]
    set y [expr {$center_y - $height / 2}]
    if {![tie_clear $obstacles $x $y [expr {$x + $width}] [expr {$y + $height}]]} {
      # A centre over an SRAM or its keep-out falls back to the group's own tie cell nearest to it.
      set best ""
      foreach load $group {
        set tie [lindex $load 4]
        lassign [$tie getLocation] tie_x tie_y
        set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set place [list $tie_x $tie_y]
        }
      }
      lassign $place x y
    }
    $keeper setLocation $x $y
    $keeper setPlacementStatus PLACED

    foreach load $group {
      lassign $load load_x load_y weight iterm
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
      set farthest [expr {max($farthest, abs($load_x - $x - $width / 2) + abs($load_y - $y - $height / 2))}]
    }
    set largest [expr {max($largest, [llength $group])}]
  }

  # Tie cells left without loads
  set removed 0
  foreach tie $ties {
    if {[dict exists $kept $tie]} {
      continue
    }
    set net [[$tie findITerm $port] getNet]
    odb::dbInst_destroy $tie
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
  return [list [expr {[llength $ties] + $created - $removed}] [llength $ties] $largest $farthest]
}

foreach {master_name port} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  lassign [share_ties $block $master_name $port $obstacles $tie_reach $tie_fanout_limit] after before largest farthest
  puts [format "Shared %s: %d cells for %d, largest fanout %d, farthest load %.1f um" $master_name $after $before \
    $largest [ord::dbu_to_microns $farthest]]
}
