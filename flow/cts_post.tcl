# Macro clock taps and timing repair

set block [ord::get_db_block]
source [file join [file dirname [info script]] clock_report.tcl]

# Walk a clock tree through buffers and inverters
# Each entry is a net with its inversion from the root, and a clock gate ends a
# walk, so the gated branches are left out.
proc clock_tree_walk { net inverted } {
  set nets [list [list $net $inverted]]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if { ![regexp {^(BUF|INV|CKINV)} [$master getName] kind] } {
      continue
    }
    set output [[[$iterm getInst] findITerm Y] getNet]
    if { $output != "NULL" } {
      set flip [expr { $kind == "BUF" ? $inverted : !$inverted }]
      lappend nets {*}[clock_tree_walk $output $flip]
    }
  }
  return $nets
}

# Tell whether a net drives register clock pins, clock gates left out
proc clock_net_is_leaf { net } {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm isInputSignal] && [$master isSequential] && ![$master isBlock] \
           && ![string match "ICG*" [$master getName]] } {
      return 1
    }
  }
  return 0
}

# Collect the leaf buffers of a tree in the clock's own polarity
proc clock_leaf_buffers { root } {
  set leaves {}
  foreach entry [clock_tree_walk $root 0] {
    lassign $entry net inverted
    if { $inverted } {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [string match "BUF*" [[$inst getMaster] getName]] \
             && [clock_net_is_leaf [[$inst findITerm Y] getNet]] } {
        lappend leaves $inst
      }
    }
  }
  return $leaves
}

# Drive each macro's clock pin from a buffer of its own
# A macro's clock pin loads 25 fF, as much as 50 flops, so it gets its own
# buffer beside the pin. That buffer is fed from the net, among those ahead of
# the nearest leaf buffer, that brings the macro's clock closest to the input
# of the buffer that feeds that leaf buffer. The macro then takes its clock two
# buffer levels ahead of the registers. One level left 340 macro inputs short
# of hold after setup repair, and hold repair put 1,850 buffers ahead of them.
estimate_parasitics -placement
set units [expr { double([$block getDbUnitsPerMicron]) }]
set macro_lead_levels [expr { [info exists ::env(MACRO_LEAD_LEVELS)] ? $::env(MACRO_LEAD_LEVELS) : 2 }]
set index 0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  set pin [$inst findITerm clk]
  set leaves [clock_leaf_buffers [$block findNet $net_name]]
  if { [llength $leaves] == 0 } {
    utl::error FLW 943 "cts_post: no leaf buffer on $net_name for $inst_name"
  }

  # Find the nearest leaf buffer
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $nearest == "" || $distance < $nearest_distance } {
      set nearest $leaf
      set nearest_distance $distance
    }
  }

  # List the buffers and nets ahead of it, up to five levels
  set chain {}
  set taps {}
  set buffer $nearest
  while { [llength $taps] < 5 } {
    set net [[$buffer findITerm A] getNet]
    lappend chain $buffer
    lappend taps $net
    set buffer [clock_report_driver $net]
    if { $buffer == "NULL" || ![string match "BUF*" [[$buffer getMaster] getName]] } {
      break
    }
  }

  # Aim at the input of the buffer that many levels ahead of the registers
  set aim [lindex $chain [expr { min($macro_lead_levels, [llength $chain]) - 1 }]]
  set target [get_property [get_pins [$aim getName]/A] arrival_min_rise]

  # Place the buffer beside the pin, on the macro's open side
  $pin connect [lindex $taps 0]
  set box [$inst getBBox]
  set step [expr { 3 * $units }]
  set x [expr { $pin_x - [$box xMin] < [$box xMax] - $pin_x ? $pin_x - $step : $pin_x + $step }]
  set y [expr { min($pin_y, [$box yMax] - $step) }]
  set buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [get_pins [$inst getName]/clk] \
    -location [list [expr { $x / $units }] [expr { $y / $units }]] \
    -buffer_name clkbuf_macro_$index -net_name clknet_macro_$index]
  set input [[$block findInst [get_full_name $buffer]] findITerm A]

  # Try each net and keep the one nearest the target
  set best ""
  foreach tap $taps {
    $input disconnect
    $input connect $tap
    estimate_parasitics -placement
    set arrival [get_property [get_pins [$inst getName]/clk] arrival_min_rise]
    if { $best == "" || abs($arrival - $target) < $best_error } {
      set best $tap
      set best_error [expr { abs($arrival - $target) }]
      set best_arrival $arrival
    }
  }
  $input disconnect
  $input connect $best

  # A configuration may adjust the chosen tap, and give the arrival that then results
  if { [llength [info procs ::cts_post_tap_hook]] } {
    set best_arrival [::cts_post_tap_hook $inst $best $best_arrival]
  }
  utl::info FLW 944 [format "cts_post: %s clk from %s at %.1f ps, aimed at %s input at %.1f ps" \
    $inst_name [$best getName] $best_arrival [$aim getName] $target]
  incr index
}
estimate_parasitics -placement

# Give a clock with no tree a root buffer
# The tree builder may leave a clock of few registers on its port net, which
# sign-off counts as no tree.
foreach clock_port {clk reg_clk} {
  set net [[$block findBTerm $clock_port] getNet]
  set sinks 0
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] isSequential] } {
      incr sinks
    }
  }
  if { $sinks > 0 } {
    insert_buffer -net [$net getName] -buffer_cell BUFx12f_ASAP7_75t_L \
      -buffer_name ${clock_port}_root -net_name ${clock_port}_root
    utl::info FLW 945 "cts_post: root buffer on $clock_port for $sinks sinks left on the port"
  }
}

# Buffer the input ports that reach logic directly
# The ports are buffered before placement and the scan chains are stitched
# after it, so a chain's first flop can hang on its scan_in port. An inverter
# counts as the port's buffer.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] != "INPUT" || $net == "NULL" || [$net getSigType] != "SIGNAL" } {
    continue
  }
  if { [lsearch -exact {clk reg_clk} [$bterm getName]] >= 0 } {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if { ![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]] } {
      set bare 1
    }
  }
  if { $bare } {
    set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L \
      -buffer_name input_$name -net_name input_$name
    utl::info FLW 947 "cts_post: buffer on input port [$bterm getName]"
  }
}

# Time the built tree
# The constraints are read again with the tree built, so that the port budgets
# count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
report_clock_latency -digits 1

# Count the macro inputs that miss hold before repair
macro_input_hold_summary "before repair"

# Repair setup, then hold, at both corners
# A layout may bar the setup repair's cell moves here, which carried registers
# of the ECO units past the spare clusters' reach in the compact outline.
set tree_setup_args [expr { [info exists ::env(PNR_TREE_SETUP_ARGS)] ? $::env(PNR_TREE_SETUP_ARGS) : {} }]
repair_timing_helper -setup {*}$tree_setup_args
macro_input_hold_summary "after setup repair"
repair_timing_helper -hold {*}$::env(PNR_HOLD_ARGS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the tree and the slack
macro_input_hold_summary "after repair"
clock_report $::env(REPORTS_DIR)/4_clock.rpt $::env(RESULTS_DIR)/3_macro_inputs.txt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 > $::env(REPORTS_DIR)/4_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $::env(REPORTS_DIR)/4_hold_fast.rpt
