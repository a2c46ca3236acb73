# Lastovo functional mode, 1,200 MHz grade

# Core clock, ps
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register-port clock, asynchronous to clk, with its crossings bounded at the end
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 120 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Functional mode: scan enable held low
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# The macros have only a typical Liberty view, so their delays get 10% either way and their setup
# and hold checks 10% more (the early derate is the one that scales a hold check)
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_*]
set_timing_derate -cell_check -early 1.10 [get_lib_cells */fakeram7_*]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */fakeram7_*]

# Drivers and loads, fF
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk reg_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 3 [all_outputs]

# Port budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival reg_clk]

# Input stream on clk
set_input_delay {*}$core -max 400 [get_ports {in_data[*] in_last}]
set_input_delay {*}$core -min 0 [get_ports {in_data[*] in_last}]
set_input_delay {*}$core -max 450 [get_ports in_valid]
set_input_delay {*}$core -min 0 [get_ports in_valid]
set_output_delay {*}$core -max 450 [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

# Output stream on clk
set_output_delay {*}$core -max 400 [get_ports {out_data[*] out_last}]
set_output_delay {*}$core -min 0 [get_ports {out_data[*] out_last}]
set_output_delay {*}$core -max 450 [get_ports out_valid]
set_output_delay {*}$core -min 0 [get_ports out_valid]
set_input_delay {*}$core -max 450 [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]

# Status on clk
set_output_delay {*}$core -max 500 [get_ports stat_*]
set_output_delay {*}$core -min 0 [get_ports stat_*]

# Scan data on clk, 40% of the period
set_input_delay {*}$core -max 333.2 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 333.2 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Register port on reg_clk
set_input_delay {*}$register_port -max 1800 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_port -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register_port -max 1800 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_port -min 0 [get_ports {reg_ack reg_rdata[*]}]

# Core reset into the first stage of u_rst_sync, which samples it at any phase
# The input delay only marks the pin as constrained. The wire to the first stage is bounded to one
# clk period, and it has no hold check.
set_input_delay {*}$core 0 [get_ports rst_n]
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_rst_sync.first_stage*/D]
set_false_path -hold -from [get_ports rst_n] -to [get_pins u_rst_sync.first_stage*/D]

# Register-port reset into the first stage of u_reg_rst_sync, which samples it at any phase
# The wire to the first stage is bounded to one reg_clk period, and it has no hold check.
set_input_delay {*}$register_port 0 [get_ports reg_rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports reg_rst_n] -to [get_pins u_reg_rst_sync.first_stage*/D]
set_false_path -hold -from [get_ports reg_rst_n] -to [get_pins u_reg_rst_sync.first_stage*/D]

# Request into clk: the first synchronizer stage samples reg_clk data at any phase, so only the
# wire is bounded, to one clk period, and hold is not checked
set_max_delay 833 -ignore_clock_latency -from [get_cells {u_regport.request$*}] -to [get_pins u_regport.u_request_sync.first_stage*/D]
set_false_path -hold -from [get_cells {u_regport.request$*}] -to [get_pins u_regport.u_request_sync.first_stage*/D]

# Access held for clk: write, address and data stay still from before the request is raised
# until the acknowledge, and clk reads them two synchronizer stages later, so one clk period bounds them
set_max_delay 833 -ignore_clock_latency -from [get_cells {u_regport.held_we$* u_regport.held_addr* u_regport.held_wdata*}] -to [get_clocks clk]
set_false_path -hold -from [get_cells {u_regport.held_we$* u_regport.held_addr* u_regport.held_wdata*}] -to [get_clocks clk]

# Completion into reg_clk: the first synchronizer stage samples clk data at any phase
set_max_delay 833 -ignore_clock_latency -from [get_cells {u_regport.done$*}] -to [get_pins u_regport.u_done_sync.first_stage*/D]
set_false_path -hold -from [get_cells {u_regport.done$*}] -to [get_pins u_regport.u_done_sync.first_stage*/D]

# Core readiness into reg_clk: the first synchronizer stage samples clk data at any phase
set_max_delay 833 -ignore_clock_latency -from [get_cells {u_regport.core_ready$*}] -to [get_pins u_regport.u_ready_sync.first_stage*/D]
set_false_path -hold -from [get_cells {u_regport.core_ready$*}] -to [get_pins u_regport.u_ready_sync.first_stage*/D]

# Read data held for reg_clk: loaded before the completion rises and taken two reg_clk stages
# after it, so one clk period bounds it
set_max_delay 833 -ignore_clock_latency -from [get_cells {u_regport.core_read_data*}] -to [get_cells {u_regport.read_data*}]
set_false_path -hold -from [get_cells {u_regport.core_read_data*}] -to [get_cells {u_regport.read_data*}]

# Scan hops between the clocks
# At 833 ps clk and reg_clk have no common period within reach, so the timer would pair edges a few
# ps apart on a path between them that no bound above covers. Only the scan chains cross there, at a
# chain's entry from scan_in and at its lockup latch, and only shift mode, where both clocks run at
# 5 ns, selects a scan input. Functional mode holds scan_en low, so these hops are bounded to one clk
# period like the other crossings, and hold is not checked.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_pins -of_objects [all_registers -clock reg_clk] -filter "name == SI"]
set_false_path -hold -from [get_clocks clk] -to [get_pins -of_objects [all_registers -clock reg_clk] -filter "name == SI"]
set_max_delay 833 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_pins -of_objects [all_registers -clock clk] -filter "name == SI"]
set_false_path -hold -from [get_clocks reg_clk] -to [get_pins -of_objects [all_registers -clock clk] -filter "name == SI"]
