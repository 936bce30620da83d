source [file join [file dirname [info script]] common.tcl]

open_routing_session groute

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
set route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $build/route/drc.rpt]
detailed_route {*}$route_args -droute_time_limit $route_time_limit -verbose 1

# REPAIR ON EXTRACTED WIRES
# The repair reads the nominal extraction. At the slow corner sign-off read the worst endpoints
# 0.16 ns below it on 1.3's layout and 0.26 to 0.28 ns below it at 6.666 ns (run F3), where the
# scaled extraction agrees with sign-off. The gap lies in the cells, which slow down under 12% more
# load, and in the launching clock; the wires themselves add under 10 ps.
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
