source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] timing_session.tcl]

proc fail {message} {
  puts "wire load: FAIL, $message"
  exit 1
}

# INPUTS
# LOAD_WIRES is global_route (the global route stage's estimate on a database from before it), a
# SPEF file, or none, which times the paths of LOAD_PATHS again with pin loads alone.
require_env {LOAD_DB LOAD_SDC LOAD_WIRES LOAD_PATHS}
set wires $::env(LOAD_WIRES)
set worst_count [expr {[info exists ::env(LOAD_WORST)] ? $::env(LOAD_WORST) : 5}]
foreach file [list $::env(LOAD_DB) $::env(LOAD_SDC)] {
  if {![file isfile $file]} {
    fail "no file $file"
  }
}
if {$wires ni {global_route none} && ![file isfile $wires]} {
  fail "LOAD_WIRES is neither global_route, none nor a file: $wires"
}
if {$wires eq "none" && ![file isfile $::env(LOAD_PATHS)]} {
  fail "no path table $::env(LOAD_PATHS) to time with pin loads"
}
if {$wires ne "none" && ![info exists ::env(LOAD_STAGES)]} {
  fail "LOAD_STAGES is not set"
}
if {$wires eq "none" && ![info exists ::env(LOAD_TABLE)]} {
  fail "LOAD_TABLE is not set"
}

# DESIGN
if {[catch {
  read_corner_libraries {slow}
  read_db $::env(LOAD_DB)
  set ::clock_tree_built 1
  read_checked_sdc $::env(LOAD_SDC)
} message]} {
  fail $message
}
set scene [lindex [sta::get_scenes] 0]

# WIRES
# The global route stage's own set-up, so that the estimate is the one its tables were made on.
if {$wires eq "global_route"} {
  set_wire_parasitics
  set_routing_layers -signal $signal_layers
  use_extraction_rules $rc_rules
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  checked_global_route "global route"
  estimate_parasitics -global_routing
} elseif {$wires ne "none"} {
  if {[catch {read_spef $wires} message]} {
    fail $message
  }
  check_annotation $wires
}
puts [format "worst setup slack %.3f ns with %s" [expr {[sta::worst_slack_cmd max] * 1e9}] [file tail $wires]]

proc plain {name} {
  return [regsub -all {\\(.)} $name {\1}]
}

proc is_port {pin} {
  return [expr {[get_ports -quiet [get_full_name $pin]] ne {}}]
}

proc data_delay {path} {
  set points [get_property $path points]
  return [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
}

# PIN LOADS ALONE
# Each path is timed again through the same pins, with no wire on any net.
if {$wires eq "none"} {
  set table [open $::env(LOAD_TABLE) w]
  puts $table [join {endpoint data_ns slack_ns} \t]
  set paths [open $::env(LOAD_PATHS)]
  gets $paths header
  set timed 0
  while {[gets $paths line] >= 0} {
    set fields [split $line \t]
    set endpoint [lindex $fields 1]
    set through {}
    foreach name [lindex $fields end] {
      set object [get_pins -quiet $name]
      if {$object eq {}} {
        set object [get_ports -quiet $name]
      }
      if {$object eq {}} {
        fail "pin $name of the path to $endpoint is not in the design"
      }
      lappend through $object
    }
    set options [list -from [lindex $through 0] -to [lindex $through end]]
    foreach object [lrange $through 1 end-1] {
      lappend options -through $object
    }
    set path [lindex [find_timing_paths -path_delay max {*}$options] 0]
    if {$path eq {}} {
      fail "no path through the pins of $endpoint"
    }
    puts $table [join [list $endpoint [format %.4f [data_delay $path]] \
      [format %.4f [get_property $path slack]]] \t]
    incr timed
  }
  close $paths
  close $table
  if {$timed == 0} {
    fail "no paths in $::env(LOAD_PATHS)"
  }
  puts "wire load: PASS, $timed paths timed with pin loads alone"
  exit 0
}

# WORST PATHS BY CLASS
# The classes of the slack correlation, on the endpoint and startpoint of each endpoint's worst
# setup path.
proc path_class {start end} {
  set names [list [plain [get_full_name $start]] [plain [get_full_name $end]]]
  foreach name $names pin [list $start $end] {
    if {[string match u_crossing.* $name] || ([is_port $pin] && [regexp {^cross_(in|out)} $name])} {
      return crossing
    }
  }
  if {![is_port $end] && [string match *u_macro [get_full_name [get_cells -of_objects $end]]]} {
    return "SRAM inputs"
  }
  if {![is_port $start] && [string match *u_macro [get_full_name [get_cells -of_objects $start]]]} {
    return "SRAM outputs"
  }
  if {[is_port $start] || [is_port $end]} {
    return ports
  }
  return "flop to flop"
}

set by_class [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 \
                -unique_paths_to_endpoint] {
  dict lappend by_class [path_class [get_property $path startpoint] [get_property $path endpoint]] \
    [list [get_property $path slack] $path]
}

# STAGES
# A stage is a cell output on the data path and the net that it drives. Its load is split into
# the pins' capacitance and the wire's, and the path's wire delay (the interconnect's own RC) is
# kept apart from the cells' delay, which holds the wire's capacitance.
set paths [open $::env(LOAD_PATHS) w]
puts $paths [join {class endpoint startpoint slack_ns data_ns rc_wire_ns stages pins} \t]
set stages [open $::env(LOAD_STAGES) w]
puts $stages [join {endpoint stage driver cell pin_cap_ff wire_cap_ff} \t]
set written 0
foreach name {crossing "SRAM inputs" "SRAM outputs" ports "flop to flop"} {
  if {![dict exists $by_class $name]} {
    continue
  }
  foreach entry [lrange [lsort -real -index 0 [dict get $by_class $name]] 0 [expr {$worst_count - 1}]] {
    set path [lindex $entry 1]
    set endpoint [get_full_name [get_property $path endpoint]]
    set points [get_property $path points]
    set names {}
    set rc_wire 0.0
    set previous {}
    set stage 0
    foreach point $points {
      set pin [get_property $point pin]
      set time [get_property $point arrival]
      lappend names [get_full_name $pin]
      set output [expr {![is_port $pin] && [get_property $pin direction] eq "output"}]
      if {$previous ne {} && !$output} {
        set rc_wire [expr {$rc_wire + $time - $previous}]
      }
      if {$output} {
        set net [get_nets -of_objects $pin]
        puts $stages [join [list $endpoint $stage [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name] \
          [format %.3f [expr {[$net pin_capacitance $scene max] * 1e15}]] \
          [format %.3f [expr {[$net wire_capacitance $scene max] * 1e15}]]] \t]
        incr stage
      }
      set previous $time
    }
    puts $paths [join [list $name $endpoint [get_full_name [get_property $path startpoint]] \
      [format %.4f [get_property $path slack]] [format %.4f [data_delay $path]] \
      [format %.4f $rc_wire] $stage $names] \t]
    incr written
  }
}
close $paths
close $stages
if {$written == 0} {
  fail "no setup paths found"
}
puts "wire load: PASS, $written paths in [dict size $by_class] classes with [file tail $wires]"
