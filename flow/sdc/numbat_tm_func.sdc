# ==============================================================================
# numbat_tm_func.sdc  Functional mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk     -period 12.66 [get_ports clk]
create_clock -name ref_clk -period 40.00 [get_ports ref_clk]
set_clock_uncertainty -setup 0.38 [all_clocks]
set_clock_uncertainty -hold  0.04 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Scan shift is off in functional operation; the shift mode times the chains.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in functional operation, so resets and clock gates work normally.
set_case_analysis 0 [get_ports scan_mode]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports {in_valid in_data[*] out_ready}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports {clk ref_clk rst_n ref_rst_n scan_en scan_mode scan_in[*]}]
set_load 0.010 [get_ports {in_ready drop_valid drop_handle[*] scan_out[*]}]
set_load 0.020 [get_ports {out_valid out_data[*]}]

source flow/sdc/numbat_tm_common.sdc

# ------------------------------------------------------------------------------
# Port budgets against the mean clock arrival at the registers
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ref_clock  [at_mean_arrival ref_clk]

# West interface
set_input_delay  {*}$core_clock -max 5.1 [get_ports {in_valid in_data[*]}]
set_input_delay  {*}$core_clock -min 0.0 [get_ports {in_valid in_data[*]}]
set_output_delay {*}$core_clock -max 5.1 [get_ports {in_ready drop_valid drop_handle[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {in_ready drop_valid drop_handle[*]}]

# East interface
set_input_delay  {*}$core_clock -max 6.3 [get_ports out_ready]
set_input_delay  {*}$core_clock -min 0.0 [get_ports out_ready]
set_output_delay {*}$core_clock -max 6.3 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {out_valid out_data[*]}]

# ------------------------------------------------------------------------------
# Asynchronous inputs and crossings
# ------------------------------------------------------------------------------
# Both resets assert asynchronously and are released through synchronizers,
# so the assertion wire is bounded to one core period and has no hold check.
set_input_delay {*}$core_clock 0.0 [get_ports rst_n]
set_input_delay {*}$ref_clock  0.0 [get_ports ref_rst_n]
set_max_delay 12.66 -ignore_clock_latency -from [get_ports {rst_n ref_rst_n}]
set_false_path -hold -from [get_ports {rst_n ref_rst_n}]

# The timebase count and running flag enter clk through two-stage synchronizers
# only, so the crossing is bounded to one core period and has no hold check.
set_max_delay 12.66 -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks clk]

# The scan ports carry no function here: scan_in is ignored and scan_out is
# undefined. They are bounded like asynchronous ports, without a hold check.
set_input_delay  {*}$core_clock 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay  {*}$ref_clock  0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$core_clock 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$ref_clock  0.0 [get_ports {scan_out[7]}]
set_max_delay 12.66 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay 12.66 -ignore_clock_latency -to [get_ports {scan_out[*]}]
# The flow's clock-tree, global-route and routed-repair stages set
# ::scan_input_hold, and then repair hold from the scan inputs to the shift
# mode's budget, which is the same 0 ns after the mean clock arrival.
if {![info exists ::scan_input_hold] || !$::scan_input_hold} {
    set_false_path -hold -from [get_ports {scan_in[*]}]
}
set_false_path -hold -to [get_ports {scan_out[*]}]
