# Read back the spliced layout

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(METAL_THREADS)

# Read the technology, the cells of each threshold, the macros and the spliced layout
read_lef [lindex [glob $platform/lef/asap7_tech_1x_*.lef] 0]
foreach vt {L R SL} {
  read_lef [lindex [glob $platform/lef/asap7sc7p5t_28_${vt}_1x_*.lef] 0]
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(METAL_SPLICED_DEF)
set block [ord::get_db_block]

# Check the wiring of the ECO's nets for opens and dead ends
set channel [open $::env(METAL_ECO_NETS)]
set eco_nets [split [string trim [read $channel]] \n]
close $channel
foreach name $eco_nets {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    error "metal readback: net $name of the ECO is not in the spliced layout"
  }
  if { [$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    error "metal readback: net $name of the ECO has no wire"
  }
}
set wiring_faults [check_wiring]
puts "metal readback: $wiring_faults wiring faults in the whole layout"

# Count the rule violations of the whole layout
detailed_route -check_only -output_drc $::env(METAL_READBACK_DRC)
set channel [open $::env(METAL_READBACK_DRC)]
set report [read $channel]
close $channel
set violations [regexp -all -line {^violation type} $report]
if { $violations == 0 && [string trim $report] != "" } {
  error "metal readback: the rule report is not empty, but lists no violation"
}
puts "metal readback: $violations rule violations in the whole layout"

# Count the open ends of branches that the splice kept for the held layers
# Such a branch hangs from a via to M6 that must stay, and ends open below it by design.
set kept_nets {}
if { [info exists ::env(METAL_KEPT_NETS)] && [file exists $::env(METAL_KEPT_NETS)] } {
  set channel [open $::env(METAL_KEPT_NETS)]
  set kept_nets [split [string trim [read $channel]] \n]
  close $channel
}
set open_ends 0
foreach {all type source} [regexp -all -inline -line {^violation type: (\S+)\n\s*srcs: net:(\S+)} $report] {
  if { $type == "DeadEnd" && [lsearch -exact $kept_nets $source] >= 0 } {
    incr open_ends
  }
}
puts "metal readback: [expr { $violations - $open_ends }] rule violations besides $open_ends open ends of kept branches"
puts "metal readback: [expr { max(0, $wiring_faults - $open_ends) }] wiring faults besides the open ends"

if { [info exists ::env(METAL_READBACK_ODB)] } {
  write_db $::env(METAL_READBACK_ODB)
}
