# Functional ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_eco_start.odb 5_0_eco_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(ECO_REPORT_DIR)
file mkdir $reports
source $::env(ECO_CONES)

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Find the net behind a reference from the cone file
proc eco_net { reference } {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    net {
      set net [$block findNet $name]
    }
    pin {
      set inst [$block findInst $name]
      if { $inst == "NULL" } {
        utl::error FLW 970 "eco: no instance $name in the database"
      }
      set net [[$inst findITerm $pin] getNet]
    }
    default {
      utl::error FLW 971 "eco: reference $reference is not handled"
    }
  }
  if { $net == "NULL" } {
    utl::error FLW 972 "eco: reference $reference has no net"
  }
  return $net
}

# Connect a pin, also to a net that the frozen flow marked dont_touch
proc eco_connect { iterm net } {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

# Sum the routed wire length
proc eco_wire_length { } {
  set length 0
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      incr length [$wire getLength]
    }
  }
  return [expr { $length / 1000.0 }]
}

# Report the start on the frozen layout's parasitics
read_spef -corner slow $::env(RESULTS_DIR)/5_0_eco_start.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_0_eco_start.spef
report_worst_slack -max -digits 1 > $reports/setup_start.rpt
report_worst_slack -min -digits 1 > $reports/hold_start.rpt
set start_electrical [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]

set start_length [eco_wire_length]

# Take out the fill
remove_fillers
set start_cells [llength [$block getInsts]]
global_route -start_incremental

# Note every frozen cell and its place
set frozen [dict create]
foreach inst [$block getInsts] {
  dict set frozen [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Create the nets of the cones
set touched_nets {}
foreach cell [concat $eco_cells $eco_registers] {
  foreach connection [lindex $cell 2] {
    set reference [lindex $connection 1]
    if { [lindex $reference 0] == "net" && [$block findNet [lindex $reference 1]] == "NULL" } {
      odb::dbNet_create $block [lindex $reference 1]
    }
  }
}
foreach change $eco_changed {
  set reference [lindex $change 2]
  if { [lindex $reference 0] == "net" && [$block findNet [lindex $reference 1]] == "NULL" } {
    odb::dbNet_create $block [lindex $reference 1]
  }
}

# Create the gates and registers
set new_cells {}
set new_registers {}
foreach cell [concat $eco_cells $eco_registers] {
  lassign $cell name master_name connections
  set master [$db findMaster $master_name]
  if { $master == "NULL" } {
    utl::error FLW 973 "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach connection $connections {
    lassign $connection pin reference
    set net [eco_net $reference]
    eco_connect [$inst findITerm $pin] $net
    lappend touched_nets [$net getName]
  }
  lappend new_cells $inst
  if { [$master isSequential] } {
    lappend new_registers $inst
  }
}
utl::info FLW 974 "eco: [llength $new_cells] cells created, [llength $new_registers] of them registers"

# Move the changed registers onto their new cones
set dead_nets {}
foreach change $eco_changed {
  lassign $change name pin reference
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 975 "eco: no changed register $name in the database"
  }
  set iterm [$inst findITerm $pin]
  lappend dead_nets [[$iterm getNet] getName]
  lappend touched_nets [[$iterm getNet] getName]
  set old_net [$iterm getNet]
  set held [$old_net isDoNotTouch]
  $old_net setDoNotTouch 0
  $iterm disconnect
  $old_net setDoNotTouch $held
  set net [eco_net $reference]
  eco_connect $iterm $net
  lappend touched_nets [$net getName]
}

# Sweep the gates that drive nothing any more
proc eco_has_load { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return 1
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return 1
    }
  }
  return 0
}

set removed {}
while { [llength $dead_nets] > 0 } {
  set net [$block findNet [lindex $dead_nets 0]]
  set dead_nets [lrange $dead_nets 1 end]
  if { $net == "NULL" || [eco_has_load $net] } {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers [$iterm getInst]
    }
  }
  foreach inst $drivers {
    set master [$inst getMaster]
    if { [$master isSequential] || [$master isBlock] || [llength [$inst getITerms]] < 2 } {
      continue
    }
    set outputs_used 0
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [$iterm getNet] != $net \
             && [eco_has_load [$iterm getNet]] } {
        set outputs_used 1
      }
    }
    if { $outputs_used } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend dead_nets [[$iterm getNet] getName]
        lappend touched_nets [[$iterm getNet] getName]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}
utl::info FLW 976 "eco: [llength $removed] dead gates swept"
set channel [open $reports/removed.txt w]
puts $channel [join $removed \n]
close $channel

