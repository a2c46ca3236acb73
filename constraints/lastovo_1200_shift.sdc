# Lastovo scan shift mode, 1,200 MHz grade

# Core clock, ps
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register-port clock. Both clocks come from the tester while shifting and are taken to be in
# step, so paths between them are timed, among them the chain that passes from reg_clk to clk
# through a lockup latch.
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 120 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Shift mode: scan enable held high
set_case_analysis 1 [get_ports scan_en]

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

# Port budgets count from the registers' mean clock arrival, 40% of the period in shift
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival reg_clk]

# Scan data on clk
set_input_delay {*}$core -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Streams, handshakes and status on clk
set_input_delay {*}$core -max 2000 [get_ports {in_data[*] in_last in_valid out_ready}]
set_input_delay {*}$core -min 0 [get_ports {in_data[*] in_last in_valid out_ready}]
set_output_delay {*}$core -max 2000 [get_ports {in_ready out_data[*] out_last out_valid stat_*}]
set_output_delay {*}$core -min 0 [get_ports {in_ready out_data[*] out_last out_valid stat_*}]

# Register port on reg_clk
set_input_delay {*}$register_port -max 2000 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_port -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register_port -max 2000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_port -min 0 [get_ports {reg_ack reg_rdata[*]}]

# Core reset into the first stage of u_rst_sync, which samples it at any phase in functional mode
# The input delay only marks the pin as constrained. The functional bound of 833 ps on the wire
# to the first stage is kept, and there is no hold check.
set_input_delay {*}$core 0 [get_ports rst_n]
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_rst_sync.first_stage*/D]
set_false_path -hold -from [get_ports rst_n] -to [get_pins u_rst_sync.first_stage*/D]

# Register-port reset into the first stage of u_reg_rst_sync, which samples it at any phase in
# functional mode
# The functional bound of 4000 ps on the wire to the first stage is kept, and there is no hold check.
set_input_delay {*}$register_port 0 [get_ports reg_rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports reg_rst_n] -to [get_pins u_reg_rst_sync.first_stage*/D]
set_false_path -hold -from [get_ports reg_rst_n] -to [get_pins u_reg_rst_sync.first_stage*/D]

# Request into clk: the first synchronizer stage samples reg_clk data at any phase in functional
# mode, so the functional bound of 833 ps on the wire is kept and hold is not checked
set_max_delay 833 -ignore_clock_latency -from [get_cells {u_regport.request$*}] -to [get_pins u_regport.u_request_sync.first_stage*/D]
set_false_path -hold -from [get_cells {u_regport.request$*}] -to [get_pins u_regport.u_request_sync.first_stage*/D]

# Access held for clk: write, address and data stay still from before the request until the
# acknowledge, so the functional bound of 833 ps is kept and hold is not checked
set_max_delay 833 -ignore_clock_latency -from [get_cells {u_regport.held_we$* u_regport.held_addr* u_regport.held_wdata*}] -to [get_clocks clk]
set_false_path -hold -from [get_cells {u_regport.held_we$* u_regport.held_addr* u_regport.held_wdata*}] -to [get_clocks clk]

# Completion into reg_clk: the first synchronizer stage samples clk data at any phase
set_max_delay 833 -ignore_clock_latency -from [get_cells {u_regport.done$*}] -to [get_pins u_regport.u_done_sync.first_stage*/D]
set_false_path -hold -from [get_cells {u_regport.done$*}] -to [get_pins u_regport.u_done_sync.first_stage*/D]

# Core readiness into reg_clk: the first synchronizer stage samples clk data at any phase
set_max_delay 833 -ignore_clock_latency -from [get_cells {u_regport.core_ready$*}] -to [get_pins u_regport.u_ready_sync.first_stage*/D]
set_false_path -hold -from [get_cells {u_regport.core_ready$*}] -to [get_pins u_regport.u_ready_sync.first_stage*/D]

# Read data held for reg_clk: loaded before the completion rises and taken two reg_clk stages
# after it, so the functional bound of 833 ps is kept and hold is not checked
set_max_delay 833 -ignore_clock_latency -from [get_cells {u_regport.core_read_data*}] -to [get_cells {u_regport.read_data*}]
set_false_path -hold -from [get_cells {u_regport.core_read_data*}] -to [get_cells {u_regport.read_data*}]
