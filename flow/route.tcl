source [file join [file dirname [info script]] common.tcl]

read_corner_libraries {slow fast}
read_db $build/cts/$top.odb
set ::clock_tree_built 1
read_checked_sdc $flow_sdc
hold_margin_by_class
set_wire_parasitics
set_routing_layers -signal $signal_layers
set_dont_use $dont_use

# Estimates on the global routes follow the extraction rules, so that the repair on them sees
# the long nets from the SRAM pin edges as extraction will.
use_extraction_rules $rc_rules

# GLOBAL ROUTE
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
checked_global_route "global route" -congestion_report_file $build/route/congestion.rpt
estimate_parasitics -global_routing
puts "global route, before repair"
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design -slew_margin $limit_margin -cap_margin $limit_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
checked_global_route "repair on global routes" -end_incremental
estimate_parasitics -global_routing
puts "global route, after repair"
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min

# POWER RECOVERY
# Setup repair only sizes up and buffers, so paths with slack to spare keep cells that they no
# longer need. On the repaired global routes those cells are sized down and buffers that do not
# pay are taken out, as long as setup keeps recover_setup_margin at the slow corner. Limits and
# hold at the fast corner are repaired again behind it.
global_route -start_incremental
repair_timing -recover_power 100 -setup_margin $recover_setup_margin
repair_design -slew_margin $limit_margin -cap_margin $limit_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
checked_global_route "power recovery" -end_incremental
estimate_parasitics -global_routing
puts "global route, after power recovery"
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min

# Detailed routing takes most of the flow's time, so it starts only on routes that meet timing
# within a small margin.
foreach side {max min} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst < $route_slack_floor * 1e-9} {
    error [format "worst %s slack %.3f ns at global route is below %.3f ns" $side [expr {$worst * 1e9}] $route_slack_floor]
  }
}

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose
check_antennas

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
set route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $build/route/drc.rpt]
detailed_route {*}$route_args -droute_time_limit $route_time_limit -verbose 1

# REPAIR ON EXTRACTED WIRES
# The repair reads the nominal extraction. At the slow corner sign-off read the worst endpoint
# 0.08 to 0.16 ns below its last figure on the layouts of 1.2, run Y1 and 1.3, so the margin
# leaves 0.28 to 0.31 ns at sign-off.
price_period_in_area $routed_area_per_period
repair_extracted $routed_setup_margin $hold_margin [list -ext_model_file $rc_rules] $route_args \
  [list -slew_margin $limit_margin -cap_margin $limit_margin]

# FILL
# Plain fill cells only: decap cells break the Metal1 spacing rule M1.b. They hold nothing but
# the rails, so they go in once the repairs are done.
filler_placement $fill_cells
global_connect
check_supply_pins
check_placement -verbose

set antennas [check_antennas -report_file $build/route/antenna.rpt]
set wiring [count_wiring_faults]
utl::teeStringBegin
detailed_route {*}$route_args -check_only
set counts [regexp -all -inline -line {Number of violations = (\d+)} [utl::teeStringEnd]]
if {[llength $counts] == 0} {
  error "the router's check gave no count of violations"
}
set markers [lindex $counts end]
puts "after detailed routing: $antennas antenna violations, $wiring wiring faults, $markers router markers"
if {$antennas + $wiring + $markers > 0} {
  error "the routed design is not clean"
}

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $build/route/$top.odb
write_def $build/route/$top.def

# PARASITICS
# One extraction with the kit's nominal rules; the slow and fast corners scale its capacitance by
# the spread of the kit's other rule sets, as sign-off does.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules
write_spef $build/route/$top.spef
set nominal [open $build/route/$top.spef]
set text [read $nominal]
close $nominal
foreach {corner scale} $corner_rc_scale {
  set copy [open $build/route/${top}_$corner.spef w]
  puts -nonewline $copy [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
  close $copy
}
