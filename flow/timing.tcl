source [file join [file dirname [info script]] common.tcl]

# One session a mode, because each mode's constraints replace the other's.
set mode $::env(FLOW_MODE)
set sdc [dict get $mode_sdcs $mode]

read_libraries
read_db $build/detail/$top.odb
read_checked_sdc $sdc
check_constraints "placed design, $mode mode"
set_wire_parasitics
estimate_parasitics -placement

set out $build/detail
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $out/setup_$mode.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $out/hold_$mode.rpt
utl::teeFileBegin $out/slack_$mode.rpt
puts "mode $mode, placed, estimated wires, ideal clocks"
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
utl::teeFileEnd