# Place each new cell at the centre of what it connects to
# Cells that touch only new cells take their neighbours' estimates, so a few rounds settle them.
set positions [dict create]
for { set round 0 } { $round < 8 } { incr round } {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if { $neighbour == $inst } {
          continue
        }
        if { [dict exists $positions [$neighbour getName]] } {
          lassign [dict get $positions [$neighbour getName]] x y
        } elseif { [$neighbour isPlaced] } {
          set box [$neighbour getBBox]
          set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
          set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
        } else {
          continue
        }
        set sum_x [expr { $sum_x + $x }]
        set sum_y [expr { $sum_y + $y }]
        incr count
      }
    }
    if { $count > 0 } {
      dict set positions [$inst getName] [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
    }
  }
}
foreach inst $new_cells {
  if { ![dict exists $positions [$inst getName]] } {
    utl::error FLW 977 "eco: [$inst getName] connects to nothing placed"
  }
  lassign [dict get $positions [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Legalize the new cells alone
proc eco_legalize { movable } {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" && [lsearch -exact $movable $inst] < 0 } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
eco_legalize $new_cells

# Find the scan input that a net reaches through buffers, inverters and lockup latches
proc eco_chain_next { net depth } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [string match "SDFH*" [$master getName]] && [[$iterm getMTerm] getName] == "SI" } {
      return $iterm
    }
    if { $depth > 24 || ([$master isSequential] && ![string match "DLL*" [$master getName]]) } {
      continue
    }
    set inputs 0
    set output "NULL"
    foreach other [$inst getITerms] {
      if { [$other isInputSignal] && [$other getNet] != "NULL" } {
        incr inputs
      }
      if { [$other isOutputSignal] } {
        set output [$other getNet]
      }
    }
    if { ($inputs == 1 || [string match "DLL*" [$master getName]]) && $output != "NULL" } {
      set found [eco_chain_next $output [expr { $depth + 1 }]]
      if { $found != "NULL" } {
        return $found
      }
    }
  }
  return "NULL"
}

# Trace the chains from their scan inputs
proc eco_trace_chains { } {
  set block [ord::get_db_block]
  set chain_of [dict create]
  set lengths {}
  for { set chain 0 } { $chain < 8 } { incr chain } {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if { $port == "NULL" } {
      utl::error FLW 991 "eco: no port scan_in\[$chain\]"
    }
    set net [$port getNet]
    set length 0
    while { [set next [eco_chain_next $net 0]] != "NULL" } {
      set inst [$next getInst]
      if { [dict exists $chain_of [$inst getName]] } {
        utl::error FLW 992 "eco: chain $chain meets [$inst getName] twice"
      }
      dict set chain_of [$inst getName] $chain
      incr length
      set net [[$inst findITerm QN] getNet]
    }
    lappend lengths $length
  }
  return [list $chain_of $lengths]
}

# Rank registers by their distance from a cell
proc eco_ranked { inst candidates } {
  set box [$inst getBBox]
  set ranked {}
  foreach candidate $candidates {
    set other [$candidate getBBox]
    lappend ranked [list [expr { abs([$other xMin] - [$box xMin]) + abs([$other yMin] - [$box yMin]) }] $candidate]
  }
  return [lsort -integer -index 0 $ranked]
}

# Leave alone the leaves of the stream and status registers, whose clock the port timing of the
# views counts from
set port_leaves [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^u_(load|unload)\.} [$inst getName]] && [$inst findITerm CLK] != "NULL" \
         && [[$inst findITerm CLK] getNet] != "NULL" } {
    dict set port_leaves [[[$inst findITerm CLK] getNet] getName] 1
  }
}

set clock_anchors {}
foreach name $eco_clk_registers {
  set inst [$block findInst $name]
  if { $inst != "NULL" && [string match "SDFH*" [[$inst getMaster] getName]] \
         && ![dict exists $port_leaves [[[$inst findITerm CLK] getNet] getName]] } {
    lappend clock_anchors $inst
  }
}

# Any chain register on clk, gated or not, can precede a new one in its chain
lassign [eco_trace_chains] chain_of lengths
set reg_clk [dict create]
foreach name $eco_reg_clk_registers {
  dict set reg_clk $name 1
}
set anchors {}
foreach name [dict keys $chain_of] {
  set inst [$block findInst $name]
  if { [string match "SDFH*" [[$inst getMaster] getName]] && ![dict exists $reg_clk $name] } {
    lappend anchors $inst
  }
}
utl::info FLW 978 "eco: [llength $clock_anchors] registers on the ungated clk can lend their clock leaf,\
  [llength $anchors] chain registers on clk, chain lengths $lengths"

