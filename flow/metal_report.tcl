# Timing of the metal ECO's nets

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set reports $::env(FINAL_REPORT_DIR)
set_propagated_clock [all_clocks]

# Annotate each corner with the final report's extraction
read_spef -corner slow $reports/lastovo.spef
read_spef -corner fast $reports/lastovo.spef

# Collect the ECO's nets that the design still has
set channel [open $::env(METAL_ECO_NETS)]
set names [split [string trim [read $channel]] \n]
close $channel
set nets [get_nets -quiet $names]
if { [llength $nets] != [llength $names] } {
  error "metal report: [llength $names] nets of the ECO listed, [llength $nets] found"
}

# Report the worst paths through the ECO's nets
report_checks -path_delay max -corner slow -through $nets -group_path_count 5 -fields {slew capacitance fanout} \
  -digits 1 > $reports/metal_setup_slow.rpt
report_checks -path_delay min -corner fast -through $nets -group_path_count 5 -fields {slew capacitance fanout} \
  -digits 1 > $reports/metal_hold_fast.rpt

# Print the worst slack through each ECO net
foreach net $nets {
  set setup [lindex [find_timing_paths -path_delay max -corner slow -through $net] 0]
  set hold [lindex [find_timing_paths -path_delay min -corner fast -through $net] 0]
  set setup_slack [expr { $setup == "" ? "none" : [format %.1f [get_property $setup slack]] }]
  set hold_slack [expr { $hold == "" ? "none" : [format %.1f [get_property $hold slack]] }]
  puts [format "metal report: %-28s %4d pins, setup at SS %7s ps, hold at FF %7s ps" [get_full_name $net] \
    [llength [get_pins -quiet -of_objects $net]] $setup_slack $hold_slack]
}

# Report the slew, load and fanout of each ECO net's driver against its limits
set lines {}
foreach net $nets {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set slew [get_property $pin slew_max_fall]
    lappend lines [format "%-28s %-36s slew %6.1f ps" [get_full_name $net] [get_full_name $pin] $slew]
  }
}
set channel [open $reports/metal_drivers.rpt w]
puts $channel [join $lines \n]
close $channel
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/metal_electrical.rpt
