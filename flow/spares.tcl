# Spare cell clusters

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set reach [expr { round($::env(SPARE_REACH) * $units) }]
set slice_pitch [expr { round($::env(SPARE_SLICE_PITCH) * $units) }]
set cluster_count $::env(SPARE_CLUSTERS)

# Cells of one cluster, by kind
# The kit has no MUX2, so the AO22 serves as the multiplexer. The AND2 and OR2
# are x2, their smallest drive outside the xp cells that the flow bars.
set spare_kinds {
  dff SDFHx1_ASAP7_75t_L 2
  inv INVx1_ASAP7_75t_L 2
  buf BUFx4_ASAP7_75t_L 2
  hold BUFx2_ASAP7_75t_L 1
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2 NOR2x1_ASAP7_75t_L 2
  and2 AND2x2_ASAP7_75t_L 1
  or2 OR2x2_ASAP7_75t_L 1
  ao22 AO22x1_ASAP7_75t_L 1
  aoi22 AOI22x1_ASAP7_75t_L 1
  oai22 OAI22x1_ASAP7_75t_L 1
  xor2 XOR2x1_ASAP7_75t_L 1
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
foreach {kind name count} $spare_kinds {
  if { [$db findMaster $name] == "NULL" } {
    utl::error FLW 1001 "spares: no master $name"
  }
}

# Give the centre of an instance
proc spare_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Collect the registers of the units that take ECOs
set clk_net [[$block findBTerm clk] getNet]
set reg_clk_net [[$block findBTerm reg_clk] getNet]
set registers {}
set slice_registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isSequential] || [$master isBlock] || [string match "ICG*" [$master getName]] } {
    continue
  }
  set name [$inst getName]
  if { [regexp {^(u_regs|u_corr|u_regport|u_reg_rst_sync|u_mon|u_sched|u_load|u_unload)\.} $name] } {
    set clock [$inst findITerm CLK]
    set domain [expr { $clock != "NULL" && [$clock getNet] == $reg_clk_net ? "reg_clk" : "clk" }]
    lappend registers [concat [spare_centre $inst] $domain]
  } elseif { [string match "u_dp.*" $name] } {
    lappend slice_registers [spare_centre $inst]
  }
}
set register_count [llength $registers]
if { $register_count == 0 || [llength $slice_registers] == 0 } {
  utl::error FLW 1002 "spares: $register_count registers of the ECO units, [llength $slice_registers] in the slices"
}
utl::info FLW 1003 "spares: $register_count registers of the ECO units, [llength $slice_registers] in the slices"

# List each register's neighbours within the reach
# The registers are binned by the reach, so only the adjacent bins are searched.
set bins [dict create]
for { set index 0 } { $index < $register_count } { incr index } {
  lassign [lindex $registers $index] x y
  dict lappend bins [list [expr { $x / $reach }] [expr { $y / $reach }]] $index
}
set neighbours {}
for { set index 0 } { $index < $register_count } { incr index } {
  lassign [lindex $registers $index] x y
  set bin_x [expr { $x / $reach }]
  set bin_y [expr { $y / $reach }]
  set near {}
  foreach step_x {-1 0 1} {
    foreach step_y {-1 0 1} {
      set key [list [expr { $bin_x + $step_x }] [expr { $bin_y + $step_y }]]
      if { ![dict exists $bins $key] } {
        continue
      }
      foreach other [dict get $bins $key] {
        lassign [lindex $registers $other] other_x other_y
        if { hypot($other_x - $x, $other_y - $y) <= $reach } {
          lappend near $other
        }
      }
    }
  }
  lappend neighbours $near
}

# Cover every register, taking each time the register whose reach holds the most uncovered ones
set centres {}
set covered [lrepeat $register_count 0]
set gains [lmap near $neighbours { llength $near }]
set left $register_count
while { $left > 0 } {
  set best 0
  for { set index 1 } { $index < $register_count } { incr index } {
    if { [lindex $gains $index] > [lindex $gains $best] } {
      set best $index
    }
  }
  foreach member [lindex $neighbours $best] {
    if { [lindex $covered $member] } {
      continue
    }
    lset covered $member 1
    incr left -1
    foreach other [lindex $neighbours $member] {
      lset gains $other [expr { [lindex $gains $other] - 1 }]
    }
  }
  lappend centres [lrange [lindex $registers $best] 0 1]
}
set greedy_count [llength $centres]

