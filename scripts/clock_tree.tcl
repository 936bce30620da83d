source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] timing_session.tcl]

# The specification's clk_pix targets, and the skew bound on clk_fab with both crossing stages
# at their edges, in ns.
set skew_limit 0.6
set insertion_limit 3.0
set fabric_skew_limit 0.15

set corner $::env(CLOCK_CORNER)
set wires [read_clock_corner]

# ARRIVALS
# Every register and macro clock pin of a clock, with the late arrival of its rising edge,
# measured from the clock's own edge at its port.
proc arrivals {clock pins} {
  set port_arrival [get_property [get_ports $clock] arrival_max_rise]
  set found {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "$clock: no arrival at [get_full_name $pin]"
    }
    lappend found [list [get_full_name $pin] [expr {$arrival - $port_arrival}]]
  }
  if {[llength $found] == 0} {
    error "$clock: no register clock pins"
  }
  return [lsort -real -index 1 $found]
}

# Port registers take data straight from an input port or drive an output port of the
# clock's interface, through logic only.
proc port_registers {clock inputs outputs} {
  set cells {}
  foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only -flat] {
    lappend cells [get_full_name [get_cells -of_objects $pin]]
  }
  foreach pin [get_fanin -to [get_ports $outputs] -startpoints_only -flat] {
    if {[get_property $pin is_port]} {
      continue
    }
    lappend cells [get_full_name [get_cells -of_objects $pin]]
  }
  set cells [lsort -unique $cells]
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_full_name [get_cells -of_objects $pin]] in $cells} {
      lappend pins $pin
    }
  }
  return $pins
}

set interfaces [dict create \
  clk_pix {{s_axis_tdata s_axis_tvalid s_axis_tlast s_axis_tuser m_axis_tready}
           {m_axis_tdata m_axis_tvalid m_axis_tlast m_axis_tuser s_axis_tready}} \
  clk_fab {{cross_in} {cross_out}}]

# REPORT
set report_file [open $::env(CLOCK_REPORT) w]
proc line {text} {
  puts $::report_file $text
  puts $text
}

line "corner $corner, [file tail $::env(CLOCK_DB)], $wires"
line [format "%-8s %6s %6s %9s %9s %9s %6s %11s  %s" clock sinks macros "first ns" "last ns" "skew ns" "port" \
  "spread ns" verdict]
set misses 0
dict for {clock ports} $interfaces {
  set pins [all_registers -clock $clock -clock_pins]
  set macros 0
  foreach pin $pins {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
      incr macros
    }
  }
  if {$clock eq "clk_pix" && $macros != [llength [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]]} {
    error "clk_pix reaches $macros of the macros"
  }
  set sinks [arrivals $clock $pins]
  set first [lindex $sinks 0]
  set last [lindex $sinks end]
  set skew [expr {[lindex $last 1] - [lindex $first 1]}]
  set insertion [lindex $last 1]

  set port_sinks [arrivals $clock [port_registers $clock {*}$ports]]
  set spread [expr {[lindex $port_sinks end 1] - [lindex $port_sinks 0 1]}]

  if {$clock eq "clk_pix"} {
    set verdict {}
    lappend verdict [expr {$skew <= $skew_limit ? "skew met" : "SKEW MISSED"}]
    lappend verdict [expr {$insertion <= $insertion_limit ? "insertion met" : "INSERTION MISSED"}]
    if {$skew > $skew_limit || $insertion > $insertion_limit} {
      incr misses
    }
    set verdict [join $verdict ", "]
  } else {
    set verdict [expr {$skew <= $fabric_skew_limit ? "skew met" : "SKEW MISSED"}]
    if {$skew > $fabric_skew_limit} {
      incr misses
    }
  }
  line [format "%-8s %6d %6d %9.3f %9.3f %9.3f %6d %11.3f  %s" $clock [llength $sinks] $macros [lindex $first 1] \
    $insertion $skew [llength $port_sinks] $spread $verdict]
  line [format "         first  %s" [lindex $first 0]]
  line [format "         last   %s" [lindex $last 0]]
}
line "targets: clk_pix skew $skew_limit ns, insertion $insertion_limit ns; clk_fab skew $fabric_skew_limit ns"
close $report_file

if {$misses > 0} {
  puts "clock tree, $corner corner: FAIL"
  exit 1
}
puts "clock tree, $corner corner: PASS"
