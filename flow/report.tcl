source [file join [file dirname [info script]] common.tcl]

# One session a mode and corner, as sign-off times them: with several corners loaded, port
# budgets and latencies mix them.
set stage $::env(FLOW_STAGE)
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
set sdc [dict get $mode_sdcs $mode]

read_corner_libraries [list $corner]
read_db $build/$stage/$top.odb
set spef $build/$stage/${top}_$corner.spef
if {[file exists $spef]} {
  read_spef $spef
  set wires "extracted wires"
} else {
  set_wire_parasitics
  estimate_parasitics -placement
  set wires "estimated wires"
}
set ::clock_tree_built 1
read_checked_sdc $sdc

set out $build/$stage/timing
file mkdir $out
set name ${mode}_$corner
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $out/setup_$name.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $out/hold_$name.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits_$name.rpt

# CLOCK ARRIVALS
# Latency of the rising edge at every flop and SRAM clock pin, midway between the early and
# late arrival, so that the derates cancel.
proc arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 4 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text - early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return {}
}

utl::teeFileBegin $out/slack_$name.rpt
puts "mode $mode, corner $corner, $stage, $wires, propagated clocks"
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
foreach clock {clk_pix clk_fab} {
  # The SRAM clock pins are among the registers' clock pins already.
  set pins [all_registers -clock $clock -clock_pins -edge_triggered]
  set macros 0
  foreach pin $pins {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
      incr macros
    }
  }
  set latencies {}
  foreach pin $pins {
    set time [arrival $pin $clock]
    if {$time ne {}} {
      lappend latencies $time
    }
  }
  if {[llength $latencies] == 0} {
    error "no arrival of $clock found at its registers"
  }
  set least [tcl::mathfunc::min {*}$latencies]
  set most [tcl::mathfunc::max {*}$latencies]
  puts [format "clock %s sinks %d (%d SRAMs) latency %.3f .. %.3f ns skew %.3f ns" \
    $clock [llength $latencies] $macros $least $most [expr {$most - $least}]]
}
utl::teeFileEnd
