# CLOCKS
create_clock -name clk_pix -period 40.0 [get_ports clk_pix]
create_clock -name clk_fab -period 40.0 [get_ports clk_fab]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST PINS
# Shift holds scan_en at 1, so every flop takes its scan input and the clock gates are open,
# and test_mode at 1, so the reset ports drive the flops' resets past the synchronizers.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# PIXEL CLOCK PORTS
set pixel_clock [at_mean_arrival clk_pix]

# pixel streams
set pixel_in [get_ports {s_axis_tdata s_axis_tvalid s_axis_tlast s_axis_tuser m_axis_tready}]
set pixel_out [get_ports {s_axis_tready m_axis_tdata m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_input_delay {*}$pixel_clock -max 10.0 $pixel_in
set_input_delay {*}$pixel_clock -min 0.0 $pixel_in
set_output_delay {*}$pixel_clock -max 10.0 $pixel_out
set_output_delay {*}$pixel_clock -min 0.0 $pixel_out

# scan chains 0 to 7
set pixel_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set pixel_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$pixel_clock -max 10.0 $pixel_scan_in
set_input_delay {*}$pixel_clock -min 0.0 $pixel_scan_in
set_output_delay {*}$pixel_clock -max 10.0 $pixel_scan_out
set_output_delay {*}$pixel_clock -min 0.0 $pixel_scan_out

# FABRIC CLOCK PORTS
set fabric_clock [at_mean_arrival clk_fab]

# crossing bus
set_input_delay {*}$fabric_clock -max 10.0 [get_ports cross_in]
set_input_delay {*}$fabric_clock -min 0.0 [get_ports cross_in]
set_output_delay {*}$fabric_clock -max 10.0 [get_ports cross_out]
set_output_delay {*}$fabric_clock -min 0.0 [get_ports cross_out]

# scan chain 8
set_input_delay {*}$fabric_clock -max 10.0 [get_ports {scan_in[8]}]
set_input_delay {*}$fabric_clock -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric_clock -max 10.0 [get_ports {scan_out[8]}]
set_output_delay {*}$fabric_clock -min 0.0 [get_ports {scan_out[8]}]

# RESETS
# With the synchronizers bypassed, each reset port reaches every flop reset of its domain
# without a clock. The tester changes a reset only away from the shift edges, so the reset tree
# is bounded by half the shift period and removal is not timed from the port.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_pix_n rst_fab_n}]
set_false_path -hold -from [get_ports {rst_pix_n rst_fab_n}]
