source [file join [file dirname [info script]] common.tcl]

# One session a corner or mode. With several corners loaded, a timing model takes the slow
# corner's clock-to-output at the fast one too, which hides hold at the parent.
set view $::env(FLOW_VIEW)
set corner $::env(FLOW_CORNER)
read_corner_libraries [list $corner]
read_db $build/final/$top.odb
read_spef $build/final/${top}_$corner.spef
set ::clock_tree_built 1
file mkdir $build/views

# TIMING MODEL AND ABSTRACT
# The model's constraints are the functional ones without their driving cells, which it would
# count into every arc.
if {$view eq "lib"} {
  read_checked_sdc $build/views/${top}_model.sdc
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${top}_$corner $build/views/${top}_$corner.lib
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$top.lef
  }
}

# CONSTRAINTS
# Each mode's constraints as the timer reads them on the final layout, port budgets resolved
# against the tree's mean arrival.
if {$view eq "sdc"} {
  set mode $::env(FLOW_MODE)
  read_checked_sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
  write_sdc $build/views/${top}_$mode.sdc
}
