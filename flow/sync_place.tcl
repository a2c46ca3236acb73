# Synchronizer placement

# Collect the fixed cells' spans, by row
proc sync_fixed_spans { block } {
  set spans [dict create]
  foreach inst [$block getInsts] {
    if { ![$inst isFixed] || [[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  return $spans
}

# Place cells side by side at the free row span nearest a point, and fix them
# The cells are placed left to right in the order given, so that a first stage
# drives its second stage across the shared edge with no room for a buffer.
proc place_abutted { names x y } {
  set block [ord::get_db_block]
  set insts {}
  set width 0
  foreach name $names {
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      utl::error FLW 951 "sync_place: $name not found"
    }
    lappend insts $inst
    incr width [[$inst getMaster] getWidth]
  }
  set units [$block getDbUnitsPerMicron]
  set target_x [expr { round($x * $units) }]
  set target_y [expr { round($y * $units) }]
  if { ![info exists ::sync_spans] } {
    set ::sync_spans [sync_fixed_spans $block]
  }

  # Rank the row pieces by distance from the point
  set rows {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    set row_end [expr { $row_x + [$row getSiteCount] * [[$row getSite] getWidth] }]
    set gap [expr { max(0, $row_x - $target_x, $target_x - $row_end) }]
    lappend rows [list [expr { abs($row_y - $target_y) + $gap }] $row]
  }
  foreach entry [lsort -integer -index 0 $rows] {
    set row [lindex $entry 1]
    lassign [$row getOrigin] row_x row_y
    set site [[$row getSite] getWidth]
    set sites [$row getSiteCount]
    set taken [expr { [dict exists $::sync_spans $row_y] ? [dict get $::sync_spans $row_y] : {} }]
    set first [expr { max(0, min($sites - 1, ($target_x - $row_x) / $site)) }]

    # Walk out from the nearest site in both directions
    for { set step 0 } { $step < $sites } { incr step } {
      foreach index [list [expr { $first + $step }] [expr { $first - $step }]] {
        set left [expr { $row_x + $index * $site }]
        set right [expr { $left + $width }]
        if { $index < 0 || $right > $row_x + $sites * $site } {
          continue
        }
        set free 1
        foreach span $taken {
          if { [lindex $span 0] < $right && $left < [lindex $span 1] } {
            set free 0
            break
          }
        }
        if { !$free } {
          continue
        }
        set orient [$row getOrient]
        dict lappend ::sync_spans $row_y [list $left $right]
        foreach inst $insts {
          $inst setOrient $orient
          $inst setLocation $left $row_y
          $inst setPlacementStatus FIRM
          incr left [[$inst getMaster] getWidth]
        }
        utl::info FLW 952 [format "sync_place: %s at (%.3f, %.3f) um" [join $names " "] \
          [expr { double($row_x + $index * $site) / $units }] [expr { double($row_y) / $units }]]
        return
      }
    }
  }
  utl::error FLW 953 "sync_place: no free span for [join $names { }] near ($x, $y)"
}

# Find the register of a synchronizer stage by its path
proc sync_register { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [$inst getName]] } {
      lappend found [$inst getName]
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 954 "sync_place: [llength $found] registers match $pattern"
  }
  return [lindex $found 0]
}

# Find the registers next to a port
# An output's register is found behind up to two buffers or inverters, and an
# input's registers at its loads or one gate after them.
proc port_registers { port } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" } {
    utl::error FLW 955 "sync_place: no port $port"
  }
  set net [$bterm getNet]
  set found {}
  if { [$bterm getIoType] == "OUTPUT" } {
    for { set level 0 } { $level < 3 } { incr level } {
      set driver ""
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        }
      }
      if { $driver == "" } {
        break
      }
      if { [[$driver getMaster] isSequential] } {
        return [list [$driver getName]]
      }
      if { ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]] } {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] isSequential] } {
      lappend found [$inst getName]
      continue
    }
    foreach output [$inst getITerms] {
      if { ![$output isOutputSignal] || [$output getNet] == "NULL" } {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        set register [$load getInst]
        if { [[$register getMaster] isSequential] && [[$load getMTerm] getName] == "D" } {
          lappend found [$register getName]
        }
      }
    }
  }
  return [lsort -unique $found]
}
