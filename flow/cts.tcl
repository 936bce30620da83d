source [file join [file dirname [info script]] common.tcl]

# Hold is repaired against the fast corner and setup against the slow one in one session.
read_corner_libraries {slow fast}
read_db $build/detail/$top.odb
read_checked_sdc $flow_sdc
set_wire_parasitics
set_routing_layers -signal $signal_layers
set_dont_use $dont_use

# PORT BUFFERS AND DESIGN RULES
# Every port that switches gets a buffer of its own, which later repairs keep. Slew and load
# keep a margin, because sign-off times the slow corner at 12% more capacitance than the flow.
buffer_ports -inputs -outputs
set_opt_config -keep_port_buffers 1
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length -slew_margin $limit_margin -cap_margin $limit_margin
detailed_placement

# CLOCK TREES
clock_tree_synthesis -buf_list $cts_buffers -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew

# ROOT PATH
# From each clock port the tree runs through single buffers until its first branch.
set block [ord::get_db_block]
set core [$block getCoreArea]
set center_x [microns [expr {([$core xMin] + [$core xMax]) / 2}]]
set center_y [microns [expr {([$core yMin] + [$core yMax]) / 2}]]
foreach port {clk_pix clk_fab} {
  set net [[$block findBTerm $port] getNet]
  set stages 0
  set x 0.0
  set y 0.0
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      break
    }
    lassign [pin_center [lindex $loads 0]] x y
    set x [microns $x]
    set y [microns $y]
    set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
    incr stages
  }
  puts [format "%s: %d root stages, first branch on %s with %d loads at (%.1f, %.1f), %.1f um from the core centre" \
    $port $stages [$net getName] [llength [$net getITerms]] $x $y [expr {abs($x - $center_x) + abs($y - $center_y)}]]
}

# TIMING REPAIR
# The port budgets follow the tree once it is built, so the constraints are read again. The
# test pins take a delay from each clock with -add_delay, so the ideal ones go first.
set ::clock_tree_built 1
foreach clock {clk_pix clk_fab} {
  unset_input_delay -clock $clock [get_ports {scan_en test_mode}]
}
read_checked_sdc $flow_sdc
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min

write_db $build/cts/$top.odb
