# Placed timing and congestion

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set reports $::env(PLACE_REPORT_DIR)
file mkdir $reports
estimate_parasitics -placement

# Report the worst setup paths at the slow corner
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew capacitance fanout} \
  -digits 1 > $reports/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $reports/hold_fast.rpt
puts "place report: slow corner"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_design_area

# Group the near-critical ends by register, indices folded
proc report_register_group { pin } {
  set name [get_full_name $pin]
  set name [regsub {/[^/]+$} $name ""]
  return [regsub -all {\[[0-9]+\]} $name {[*]}]
}

set margin [expr { 0.2 * [get_property [get_clocks clk] period] }]
set worst [dict create]
foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 50000 \
               -endpoint_path_count 1 -slack_max $margin] {
  set slack [get_property $end slack]
  set key "[report_register_group [get_property $end startpoint]] -> [report_register_group [get_property $end endpoint]]"
  if { ![dict exists $worst $key] } {
    dict set worst $key [list $slack 0]
  }
  lassign [dict get $worst $key] low count
  dict set worst $key [list [expr { min($low, $slack) }] [expr { $count + 1 }]]
}
set table [open $reports/setup_groups.rpt w]
puts $table [format "%10s %8s  %s" "worst" "ends" "from -> to"]
foreach entry [lsort -real -index 1 [lmap {key value} $worst { list $key [lindex $value 0] [lindex $value 1] }]] {
  lassign $entry key slack count
  puts $table [format "%10.1f %8d  %s" $slack $count $key]
}
close $table
puts "place report: [dict size $worst] register groups within $margin of failing setup, see $reports/setup_groups.rpt"

# Check placement and both supply nets
# Either check stops the script with an error, so an illegal macro or cell or an
# unconnected supply fails the stage.
check_placement -verbose
source [file join [file dirname [info script]] layer_rc.tcl]
check_power_grid -net VDD
check_power_grid -net VSS

# Route globally to judge congestion
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