# Clock each new register from the leaf of its nearest ungated clk register
# A leaf takes two new sinks at most, because more delay the clock of the frozen registers on it
# and cost them hold slack.
set leaf_sinks [dict create]
set channel [open $reports/stitch.txt w]
foreach inst $new_registers {
  set clocked 0
  foreach entry [eco_ranked $inst $clock_anchors] {
    lassign $entry distance anchor
    set leaf [[$anchor findITerm CLK] getNet]
    if { [dict exists $leaf_sinks [$leaf getName]] && [dict get $leaf_sinks [$leaf getName]] >= 2 } {
      continue
    }
    eco_connect [$inst findITerm CLK] $leaf
    eco_connect [$inst findITerm SE] [[$anchor findITerm SE] getNet]
    lappend touched_nets [$leaf getName] [[[$anchor findITerm SE] getNet] getName]
    dict incr leaf_sinks [$leaf getName]
    puts $channel "[$inst getName] clocked with [$anchor getName] on [$leaf getName],\
      [format %.1f [expr { $distance / 1000.0 }]] um"
    set clocked 1
    break
  }
  if { !$clocked } {
    utl::error FLW 979 "eco: no clock leaf for [$inst getName]"
  }
}

# Stitch each new register after the nearest register of a shortest chain
# The chains then stay within one flop of each other, as the scan targets ask.
foreach inst $new_registers {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set stitched 0
  foreach entry [eco_ranked $inst $anchors] {
    lassign $entry distance anchor
    set name [$anchor getName]
    if { ![dict exists $chain_of $name] || [lindex $lengths [dict get $chain_of $name]] != $shortest } {
      continue
    }
    set next [eco_chain_next [[$anchor findITerm QN] getNet] 0]
    if { $next == "NULL" } {
      continue
    }
    set chain [dict get $chain_of $name]
    set chain_net [$next getNet]
    set held [$chain_net isDoNotTouch]
    $chain_net setDoNotTouch 0
    $next disconnect
    $chain_net setDoNotTouch $held
    eco_connect [$inst findITerm SI] $chain_net
    eco_connect $next [[$inst findITerm QN] getNet]
    lappend touched_nets [$chain_net getName]
    dict set chain_of [$inst getName] $chain
    lset lengths $chain [expr { [lindex $lengths $chain] + 1 }]
    puts $channel "[$inst getName] in chain $chain after $name before [[$next getInst] getName],\
      [format %.1f [expr { $distance / 1000.0 }]] um"
    set stitched 1
    break
  }
  if { !$stitched } {
    utl::error FLW 993 "eco: no chain position for [$inst getName]"
  }
}
close $channel
lassign [eco_trace_chains] chain_of lengths
utl::info FLW 994 "eco: chain lengths $lengths after stitching"

# Hold the frozen cells and nets, so that the repair acts on the new ones alone
proc eco_hold_frozen { frozen released } {
  set block [ord::get_db_block]
  set ::eco_held_before {}
  foreach object [concat [$block getInsts] [$block getNets]] {
    if { [$object isDoNotTouch] } {
      lappend ::eco_held_before $object
    }
  }
  foreach inst [$block getInsts] {
    if { [dict exists $frozen [$inst getName]] } {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if { ![dict exists $released [$net getName]] } {
      $net setDoNotTouch 1
    }
  }
}

proc eco_release_frozen { } {
  set block [ord::get_db_block]
  foreach object [concat [$block getInsts] [$block getNets]] {
    $object setDoNotTouch 0
  }
  foreach object $::eco_held_before {
    $object setDoNotTouch 1
  }
}

# Repair, legalize and list the nets of every cell that the repair changed
proc eco_repair { frozen released } {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  # Keep the frozen logic as it is, since the repair would otherwise swap pins or clone gates there
  eco_hold_frozen $frozen $released
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
  repair_timing -setup -hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal {*}$::env(PNR_HOLD_ARGS) -verbose
  eco_release_frozen

  # Put back a frozen cell that the repair moved or resized in spite of dont_touch
  set db [ord::get_db]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $frozen $name] } {
      continue
    }
    lassign [dict get $frozen $name] master location
    if { [[$inst getMaster] getName] != $master } {
      utl::warn FLW 987 "eco: the repair resized frozen cell $name, which is put back"
      $inst swapMaster [$db findMaster $master]
    }
    if { [$inst getLocation] != $location } {
      utl::warn FLW 988 "eco: the repair moved frozen cell $name, which is put back"
      $inst setLocation {*}$location
    }
  }

  set movable {}
  foreach inst [$block getInsts] {
    if { ![dict exists $frozen [$inst getName]] } {
      lappend movable $inst
    }
  }
  eco_legalize $movable
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $cells $name] && [dict get $cells $name] == [list [[$inst getMaster] getName] [$inst getLocation]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] != "NULL" } {
        lappend nets [[$iterm getNet] getName]
      }
    }
  }
  return $nets
}

