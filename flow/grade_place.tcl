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

# Hold the register port's reg_clk registers beside their pins
# Left free, the placer put them next to the register file, over 150 um from
# their pins on the west edge, which lengthened the port's arcs in the timing
# models. The region is inclusive, so the port's gates and buffers can stand in
# it too. The clk half of the port stays free, because its paths go to u_regs.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set pin_top [$core yMin]
foreach bterm [$block getBTerms] {
  if { [string match reg_* [$bterm getName]] } {
    set pin_top [expr { max($pin_top, [[[lindex [$bterm getBPins] 0] getBBox] yMax]) }]
  }
}
set area_x [expr { [$core xMin] + round($::env(REGISTER_PORT_DEPTH) * $units / $site_width) * $site_width }]
set area_y [expr { [$core yMin] + int(ceil(($pin_top - [$core yMin]) / double($row_height))) * $row_height }]
set region [odb::dbRegion_create $block register_port]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] $area_x $area_y
set group [odb::dbGroup_create $region register_port]
set reg_clk_net [[$block findBTerm reg_clk] getNet]
set held 0
foreach inst [$block getInsts] {
  if { ![regexp {^(u_regport|u_reg_rst_sync)\.} [$inst getName]] || ![[$inst getMaster] isSequential] } {
    continue
  }
  set clock [$inst findITerm CLK]
  if { $clock != "NULL" && [$clock getNet] == $reg_clk_net } {
    $group addInst $inst
    incr held
  }
}
if { $held == 0 } {
  utl::error FLW 957 "grade_place: no register port register on reg_clk"
}
utl::info FLW 958 [format "grade_place: %d register port registers held within (%.3f, %.3f) - (%.3f, %.3f) um" $held \
  [expr { [$core xMin] / double($units) }] [expr { [$core yMin] / double($units) }] \
  [expr { $area_x / double($units) }] [expr { $area_y / double($units) }]]
