# Spare flip-flops and the macro taps' tree buffers, release 1.3
#
# Holds the spare flip-flops, gives the grade's tree step a hook that sizes up the tree buffer of
# each macro's chosen tap, and then runs that step (flow/cts_post.tcl).

set block [ord::get_db_block]

# Hold the spare flip-flops now that the tree is built
# The tree builder stops at a dont_touch sink, so they stay free until here.
# Repair would otherwise swap them to RVT, since they time no path.
set held 0
foreach inst [$block getInsts] {
  if { [string match "spare_*_dff*" [$inst getName]] } {
    $inst setDoNotTouch 1
    incr held
  }
}
utl::info FLW 1009 "spares: $held spare flip-flops held after the clock tree"

# Size up the tree buffer that drives a macro's chosen tap net
# The macro's buffer stands beside the macro, often 100 um from that net, and
# a tree buffer sized for its own subtree then slows every register below it.
# Four macros on a BUFx4 net once clocked the stream registers 48 ps after
# the registers' mean at SS. Returns the macro clock pin's arrival.
proc ::cts_post_tap_hook { inst tap arrival } {
  set tree_top_buffer [lindex $::env(CTS_BUF_LIST) end]
  set driver [clock_report_driver $tap]
  if { $driver != "NULL" && [lsearch -exact $::env(CTS_BUF_LIST) [[$driver getMaster] getName]] >= 0 \
         && [[$driver getMaster] getName] != $tree_top_buffer } {
    utl::info FLW 1010 "spares: [$driver getName] sized from [[$driver getMaster] getName] to $tree_top_buffer"
    $driver swapMaster [[ord::get_db] findMaster $tree_top_buffer]
    estimate_parasitics -placement
    set arrival [get_property [get_pins [$inst getName]/clk] arrival_min_rise]
  }
  return $arrival
}

source [file join [file dirname [info script]] cts_post.tcl]
