# Hold repair on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_pre_eco.odb 5_1_grt.sdc
set block [ord::get_db_block]
set reports $::env(ECO_REPORT_DIR)
file mkdir $reports

# Time the routed wires at both corners
# The constraints are read again with the tree built, so that the port budgets
# count from the registers' mean clock arrival on the routed tree.
proc eco_extract { spef } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
define_process_corner -ext_model_index 0 X
eco_extract $reports/before.spef
set before_hold [sta::worst_slack_cmd min]
utl::info FLW 960 "eco: routed hold [sta::format_time $before_hold 1] ps, setup [sta::format_time [sta::worst_slack_cmd max] 1] ps"
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/hold_before.rpt

# Keep the routed database where hold meets the margin
set margin $::env(HOLD_SLACK_MARGIN)
if { $before_hold >= [sta::time_ui_sta $margin] } {
  utl::info FLW 961 "eco: hold meets the $margin ps margin, the routed database stays as it is"
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  exit
}

# Note each cell's master before the repair
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair the ends that miss hold
global_route -start_incremental
repair_timing -hold -hold_margin $margin {*}$::env(PNR_HOLD_ARGS) -verbose

# Find the new and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] || [dict get $masters $name] != [[$inst getMaster] getName] } {
    lappend changed $inst
  }
}
utl::info FLW 962 "eco: [llength $changed] cells new or resized"

# Legalize the changed cells alone
# The other cells are locked, so that only the new and resized ones move.
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && [lsearch -exact $changed $inst] < 0 } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take up the wires of every net on a changed cell
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] == "SIGNAL" && [lsearch -exact $nets $net] < 0 } {
      lappend nets $net
    }
  }
}
foreach net $nets {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 963 "eco: [llength $nets] nets to route again"

# Route the changed nets
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1

# Time the result
eco_extract $reports/after.spef
utl::info FLW 964 "eco: hold [sta::format_time [sta::worst_slack_cmd min] 1] ps after the repair, setup [sta::format_time [sta::worst_slack_cmd max] 1] ps"
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/hold_after.rpt
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
