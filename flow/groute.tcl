source [file join [file dirname [info script]] common.tcl]

open_routing_session cts

# GLOBAL ROUTE
# The endpoint tables hold every setup endpoint below the routed repair's margin.
file mkdir $build/groute
checked_global_route "global route" -congestion_report_file $build/groute/congestion.rpt
estimate_parasitics -global_routing
puts "global route, before repair"
write_endpoint_table $build/groute/endpoints_before_repair.tsv $routed_setup_margin
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design -slew_margin $limit_margin -cap_margin $limit_margin
repair_timing -setup -setup_margin $groute_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
checked_global_route "repair on global routes" -end_incremental
estimate_parasitics -global_routing
puts "global route, after repair"
write_endpoint_table $build/groute/endpoints_after_repair.tsv $routed_setup_margin
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min

# POWER RECOVERY
# Setup repair only sizes up and buffers, so paths with slack to spare keep cells that they no
# longer need. On the repaired global routes those cells are sized down and buffers that do not
# pay are taken out, as long as setup keeps recover_setup_margin at the slow corner. Limits,
# setup and hold at the fast corner are repaired again behind it, because the limit repair
# buffers high-fanout nets without regard to their slack.
global_route -start_incremental
repair_timing -recover_power 100 -setup_margin $recover_setup_margin
repair_design -slew_margin $limit_margin -cap_margin $limit_margin
repair_timing -setup -setup_margin $groute_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
checked_global_route "power recovery" -end_incremental
estimate_parasitics -global_routing
puts "global route, after power recovery"
write_endpoint_table $build/groute/endpoints_after_recovery.tsv $routed_setup_margin
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose
check_antennas

write_db $build/groute/$top.odb

# Detailed routing takes most of the flow's time, so it starts only on routes that meet timing
# within a small margin. The database above is kept for the record either way.
foreach side {max min} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst < $route_slack_floor * 1e-9} {
    error [format "worst %s slack %.3f ns at global route is below %.3f ns" $side [expr {$worst * 1e9}] $route_slack_floor]
  }
}