# Give each register to its nearest centre
proc spare_assign { centres registers } {
  set members [lrepeat [llength $centres] {}]
  set index 0
  foreach register $registers {
    lassign $register x y
    set nearest 0
    set nearest_distance ""
    set centre_index 0
    foreach centre $centres {
      set distance [expr { hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y) }]
      if { $nearest_distance == "" || $distance < $nearest_distance } {
        set nearest $centre_index
        set nearest_distance $distance
      }
      incr centre_index
    }
    lset members $nearest [concat [lindex $members $nearest] $index]
    incr index
  }
  return $members
}

# Move each centre to the middle of its registers while all stay within the reach
# Greedy cover leaves some centres a few micrometres apart at the edge of a
# dense group. A centre moves to its register nearest the group's mean, so it
# stays among cells rather than on a macro.
proc spare_refine { centres registers reach } {
  for { set pass 0 } { $pass < 4 } { incr pass } {
    set members [spare_assign $centres $registers]
    for { set index 0 } { $index < [llength $centres] } { incr index } {
      set group [lindex $members $index]
      if { [llength $group] == 0 } {
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      foreach member $group {
        set sum_x [expr { $sum_x + [lindex $registers $member 0] }]
        set sum_y [expr { $sum_y + [lindex $registers $member 1] }]
      }
      set mean_x [expr { $sum_x / [llength $group] }]
      set mean_y [expr { $sum_y / [llength $group] }]
      set middle ""
      foreach member $group {
        set distance [expr { hypot([lindex $registers $member 0] - $mean_x, [lindex $registers $member 1] - $mean_y) }]
        if { $middle == "" || $distance < $middle_distance } {
          set middle $member
          set middle_distance $distance
        }
      }
      set candidate [lrange [lindex $registers $middle] 0 1]
      set fits 1
      foreach member $group {
        if { hypot([lindex $registers $member 0] - [lindex $candidate 0], \
                   [lindex $registers $member 1] - [lindex $candidate 1]) > $reach } {
          set fits 0
          break
        }
      }
      if { $fits } {
        lset centres $index $candidate
      }
    }
  }
  return $centres
}

# Drop a centre whose registers all lie within the reach of another
proc spare_prune { centres registers reach } {
  set members [spare_assign $centres $registers]
  set order [lsort -integer -indices [lmap group $members { llength $group }]]
  set dropped {}
  foreach index $order {
    set spare_for_all 1
    foreach member [lindex $members $index] {
      lassign [lindex $registers $member] x y
      set found 0
      for { set other 0 } { $other < [llength $centres] } { incr other } {
        if { $other == $index || [lsearch -exact $dropped $other] >= 0 } {
          continue
        }
        if { hypot([lindex $centres $other 0] - $x, [lindex $centres $other 1] - $y) <= $reach } {
          set found 1
          break
        }
      }
      if { !$found } {
        set spare_for_all 0
        break
      }
    }
    if { $spare_for_all } {
      lappend dropped $index
    }
  }
  set kept {}
  for { set index 0 } { $index < [llength $centres] } { incr index } {
    if { [lsearch -exact $dropped $index] < 0 } {
      lappend kept [lindex $centres $index]
    }
  }
  return $kept
}

set centres [spare_refine $centres $registers $reach]
set centres [spare_prune $centres $registers $reach]
set centres [spare_refine $centres $registers $reach]
set cover_count [llength $centres]

# Clock each cluster as most of its registers are clocked
# Only the clusters with the most reg_clk registers take reg_clk, up to the
# number set, and the others by the register port take clk.
set clusters {}
set port_candidates {}
set group 0
foreach centre $centres members [spare_assign $centres $registers] {
  set port_members 0
  foreach member $members {
    if { [lindex $registers $member 2] == "reg_clk" } {
      incr port_members
    }
  }
  if { 2 * $port_members > [llength $members] } {
    lappend port_candidates [list $group $port_members]
  }
  lappend clusters [dict create x [lindex $centre 0] y [lindex $centre 1] clock clk group $group members $members]
  incr group
}
if { [llength $port_candidates] == 0 } {
  utl::error FLW 1004 "spares: no cluster stands among the register port's reg_clk registers"
}
set last_port [expr { $::env(SPARE_PORT_CLUSTERS) - 1 }]
foreach candidate [lrange [lsort -integer -decreasing -index 1 $port_candidates] 0 $last_port] {
  lset clusters [lindex $candidate 0] [dict replace [lindex $clusters [lindex $candidate 0]] clock reg_clk]
}

# Add clusters over the lane slices where none is near
# A grid of the pitch is laid over the slice registers, and each grid point
# with no cluster within half the pitch gets one at its nearest slice register.
set slice_xs [lsort -integer [lmap point $slice_registers { lindex $point 0 }]]
set slice_ys [lsort -integer [lmap point $slice_registers { lindex $point 1 }]]
set slice_x0 [lindex $slice_xs 0]
set slice_y0 [lindex $slice_ys 0]
set grid_columns [expr { max(1, round(([lindex $slice_xs end] - $slice_x0) / double($slice_pitch))) }]
set grid_rows [expr { max(1, round(([lindex $slice_ys end] - $slice_y0) / double($slice_pitch))) }]
set column_pitch [expr { ([lindex $slice_xs end] - $slice_x0) / double($grid_columns) }]
set row_pitch [expr { ([lindex $slice_ys end] - $slice_y0) / double($grid_rows) }]
for { set column 0 } { $column < $grid_columns } { incr column } {
  for { set row 0 } { $row < $grid_rows } { incr row } {
    set grid_x [expr { $slice_x0 + ($column + 0.5) * $column_pitch }]
    set grid_y [expr { $slice_y0 + ($row + 0.5) * $row_pitch }]
    set nearest_cluster ""
    foreach cluster $clusters {
      set distance [expr { hypot([dict get $cluster x] - $grid_x, [dict get $cluster y] - $grid_y) }]
      if { $nearest_cluster == "" || $distance < $nearest_cluster } {
        set nearest_cluster $distance
      }
    }
    if { $nearest_cluster < $slice_pitch / 2.0 } {
      continue
    }
    set site ""
    foreach point $slice_registers {
      set distance [expr { hypot([lindex $point 0] - $grid_x, [lindex $point 1] - $grid_y) }]
      if { $site == "" || $distance < $site_distance } {
        set site $point
        set site_distance $distance
      }
    }
    lappend clusters [dict create x [lindex $site 0] y [lindex $site 1] clock clk group "" members {}]
  }
}
set slice_count [expr { [llength $clusters] - $cover_count }]

# Spend the clusters left over where the ECO units' registers are densest
# Each goes to the cover group with the most registers for each of its
# clusters, at that group's register farthest from the group's clusters, and
# takes clk.
set extra_count [expr { max(0, $cluster_count - [llength $clusters]) }]
for { set extra 0 } { $extra < $extra_count } { incr extra } {
  set loads [dict create]
  foreach cluster $clusters {
    if { [dict get $cluster group] != "" } {
      dict incr loads [dict get $cluster group]
    }
  }
  set densest ""
  for { set group 0 } { $group < $cover_count } { incr group } {
    set load [expr { [llength [dict get [lindex $clusters $group] members]] / double([dict get $loads $group]) }]
    if { $densest == "" || $load > $densest_load } {
      set densest $group
      set densest_load $load
    }
  }
  set farthest ""
  foreach member [dict get [lindex $clusters $densest] members] {
    lassign [lindex $registers $member] x y
    set gap ""
    foreach cluster $clusters {
      if { [dict get $cluster group] == $densest } {
        set distance [expr { hypot([dict get $cluster x] - $x, [dict get $cluster y] - $y) }]
        if { $gap == "" || $distance < $gap } {
          set gap $distance
        }
      }
    }
    if { $farthest == "" || $gap > $farthest_gap } {
      set farthest $member
      set farthest_gap $gap
    }
  }
  lassign [lindex $registers $farthest] x y
  lappend clusters [dict create x $x y $y clock clk group $densest members {}]
}
set port_clusters 0
foreach cluster $clusters {
  if { [dict get $cluster clock] == "reg_clk" } {
    incr port_clusters
  }
}
utl::info FLW 1005 [format "spares: %d clusters, %d to cover the ECO units' registers within %.1f um (%d before refinement), %d over the slices, %d where they are densest, %d on reg_clk" \
  [llength $clusters] $cover_count $::env(SPARE_REACH) $greedy_count $slice_count $extra_count $port_clusters]
if { [llength $clusters] > $cluster_count } {
  utl::warn FLW 1006 "spares: coverage needs [llength $clusters] clusters, more than the $cluster_count planned"
}

# Number the clusters from west to east
set clusters [lsort -command { apply { { a b } {
  set order [expr { [dict get $a x] - [dict get $b x] }]
  expr { $order != 0 ? $order : [dict get $a y] - [dict get $b y] }
} } } $clusters]

# Find the row under a point
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_orients [dict create]
foreach row [$block getRows] {
  dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}
set core [$block getCoreArea]

# Build the clusters
# Each cluster stands in three rows around its point, with the tie cell in the
# middle. Detailed placement then legalizes the cells with the rest.
set created 0
set index 0
foreach cluster $clusters {
  set prefix [format "spare_%02d" $index]
  set tie [odb::dbInst_create $block $tie_master "${prefix}_tie0"]
  set low [odb::dbNet_create $block "${prefix}_low"]
  [$tie findITerm L] connect $low
  set cells [list $tie]
  foreach {kind name count} $spare_kinds {
    set separator [expr { [string is digit [string index $kind end]] ? "_" : "" }]
    for { set number 0 } { $number < $count } { incr number } {
      set inst [odb::dbInst_create $block [$db findMaster $name] "${prefix}_${kind}${separator}${number}"]
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          $iterm connect $low
        }
      }
      if { $kind == "dff" } {
        set clock_net [expr { [dict get $cluster clock] == "reg_clk" ? $reg_clk_net : $clk_net }]
        [$inst findITerm CLK] disconnect
        [$inst findITerm CLK] connect $clock_net
      } else {
        $inst setDoNotTouch 1
      }
      lappend cells $inst
    }
  }
  $tie setDoNotTouch 1
  $low setDoNotTouch 1

  # Place the cells in three rows around the cluster's point
  set cell_rows [list [lrange $cells 1 6] [concat [lrange $cells 7 10] [list $tie] [lrange $cells 11 13]] \
    [lrange $cells 14 end]]
  set base_y [expr { [$core yMin] + round(([dict get $cluster y] - [$core yMin]) / double($row_height) - 1) \
    * $row_height }]
  set base_y [expr { max([$core yMin], min([$core yMax] - 3 * $row_height, $base_y)) }]
  foreach row_cells $cell_rows {
    set width 0
    foreach inst $row_cells {
      incr width [[$inst getMaster] getWidth]
    }
    set x [expr { max([$core xMin], min([$core xMax] - $width, [dict get $cluster x] - $width / 2)) }]
    foreach inst $row_cells {
      $inst setOrient [expr { [dict exists $row_orients $base_y] ? [dict get $row_orients $base_y] : "R0" }]
      $inst setLocation $x $base_y
      $inst setPlacementStatus PLACED
      incr x [[$inst getMaster] getWidth]
      incr created
    }
    incr base_y $row_height
  }
  utl::info FLW 1007 [format "spares: %s at (%.1f, %.1f) um on %s" $prefix [expr { [dict get $cluster x] / double($units) }] \
    [expr { [dict get $cluster y] / double($units) }] [dict get $cluster clock]]
  incr index
}
utl::info FLW 1008 "spares: $created spare cells in $index clusters"
