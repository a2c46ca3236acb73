# Slice and reset synchronizer placement, 1,200 MHz grade

source [file join [file dirname [info script]] slice_place.tcl]
source [file join [file dirname [info script]] sync_place.tcl]

# Place the core reset synchronizer in the stream corner
# Its mask gates in_ready and out_valid, whose budget leaves no time to cross
# the block, so the four registers stand between the two handshake pins.
place_abutted [list [sync_register u_rst_sync.first_stage*] [sync_register u_rst_sync.second_stage*] \
  [sync_register u_rst_sync.mask_hold*] [sync_register u_rst_sync.third_stage*]] \
  $::env(RESET_SYNC_X) $::env(RESET_SYNC_Y)

# Place the status and output stream registers next to their pins
# The status budget leaves no time for a long wire after the register. The
# input stream and handshake registers are left where the placer puts them:
# placing them here as well cost 24 ps at the worst path, and the two handshake
# output registers alone 10 ps (run r17).
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set placed 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if { ![regexp {^(stat_.*|out_data.*)$} $port] } {
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr { [$pin_box xMin] / double($units) }]
  foreach name [port_registers $port] {
    set inst [$block findInst $name]
    if { [$inst isFixed] } {
      continue
    }
    place_abutted [list $name] $pin_x $::env(RESET_SYNC_Y)
    incr placed
  }
}
utl::info FLW 956 "grade_place: $placed status and output stream registers placed at their pins"
