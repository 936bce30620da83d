source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] timing_session.tcl]

proc fail {message} {
  puts "slack table: FAIL, $message"
  exit 1
}

# INPUTS
require_env {CHECK_MODE CHECK_CORNER CHECK_DB CHECK_SPEF CHECK_TABLE}
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set sdcs $mode_sdcs
if {![dict exists $sdcs $mode]} {
  fail "mode $mode is not one of [dict keys $sdcs]"
}
if {![dict exists $corner_views $corner]} {
  fail "corner $corner is not one of [dict keys $corner_views]"
}
foreach name {CHECK_DB CHECK_SPEF} {
  if {![file isfile $::env($name)]} {
    fail "no file $::env($name) for $name"
  }
}

# DESIGN AND PARASITICS
if {[catch {
  read_corner_libraries [list $corner]
  read_db $::env(CHECK_DB)
  set ::clock_tree_built 1
  read_checked_sdc [dict get $sdcs $mode]
  read_spef $::env(CHECK_SPEF)
} message]} {
  fail $message
}

check_annotation $::env(CHECK_SPEF)

# WORST PATH AT EVERY ENDPOINT
# The group count is far above the design's endpoints, so that no group is cut short. An
# endpoint in two path groups comes back once from each, and the worse one is kept.
set table [open $::env(CHECK_TABLE) w]
puts $table [join {endpoint check slack_ns startpoint} \t]
set found {}
foreach {delay check} {max setup min hold} {
  set worst {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 \
                  -unique_paths_to_endpoint] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      fail "$check slack '$slack' at $endpoint is no number"
    }
    if {![dict exists $worst $endpoint] || $slack < [lindex [dict get $worst $endpoint] 0]} {
      dict set worst $endpoint [list $slack [get_full_name [get_property $path startpoint]]]
    }
  }
  dict for {endpoint entry} $worst {
    lassign $entry slack startpoint
    puts $table [join [list $endpoint $check [format %.6f $slack] $startpoint] \t]
  }
  dict set found $check [dict size $worst]
}
close $table

# TRACED ENDPOINTS
# The worst path to each endpoint that the sign-off table names as the worst of its class, with
# its data path split into cell and wire delay. A point's arrival less the one before it is a
# cell delay where the point is a cell output, and a wire delay elsewhere.
if {[info exists ::env(CHECK_TRACE)]} {
  set wanted [dict create]
  set names [open $::env(CHECK_TRACE)]
  foreach name [split [string trim [read $names]] \n] {
    dict set wanted $name 1
  }
  close $names
  set pins {}
  foreach pin [sta::endpoints] {
    set name [regsub -all {\\(.)} [get_full_name $pin] {\1}]
    if {[dict exists $wanted $name]} {
      lappend pins $pin
      dict unset wanted $name
    }
  }
  if {[dict size $wanted] > 0} {
    fail "[dict size $wanted] endpoints to trace are not in the design, first [lindex [dict keys $wanted] 0]"
  }

  set trace [open [file rootname $::env(CHECK_TABLE)]_paths.tsv w]
  puts $trace [join {endpoint startpoint start_cell end_cell slack_ns depth launch_ns cell_ns wire_ns arrival_ns required_ns} \t]
  foreach path [find_timing_paths -path_delay max -to $pins -group_path_count 10000000 -endpoint_path_count 1 \
                  -unique_paths_to_endpoint] {
    set points [get_property $path points]
    set first [get_property [lindex $points 0] pin]
    set launch [get_property [lindex $points 0] arrival]
    set arrival [get_property [lindex $points end] arrival]
    set previous $launch
    set cell_delay 0.0
    set levels 0
    foreach point [lrange $points 1 end] {
      set pin [get_property $point pin]
      set time [get_property $point arrival]
      if {[get_ports -quiet [get_full_name $pin]] eq {} && [get_property $pin direction] eq "output"} {
        set cell_delay [expr {$cell_delay + $time - $previous}]
        incr levels
      }
      set previous $time
    }
    # A path from a register's clock pin counts the clock-to-output arc as a cell, not a level.
    if {[get_ports -quiet [get_full_name $first]] eq {} && [get_property $first direction] eq "input"} {
      incr levels -1
    }
    set ends {}
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
      set port [expr {[get_ports -quiet [get_full_name $pin]] ne {}}]
      lappend ends [get_full_name $pin] [expr {$port ? "port" : [get_property [get_cells -of_objects $pin] ref_name]}]
    }
    lassign $ends start start_cell end end_cell
    puts $trace [join [list $end $start $start_cell $end_cell [format %.4f [get_property $path slack]] $levels \
      [format %.4f $launch] [format %.4f $cell_delay] [format %.4f [expr {$arrival - $launch - $cell_delay}]] \
      [format %.4f $arrival] [format %.4f [get_property [lindex $points end] required]]] \t]
  }
  close $trace
  puts "traced paths: [llength $pins] endpoints in [file tail [file rootname $::env(CHECK_TABLE)]_paths.tsv]"
}

# COVERAGE
# Every endpoint with a finite slack must have a row. An unconstrained one reads INF, which Tcl
# takes for a number.
foreach {delay check} {max setup min hold} {
  set timed 0
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_$delay]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
      incr timed
    }
  }
  if {$timed == 0 || [dict get $found $check] == 0} {
    fail "no $check endpoints in $mode at the $corner corner"
  }
  if {$timed != [dict get $found $check]} {
    fail "$timed endpoints have a $check slack, but [dict get $found $check] paths were found"
  }
}
puts "slack table: PASS, $mode $corner, [dict get $found setup] setup and [dict get $found hold] hold endpoints\
  with [file tail $::env(CHECK_SPEF)]"
