# Lastovo synthesis

set platform $::env(PLATFORM_DIR)
set out_dir $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# Read LVT first, so that it sets the units
set libraries {}
foreach vt {LVT SLVT RVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    lappend libraries [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}

# Read the macros' typical views last
foreach macro $::env(SYNTH_MACROS) {
  lappend libraries $platform/lib/NLDM/$macro.lib
}
foreach library $libraries {
  read_liberty $library
}

# Keep flops, latches and clock gates on LVT, and off DFFHQx4, which has no scan twin. Scan flops
# are swapped in during layout. The fractional-drive cells stay out, as in the platform's flow.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_ASAP7*
  SDF*
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
  DHL*_ASAP7_75t_R DHL*_ASAP7_75t_SL
  DLL*_ASAP7_75t_R DLL*_ASAP7_75t_SL
  ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL
}

# Read the cell and macro outlines for the wire estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(SYNTH_MACROS) {
  read_lef $platform/lef/$macro.lef
}

# Read the RTL
set parameters {}
foreach setting $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $setting
}
read_rtl -top $::env(SYNTH_TOP) -ignore_assertions {*}$parameters {*}$::env(SYNTH_RTL)

# Keep registers as written, in their own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the functional constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Time cells 5% slower than the constraints do, to leave room for what layout loses
set_timing_derate -cell_delay -late 1.10

# Keep the instantiated clock gates, also one whose enable turns out constant
set clock_gates [get_cells -hierarchical *.u_icg]
if {![llength $clock_gates]} {
  error "no clock gate instance u_icg found"
}
set_dont_touch $clock_gates

# Synthesize
synthesize -effort high -stages $out_dir/stages

# Write reports
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 40 > $out_dir/estimate.txt
report_checks -path_count 50 -group_path_count 10 > $out_dir/paths.txt

# Record the libraries for the equivalence check
set channel [open $out_dir/libraries.txt w]
puts $channel [join $libraries \n]
close $channel

# Write the netlist
write_netlist $out_dir/$::env(SYNTH_TOP).v