# Check that no frozen cell moved or changed
proc eco_check_frozen { frozen } {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $frozen $name] && [lindex [dict get $frozen $name] 1] != [$inst getLocation] } {
      utl::warn FLW 981 "eco: frozen cell $name moved from [lindex [dict get $frozen $name] 1] to\
        [$inst getLocation], master [lindex [dict get $frozen $name] 0] then [[$inst getMaster] getName],\
        [$inst getPlacementStatus]"
      incr moved
    }
  }
  if { $moved > 0 } {
    utl::error FLW 982 "eco: $moved frozen cells moved"
  }
}

# Route the touched nets again and time the result at both corners
proc eco_route { names tag } {
  set block [ord::get_db_block]
  set reports $::env(ECO_REPORT_DIR)
  set rerouted {}
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if { $net == "NULL" || [$net getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
    lappend rerouted $name
  }
  utl::info FLW 983 "eco: $tag, [llength $rerouted] nets to route"
  set channel [open $reports/rerouted_$tag.txt w]
  puts $channel [join $rerouted \n]
  close $channel

  global_route -end_incremental
  detailed_route -output_drc $reports/drc_$tag.rpt -droute_end_iter 64 -verbose 1

  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $reports/$tag.spef
  read_spef -corner slow $reports/$tag.spef
  read_spef -corner fast $reports/$tag.spef
  utl::info FLW 984 "eco: $tag, setup [sta::format_time [sta::worst_slack_cmd max] 1] ps,\
    hold [sta::format_time [sta::worst_slack_cmd min] 1] ps,\
    [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
  report_check_types -max_slew -max_capacitance -violators > $reports/electrical_$tag.rpt
  report_checks -path_delay max -sort_by_slack -group_path_count 10 -digits 1 > $reports/setup_$tag.rpt
  report_checks -path_delay min -sort_by_slack -group_path_count 10 -digits 1 > $reports/hold_$tag.rpt
  return $rerouted
}

# Repair the new cells on placement estimates
# Besides the new nets, the frozen signal nets that gained new loads are released, so that
# the repair can buffer a register output that now also drives the count's gates in every lane.
estimate_parasitics -placement
set released [dict create]
foreach net [$block getNets] {
  if { [string match "eco_1_1_*" [$net getName]] } {
    dict set released [$net getName] 1
  }
}
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if { $net != "NULL" && [$net getSigType] == "SIGNAL" && ![$net isDoNotTouch] } {
    dict set released $name 1
  }
}
report_checks -path_delay max -through [get_nets eco_1_1_*] -group_path_count 5 -digits 1 > $reports/setup_placed.rpt
set before [llength [$block getInsts]]
lappend touched_nets {*}[eco_repair $frozen $released]
utl::info FLW 980 "eco: [expr { [llength [$block getInsts]] - $before }] cells added by the repair on placement"
check_placement -verbose
eco_check_frozen $frozen
set rerouted [eco_route $touched_nets first_route]

# Repair again on the routed wires where the margins are missed
# A frozen register whose hold the change broke, through the load that new sinks add to its
# clock leaf, has its data net released, so that a hold buffer can go there.
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set electrical [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
utl::info FLW 989 "eco: first_route, $electrical slew and capacitance violations, $start_electrical at the start"
if { $setup < $::env(ECO_SETUP_MARGIN) || $hold < $::env(ECO_HOLD_FLOOR) || $electrical > $start_electrical } {
  foreach path_end [find_timing_paths -path_delay min -slack_max [sta::time_ui_sta $::env(ECO_HOLD_FLOOR)] \
                      -group_path_count 1000 -endpoint_path_count 1] {
    set pin [$path_end pin]
    set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
    if { $net != "NULL" } {
      dict set released [$net getName] 1
      utl::info FLW 986 "eco: hold [sta::format_time [$path_end slack] 1] ps at [get_full_name $pin], its net released"
    }
  }
  global_route -start_incremental
  set before [llength [$block getInsts]]
  set nets [eco_repair $frozen $released]
  utl::info FLW 980 "eco: [expr { [llength [$block getInsts]] - $before }] cells added by the repair on routed wires"
  check_placement -verbose
  eco_check_frozen $frozen
  lappend rerouted {*}[eco_route $nets second_route]
}

# Write the result
set channel [open $reports/rerouted.txt w]
puts $channel [join [lsort -unique $rerouted] \n]
close $channel
utl::info FLW 985 "eco: [expr { [llength [$block getInsts]] - $start_cells }] cells more than the frozen database,\
  [llength [lsort -unique $rerouted]] nets routed again"
utl::info FLW 990 "eco: routed wire length [format %.1f $start_length] um before, [format %.1f [eco_wire_length]] um after"
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
