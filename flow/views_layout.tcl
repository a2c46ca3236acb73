# Lastovo abstract and netlists

set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
set run $::env(VIEWS_RUN)

# Read the final database
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
puts "views: read [$block getName], [llength [$block getInsts]] instances"

# Split a rectangle around a hole in it, in rows or in columns
proc split_rect { rect hole rows } {
  lassign $rect x1 y1 x2 y2
  lassign $hole hx1 hy1 hx2 hy2
  set cx1 [expr { max($x1, $hx1) }]
  set cy1 [expr { max($y1, $hy1) }]
  set cx2 [expr { min($x2, $hx2) }]
  set cy2 [expr { min($y2, $hy2) }]
  if { $rows } {
    set candidates [list [list $x1 $y1 $x2 $cy1] [list $x1 $cy2 $x2 $y2] \
                         [list $x1 $cy1 $cx1 $cy2] [list $cx2 $cy1 $x2 $cy2]]
  } else {
    set candidates [list [list $x1 $y1 $cx1 $y2] [list $cx2 $y1 $x2 $y2] \
                         [list $cx1 $y1 $cx2 $cy1] [list $cx1 $cy2 $cx2 $y2]]
  }
  set pieces {}
  foreach piece $candidates {
    lassign $piece px1 py1 px2 py2
    if { $px1 < $px2 && $py1 < $py2 } {
      lappend pieces $piece
    }
  }
  return $pieces
}

# Find the largest area in a list of rectangles
proc largest_area { rects } {
  set largest 0
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    set largest [expr { max($largest, ($x2 - $x1) * ($y2 - $y1)) }]
  }
  return $largest
}

# Subtract a hole from a list of rectangles
# Each rectangle that the hole cuts is split in rows or in columns, whichever
# keeps the larger piece whole, so pins along one edge leave one large cover.
proc subtract_rect { rects hole } {
  lassign $hole hx1 hy1 hx2 hy2
  set pieces {}
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    if { $hx1 >= $x2 || $hx2 <= $x1 || $hy1 >= $y2 || $hy2 <= $y1 } {
      lappend pieces $rect
      continue
    }
    set rows [split_rect $rect $hole 1]
    set columns [split_rect $rect $hole 0]
    if { [largest_area $columns] > [largest_area $rows] } {
      lappend pieces {*}$columns
    } else {
      lappend pieces {*}$rows
    }
  }
  return $pieces
}

# Format a rectangle in microns
proc lef_rect { rect dbu } {
  set digits [expr { int(ceil(log10($dbu))) }]
  set microns [lmap value $rect { format "%.${digits}f" [expr { double($value) / $dbu }] }]
  return "      RECT  [join $microns { }] ;"
}

# Write the abstract
set abstract $work/lastovo_abstract.lef
write_abstract_lef -bloat_occupied_layers $abstract
puts "views: abstract written"

# Cut each signal pin out of its layer's cover, one track pitch around it
# The writer covers every layer in use over the whole die, its own pins too, so a
# router at the top finds no access to them.
set die_rect [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set cover [dict create]
foreach layer $signal_layers {
  dict set cover $layer [list $die_rect]
}
set pin_count 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if { $layer ni $signal_layers } {
        error "views: pin [$bterm getName] on $layer, outside the signal layers"
      }
      set pitch [[$box getTechLayer] getPitch]
      set hole [list [expr { max([$box xMin] - $pitch, [$die xMin]) }] \
                     [expr { max([$box yMin] - $pitch, [$die yMin]) }] \
                     [expr { min([$box xMax] + $pitch, [$die xMax]) }] \
                     [expr { min([$box yMax] + $pitch, [$die yMax]) }]]
      dict set cover $layer [subtract_rect [dict get $cover $layer] $hole]
      incr pin_count
    }
  }
}
puts "views: $pin_count signal pin shapes cut out of the cover"

# Collect the supply straps on M8
# M8 and M9 carry the supply at the top, so M8 is obstructed only where the
# block's own straps lie, and the M9 straps are the supply pins.
set straps {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        continue
      }
      if { [[$box getTechLayer] getName] == "M8" } {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
if { [llength $straps] == 0 } {
  error "views: no supply straps on M8"
}
puts "views: [llength $straps] supply straps on M8"

# Build the obstructions
set obstruction {"  OBS"}
foreach layer $signal_layers {
  lappend obstruction "    LAYER $layer ;"
  foreach rect [lsort -dictionary [dict get $cover $layer]] {
    lappend obstruction [lef_rect $rect $dbu]
  }
}
lappend obstruction "    LAYER M8 ;"
foreach rect [lsort -dictionary -unique $straps] {
  lappend obstruction [lef_rect $rect $dbu]
}
lappend obstruction "  END"

# Replace the writer's header line and obstructions
set file [open $abstract r]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file
if { [regexp {^# generated-by: } [lindex $lines 0]] } {
  set lines [lrange $lines 1 end]
}
set start [lsearch -exact $lines "  OBS"]
set end [lsearch -exact -start $start $lines "  END"]
if { $start < 0 || $end < 0 } {
  error "views: no obstructions in the abstract"
}
set header [list \
  "# Lastovo-LDPC abstract, layout run $run" \
  "# Generated by flow/views_layout.tcl (make views), do not edit"]
set lines [concat $header [lrange $lines 0 [expr { $start - 1 }]] $obstruction [lrange $lines [expr { $end + 1 }] end]]
if { [lsearch -glob $lines "*generated-by*"] >= 0 } {
  error "views: a writer's header line is left in the abstract"
}
set file [open $views/lastovo.lef w]
puts $file [join $lines "\n"]
close $file
puts "views: lastovo.lef written"

# Write the netlist for LVS, with supplies, taps, decaps and fill
write_verilog -include_pwr_gnd $views/lastovo_lvs.v
puts "views: lastovo_lvs.v written"

# Find the masters with supply pins alone
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        incr signals
      }
    }
    if { $signals == 0 } {
      lappend physical_only [$master getName]
    }
  }
}
puts "views: [llength $physical_only] physical-only masters left out of the timing netlist"

# Write the netlist for simulation and timing
write_verilog -remove_cells [lsort $physical_only] $views/lastovo.v
puts "views: lastovo.v written"
