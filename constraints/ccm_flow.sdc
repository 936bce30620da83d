# FUNCTIONAL CONSTRAINTS
# The layout is built for the 150 MHz grade, and the specification's 133 MHz constraints judge
# the same layout. The layout flow keeps scan_en and test_mode live, so that scan_en gets a buffer tree and the
# shift paths get hold repair at the functional periods. Sign-off holds both pins in each mode.
set ::ccm_test_pins_free 1
source [file join [file dirname [info script]] ccm_func_150.sdc]

# TEST PINS
set pixel_clock [at_mean_arrival clk_pix]
set fabric_clock [at_mean_arrival clk_fab]
set test_pins [get_ports {scan_en test_mode}]
set_input_delay {*}$pixel_clock -max 1.875 -add_delay $test_pins
set_input_delay {*}$pixel_clock -min 0.0 -add_delay $test_pins
set_input_delay {*}$fabric_clock -max 2.0 -add_delay $test_pins
set_input_delay {*}$fabric_clock -min 0.0 -add_delay $test_pins

# No data passes between the domains. The static test pins are the only signals that reach both,
# and each domain times them above against its own clock.
set_clock_groups -asynchronous -group clk_pix -group clk_fab
