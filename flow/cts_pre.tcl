# Clock tree preparation

set block [ord::get_db_block]

# Estimate clock wires as M5
# The platform's clock estimate is 51 ohm/um; the tree is routed on M4 and above,
# where M5 has 19.
set_wire_rc -clock -layer M5

# Limit the slew at clock pins
# Sign-off allows 60 ps at the typical corner; the tree is built at the slow one,
# where the same cells are slower, so 60 ps there leaves the margin.
set_max_transition 60 -clock_path [all_clocks]

# Take the macros' clock pins off the tree
# The tree builder would balance the ten macros as sinks of their own. They get
# buffers of their own on the register tree once it is built.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if { $net == "NULL" } {
    utl::error FLW 941 "cts_pre: [$inst getName] has no clock net"
  }
  lappend ::macro_clock_pins [list [$inst getName] [$net getName]]
  $pin disconnect
}
utl::info FLW 942 "cts_pre: [llength $::macro_clock_pins] macro clock pins taken off the tree"

# Record the buffers ahead of each macro input
# The clock report counts the ones that repair adds after placement.
source [file join [file dirname [info script]] clock_report.tcl]
set chains [open $::env(RESULTS_DIR)/3_macro_inputs.txt w]
dict for {pin buffers} [macro_input_buffers] {
  puts $chains [list $pin $buffers]
}
close $chains
