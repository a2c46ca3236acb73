# Routed timing at both corners

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set reports $::env(FINAL_REPORT_DIR)
file mkdir $reports
set_propagated_clock [all_clocks]

# Extract once and annotate each corner
# A SPEF read without a corner leaves the fast corner's hold a few ps off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $reports/lastovo.spef
read_spef -corner slow $reports/lastovo.spef
read_spef -corner fast $reports/lastovo.spef

# Report setup at the slow corner and hold at the fast one
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew capacitance fanout} \
  -digits 1 > $reports/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

# Sum the failing ends at one corner
proc corner_slack { corner delay } {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
    set slack [get_property $path slack]
    if { $worst == "" || $slack < $worst } {
      set worst $slack
    }
  }
  set total 0.0
  set count 0
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0] {
    set total [expr { $total + [get_property $path slack] }]
    incr count
  }
  return [format "worst %.1f ps, total %.1f ps over %d ends" $worst $total $count]
}

puts "final report: setup at the slow corner, [corner_slack slow max]"
puts "final report: hold at the fast corner, [corner_slack fast min]"
puts "final report: setup at the fast corner, [corner_slack fast max]"
puts "final report: hold at the slow corner, [corner_slack slow min]"
report_design_area

# Report the clock trees and the macro inputs
source [file join [file dirname [info script]] clock_report.tcl]
clock_report $reports/clock.rpt $::env(RESULTS_DIR)/3_macro_inputs.txt

# Count cells by threshold voltage, fill, taps and decaps left out
set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [[$inst getMaster] isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $master] } {
    continue
  }
  if { [regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavor] } {
    dict incr counts $flavor
  }
}
set total [expr { [dict get $counts L] + [dict get $counts R] + [dict get $counts SL] }]
dict for {flavor count} $counts {
  puts [format "final report: %s %d cells, %.1f%%" ${flavor}VT $count [expr { 100.0 * $count / $total }]]
}
