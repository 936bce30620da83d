source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $build/stitch/$top.odb
set_wire_parasitics
set_routing_layers -signal $signal_layers

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
global_connect
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals
}

# CELL COUNT AND UTILIZATION
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set counts [dict create cells 0 buffers 0 inverters 0 ties 0 flops 0 clock_gates 0 macros 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + $area}]
  switch -regexp -- $name {
    {^sg13g2_buf_}   { dict incr counts buffers }
    {^sg13g2_inv_}   { dict incr counts inverters }
    {^sg13g2_tie}    { dict incr counts ties }
    {^sg13g2_sdf}    { dict incr counts flops }
    {^sg13g2_slgcp_} { dict incr counts clock_gates }
  }
}
set lines {}
dict for {key value} $counts {
  lappend lines "$key $value"
}
lappend lines "cells_without_buffers_ties [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]"
lappend lines [format "cell_area_um2 %.0f" $cell_area]
lappend lines [format "macro_area_um2 %.0f" $macro_area]
lappend lines [format "core_area_um2 %.0f" $core_area]
lappend lines [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
set summary [open $build/detail/cells.rpt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]

write_db $build/detail/$top.odb
write_def $build/detail/$top.def
