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

# WORST SETUP PATHS
# At the slow corner of a functional mode, every setup endpoint below the routed margin plus 0.2 ns,
# with its path split into clock, cell and wire delay, so that a gap to sign-off can be traced to
# its part.
if {$mode ne "shift" && $corner eq "slow"} {
  write_endpoint_table [file rootname $::env(CHECK_TABLE)]_paths.tsv [expr {$routed_setup_margin + 0.2}]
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
