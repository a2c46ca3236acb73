# Netlist of a laid-out stage

set platform $::env(PLATFORM_DIR)

# Read the technology, the cells of each threshold and the macros
read_lef [lindex [glob $platform/lef/asap7_tech_1x_*.lef] 0]
foreach vt {L R SL} {
  read_lef [lindex [glob $platform/lef/asap7sc7p5t_28_${vt}_1x_*.lef] 0]
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}

read_def $::env(LAYOUT_DEF)
write_verilog $::env(NETLIST_FILE)
