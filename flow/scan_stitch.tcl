# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8

# Place the cells once to stitch by location
# The pins are fixed in the floorplan, so the stock step skips this placement.
set placed_cells 0
foreach inst [$block getInsts] {
  if { [$inst isPlaced] } {
    incr placed_cells
  }
}
if { $placed_cells < [llength [$block getInsts]] / 2 } {
  global_placement -density [place_density_with_lb_addon]
}

# Trace a clock net back to its port
proc scan_clock_root { net } {
  if { [info exists ::scan_clock_roots($net)] } {
    return $::scan_clock_roots($net)
  }
  set root "unclocked"
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    set inputs {}
    foreach input [$driver getITerms] {
      if { [$input isInputSignal] && [$input getNet] != "NULL" } {
        lappend inputs [[$input getMTerm] getName] [$input getNet]
      }
    }
    if { [string match "ICG*" $master] } {
      set root [scan_clock_root [[$driver findITerm CLK] getNet]]
    } elseif { [llength $inputs] == 2 } {
      set root [scan_clock_root [lindex $inputs 1]]
    } else {
      set root "[$driver getName]/[[$iterm getMTerm] getName]"
    }
  }
  set ::scan_clock_roots($net) $root
  return $root
}

# Find the sequential cell behind buffers and inverters
proc scan_data_source { net depth } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set driver [$iterm getInst]
    set master [$driver getMaster]
    if { [$master isSequential] } {
      return $driver
    }
    set inputs {}
    foreach input [$driver getITerms] {
      if { [$input isInputSignal] && [$input getNet] != "NULL" } {
        lappend inputs [$input getNet]
      }
    }
    if { [llength $inputs] == 1 && $depth < 4 } {
      return [scan_data_source [lindex $inputs 0] [expr { $depth + 1 }]]
    }
  }
  return "NULL"
}

# Collect the scan flops with their clocks and places
set flops {}
foreach inst [$block getInsts] {
  if { ![string match "SDFH*" [[$inst getMaster] getName]] } {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set domain [scan_clock_root $clock_net]
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set first_stage 0
  set source [scan_data_source [[$inst findITerm D] getNet] 0]
  if { $source != "NULL" } {
    set source_clock [[$source findITerm CLK] getNet]
    if { $source_clock != "NULL" && [scan_clock_root $source_clock] != $domain } {
      set first_stage 1
    }
  }
  lappend flops [list $inst $domain $x $y $first_stage]
}
set total [llength $flops]
if { $total < $chain_count } {
  utl::error FLW 921 "scan_stitch: only $total scan flops"
}

# Count the flops of each clock
set domains [dict create]
foreach flop $flops {
  dict incr domains [lindex $flop 1]
}
dict for {domain count} $domains {
  utl::info FLW 922 "scan_stitch: $count scan flops on $domain"
}

# Order flops along strips that run east and back west
proc scan_serpentine { flops bands } {
  set ordered {}
  set by_y [lsort -integer -index 3 $flops]
  set size [expr { max(1, int(ceil([llength $by_y] / double($bands)))) }]
  for {set band 0} {$band < $bands} {incr band} {
    set strip [lrange $by_y [expr { $band * $size }] [expr { ($band + 1) * $size - 1 }]]
    if { $band % 2 == 0 } {
      lappend ordered {*}[lsort -integer -index 2 $strip]
    } else {
      lappend ordered {*}[lsort -integer -decreasing -index 2 $strip]
    }
  }
  return $ordered
}

# Split the flops into balanced chains, south to north
# The register port's flops lead chain 0, which starts next to them at the
# west edge, so a single chain crosses from reg_clk to clk.
set port_flops {}
set core_flops {}
foreach flop $flops {
  if { [lindex $flop 1] == "reg_clk" } {
    lappend port_flops $flop
  } else {
    lappend core_flops $flop
  }
}
set core_flops [lsort -integer -index 3 $core_flops]
set base [expr { $total / $chain_count }]
set extra [expr { $total % $chain_count }]
set chains {}
set next 0
set strip_height [expr { 5.0 * [$block getDbUnitsPerMicron] }]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set size [expr { $base + ($chain < $extra ? 1 : 0) }]
  set lead {}
  if { $chain == 0 } {
    set lead [scan_serpentine $port_flops 2]
    set size [expr { $size - [llength $port_flops] }]
  }
  set strip [lrange $core_flops $next [expr { $next + $size - 1 }]]
  incr next $size

  # Use an even number of strips, so that the chain ends at the west edge
  set height [expr { [lindex $strip end 3] - [lindex $strip 0 3] }]
  set bands [expr { 2 * max(1, round($height / (2 * $strip_height))) }]
  set order [concat $lead [scan_serpentine $strip $bands]]

  # Keep a synchronizer's first stage off the chain's end
  set last [expr { [llength $order] - 1 }]
  while { $last > 0 && [lindex $order $last 4] } {
    set swap [lindex $order [expr { $last - 1 }]]
    lset order [expr { $last - 1 }] [lindex $order $last]
    lset order $last $swap
    incr last -1
  }
  lappend chains $order
}

# Give a flop's output a net
proc scan_output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Remove the cells that drove a scan output before stitching
proc scan_remove_dead { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } elseif { ![$iterm isSpecial] } {
      return
    }
  }
  if { $driver == "NULL" } {
    odb::dbNet_destroy $net
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    scan_remove_dead $input
  }
}

# Wire the chains
set lockups 0
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    utl::error FLW 923 "scan_stitch: ports scan_in\[$chain\] or scan_out\[$chain\] not found"
  }
  set net [$scan_in getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $net
  }
  puts $report "chain $chain: [llength $order] flops from scan_in\[$chain\] to scan_out\[$chain\]"
  set previous_domain ""
  set previous ""
  foreach flop $order {
    lassign $flop inst domain
    if { $previous != "" && $domain != $previous_domain } {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain\_$lockups"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      $latch setLocation [[$previous getBBox] xMin] [[$previous getBBox] yMin]
      $latch setPlacementStatus PLACED
      set net [scan_output_net $latch Q]
      puts $report "  lockup [$latch getName] on $previous_domain"
      incr lockups
    }
    [$inst findITerm SI] connect $net
    puts $report "  [string map {\\ ""} [$inst getName]] $domain"
    set net [scan_output_net $inst QN]
    set previous $inst
    set previous_domain $domain
  }
  set old_net [$scan_out getNet]
  if { $old_net != "NULL" } {
    $scan_out disconnect
    scan_remove_dead $old_net
  }
  $scan_out connect $net
  utl::info FLW 924 "scan_stitch: chain $chain has [llength $order] flops"
}
close $report
utl::info FLW 925 "scan_stitch: $total flops on $chain_count chains, $lockups lockup latches"
