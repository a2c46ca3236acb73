# Scan tree and synchronizer pairs, 1,200 MHz grade

source [file join [file dirname [info script]] scan_tree.tcl]
source [file join [file dirname [info script]] sync_place.tcl]

# Abut the two stages of every other synchronizer where the placer put them
foreach pair {
  {u_reg_rst_sync.first_stage* u_reg_rst_sync.second_stage*}
  {u_regport.u_request_sync.first_stage* u_regport.u_request_sync.q*}
  {u_regport.u_done_sync.first_stage* u_regport.u_done_sync.q*}
  {u_regport.u_ready_sync.first_stage* u_regport.u_ready_sync.q*}
} {
  set names {}
  set x 0.0
  set y 0.0
  foreach pattern $pair {
    set name [sync_register $pattern]
    lappend names $name
    lassign [[[ord::get_db_block] findInst $name] getLocation] inst_x inst_y
    set x [expr { $x + $inst_x / 2.0 }]
    set y [expr { $y + $inst_y / 2.0 }]
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  place_abutted $names [expr { $x / $units }] [expr { $y / $units }]
}
