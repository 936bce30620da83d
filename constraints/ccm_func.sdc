# CLOCKS
# The pixel clock runs at the specification's 133 MHz unless a speed grade has set
# pixel_period_ns before this file is read (ccm_func_150.sdc).
if {![info exists ::pixel_period_ns]} {
    set ::pixel_period_ns 7.5
}
create_clock -name clk_pix -period $::pixel_period_ns [get_ports clk_pix]
create_clock -name clk_fab -period 8.0 [get_ports clk_fab]
set_clock_uncertainty -setup 0.25 [all_clocks]
set ::hold_uncertainty_ns 0.05           ;# the layout flow's hold margins by class add to it
set_clock_uncertainty -hold $::hold_uncertainty_ns [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST PINS
# Scan shift and the reset bypass are off in functional operation. The layout flow sets
# ccm_test_pins_free and keeps both pins live (ccm_flow.sdc), so that scan_en gets its buffer
# tree and the shift and bypass paths are repaired too.
if {![info exists ::ccm_test_pins_free] || !$::ccm_test_pins_free} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# PIXEL CLOCK INTERFACES
set pixel_clock [at_mean_arrival clk_pix]

# pixel in
set pixel_in [get_ports {s_axis_tdata s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay {*}$pixel_clock -max 3.0 $pixel_in
set_input_delay {*}$pixel_clock -min 0.0 $pixel_in
set_output_delay {*}$pixel_clock -max 3.0 [get_ports s_axis_tready]
set_output_delay {*}$pixel_clock -min 0.0 [get_ports s_axis_tready]

# pixel out
set pixel_out [get_ports {m_axis_tdata m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_output_delay {*}$pixel_clock -max 3.4 $pixel_out
set_output_delay {*}$pixel_clock -min 0.0 $pixel_out
set_input_delay {*}$pixel_clock -max 3.4 [get_ports m_axis_tready]
set_input_delay {*}$pixel_clock -min 0.0 [get_ports m_axis_tready]

# scan chains 0 to 7, with a quarter of the specification's period as in shift (10 of 40 ns)
set pixel_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set pixel_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$pixel_clock -max 1.875 $pixel_scan_in
set_input_delay {*}$pixel_clock -min 0.0 $pixel_scan_in
set_output_delay {*}$pixel_clock -max 1.875 $pixel_scan_out
set_output_delay {*}$pixel_clock -min 0.0 $pixel_scan_out

# FABRIC CLOCK INTERFACES
set fabric_clock [at_mean_arrival clk_fab]

# crossing bus
set_input_delay {*}$fabric_clock -max 4.0 [get_ports cross_in]
set_input_delay {*}$fabric_clock -min 0.0 [get_ports cross_in]
set_output_delay {*}$fabric_clock -max 3.6 [get_ports cross_out]
set_output_delay {*}$fabric_clock -min 0.0 [get_ports cross_out]

# scan chain 8
set_input_delay {*}$fabric_clock -max 2.0 [get_ports {scan_in[8]}]
set_input_delay {*}$fabric_clock -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric_clock -max 2.0 [get_ports {scan_out[8]}]
set_output_delay {*}$fabric_clock -min 0.0 [get_ports {scan_out[8]}]

# RESETS
# Each reset asserts asynchronously and is released through a two-flop synchronizer of its own
# domain, so its port has no clock. Its delay to the synchronizer is bounded by one period of
# that domain, and removal is not timed from the port.
set_max_delay $::pixel_period_ns -ignore_clock_latency -from [get_ports rst_pix_n]
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_fab_n]
set_false_path -hold -from [get_ports {rst_pix_n rst_fab_n}]
