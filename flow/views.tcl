source [file join [file dirname [info script]] common.tcl]

# One session a corner or mode. With several corners loaded, a timing model takes the slow
# corner's clock-to-output at the fast one too, which hides hold at the parent.
set view $::env(FLOW_VIEW)
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
read_corner_libraries [list $corner]
read_db $build/final/$top.odb
read_spef $build/final/${top}_$corner.spef
set ::clock_tree_built 1
file mkdir $build/views

# TIMING MODEL AND ABSTRACT
# The model's constraints are the mode's own without their driving cells, which it would count
# into every arc. A shift model carries the mode in its file and library names, so that the chip
# can load it beside the functional one.
if {$view eq "lib"} {
  set model [expr {$mode eq "func" ? "${top}_$corner" : "${top}_${mode}_$corner"}]
  read_checked_sdc $build/views/${top}_${mode}_model.sdc
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name $model $build/views/$model.lib
}

# The abstract writer puts the supply pins on every layer of the grid. The chip joins the block
# from TopMetal2 onto the TopMetal1 straps only, so the pins are cut down to those and the rest
# of TopMetal1 is blocked.
if {$view eq "lib" && $mode eq "func" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/${top}_abstract.lef
  puts [exec python3 [file join [file dirname [info script]] .. scripts lef_pins.py] \
    $build/views/${top}_abstract.lef --out $build/views/$top.lef --pin-layer TopMetal1 --free-layer TopMetal2]
}

# PORT TIMING
# Each input's setup and hold and each output's clock-to-output delay from the edge at the clock
# port, for the Liberty check. Ports are timed against each clock in turn with a delay of 0, as
# the model is. The model carries no clock uncertainty, and it times the resets' release against
# their capture clock, since Liberty can't hold their max-delay budget, so both are taken off.
proc worst_port_path {args} {
  with_output_to_variable text [list report_checks {*}$args -format end -digits 5]
  set found {}
  foreach {line arrival slack} [regexp -all -inline -line {^\S.*\s(-?[0-9.]+)\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] {
    if {$found eq "" || $slack < [lindex $found 1]} {
      set found [list $arrival $slack]
    }
  }
  if {$found eq "" && ![string match "*No paths found.*" $text]} {
    error "port timing: neither a path nor 'No paths found' for $args"
  }
  return $found
}

proc port_row {port check clock edge value clock_slew port_slew load} {
  dict set ::port_checks $port 1
  puts $::port_table [join [list $port $check $clock $edge $value $clock_slew $port_slew $load] \t]
}

if {$view eq "lib"} {
  set port_table [open $build/views/${model}_ports.txt w]
  set port_checks {}
  puts $port_table [join {port check clock edge value_ns clock_slew_ns port_slew_ns net_load_pf} \t]
  set_clock_uncertainty 0 [all_clocks]
  unset_path_exceptions -setup -from [all_inputs]

  foreach clock [all_clocks] {
    set_input_delay 0 -clock $clock [all_inputs -no_clocks]
    set period [get_property $clock period]
    set clock_slew [format %.5f [get_property [get_property $clock sources] slew_max_rise]]
    foreach port [all_inputs -no_clocks] {
      foreach edge {rise fall} {
        foreach {check delay} {setup max hold min} {
          set found [worst_port_path -${edge}_from $port -to $clock -path_delay $delay]
          if {$found eq ""} continue
          set slack [lindex $found 1]
          set value [expr {$check eq "setup" ? $period - $slack : -$slack}]
          port_row [get_full_name $port] $check [get_name $clock] $edge [format %.5f $value] $clock_slew \
            [format %.5f [get_property $port slew_${delay}_$edge]] -
        }
      }
    }
  }

  # The model's arcs are cell delays, which the parent derates as its own, so the outputs are
  # timed without the derates. Its checks keep them, as a parent derates no checks.
  unset_timing_derate
  foreach clock [all_clocks] {
    set_output_delay 0 -clock $clock [all_outputs]
    set clock_slew [format %.5f [get_property [get_property $clock sources] slew_max_rise]]
    foreach port [all_outputs] {
      set name [get_full_name $port]
      with_output_to_variable net_report [list report_net -digits 6 $name]
      if {![regexp -line {^ *Total capacitance: ([0-9.e+-]+)} $net_report -> load]} {
        error "port timing: no load in the net report of $name"
      }
      foreach edge {rise fall} {
        foreach {check delay} {clock_to_output_max max clock_to_output_min min} {
          set found [worst_port_path -from $clock -${edge}_to $port -path_delay $delay]
          if {$found eq ""} continue
          port_row $name $check [get_name $clock] $edge [format %.5f [lindex $found 0]] $clock_slew - $load
        }
      }
    }
  }

  set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {![dict exists $port_checks $name]} {
      port_row $name [expr {$name in $clock_ports ? "clock" : "none"}] - - - - - -
    }
  }
  close $port_table
  puts "port timing: [dict size $port_checks] ports in $build/views/${model}_ports.txt"
}

# CONSTRAINTS
# Each mode's constraints as the timer reads them on the final layout, port budgets resolved
# against the tree's mean arrival.
if {$view eq "sdc"} {
  read_checked_sdc [dict get $mode_sdcs $mode]
  write_sdc $build/views/${top}_$mode.sdc
}
