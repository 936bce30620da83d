source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] timing_session.tcl]

proc fail {message} {
  puts "chain ends: FAIL, $message"
  exit 1
}

# INPUTS
require_env {CHECK_CORNER CHECK_DB CHECK_SPEF CHECK_CHAINS CHECK_REPORT}
set corner $::env(CHECK_CORNER)
set checks {slow {max setup} fast {min hold}}
if {![dict exists $checks $corner]} {
  fail "corner $corner is not one of [dict keys $checks]"
}
lassign [dict get $checks $corner] side check
require_files database $::env(CHECK_DB) parasitics $::env(CHECK_SPEF) "chain report" $::env(CHECK_CHAINS)
set sdc [shift_sdc]
require_files constraints $sdc

# VIEWS AND DATABASE
lassign [dict get $corner_views $corner] cell_view macro_view
set libs [list $views/lib/sg13g2_stdcell_$cell_view.lib]
foreach master $macro_masters {
  lappend libs $views/lib/${master}_$macro_view.lib
}
foreach lib $libs {
  if {![file isfile $lib]} {
    fail "no Liberty $lib"
  }
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CHAIN REPORT
# Chain, flop count and last flop as the clock tree stage ordered them; the walk below must
# find the same.
set listed {}
set handle [open $::env(CHECK_CHAINS)]
foreach text [split [read $handle] \n] {
  if {[regexp {^(\d+)\s+(\d+)\s+.*\s(\d+)\s+(\S+)$} $text - index flops to_pin last]} {
    dict set listed $index [list $flops $to_pin $last]
  } elseif {[string trim $text] ne "" && ![regexp {^chain\s|^\s+leaf/sibling/other} $text]} {
    fail "[file tail $::env(CHECK_CHAINS)]: unparsed line '$text'"
  }
}
close $handle
if {[dict size $listed] == 0} {
  fail "no chain lines in $::env(CHECK_CHAINS)"
}

# NETLIST WALKS
proc repeater {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_[0-9]+$} [[$inst getMaster] getName]]
}

# Hold cells as the hold report counts them: the repair's hold<N> inserts and every delay cell.
proc hold_cell {inst} {
  return [expr {[regexp {^hold[0-9]+$} [$inst getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc clean {name} {
  return [string map {\\ {}} $name]
}

proc area {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  return [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $::dbu}]
}

# Scan loads of a net past any buffers, inverters and delay cells, each {flop INST cells nets}
# for an SCD pin or {port NAME cells nets} for a scan_out port. Functional branches end on other pins.
proc scan_loads {net} {
  set found {}
  set stack [list [list $net {} [list $net]]]
  set seen {}
  while {[llength $stack] > 0} {
    set stack [lassign $stack entry]
    lassign $entry net cells nets
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $cells $nets]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst $cells $nets]
      } elseif {[repeater $inst]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend stack [list $next [concat $cells [list $inst]] [concat $nets [list $next]]]
        }
      }
    }
  }
  return $found
}

# Wire of each net on a link, in um, split into nets that serve only the link and nets that
# also carry functional loads (the launching flop's Q net, as a rule).
proc link_wire {index cells target nets} {
  set own 0.0
  set shared 0.0
  foreach net $nets next [concat $cells [list $target]] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      fail "chain $index: net [clean [$net getName]] has no routed wire"
    }
    set length [expr {double([$wire getLength]) / $::dbu}]
    set others 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && $inst ne $next && [[$inst getMaster] getName] ne $::antenna_diode} {
        incr others
      }
    }
    if {$others > 0} {
      set shared [expr {$shared + $length}]
    } else {
      set own [expr {$own + $length}]
    }
  }
  return [list $own $shared]
}

# CHAINS
# Each link is {from cells target nets}: from is a flop or the scan_in port, target a flop or
# the scan_out port.
set chains {}
set index 0
while {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {$out_port eq "NULL"} {
    fail "chain $index has scan_in\[$index\] but no scan_out\[$index\]"
  }
  if {![dict exists $listed $index]} {
    fail "chain $index is not in [file tail $::env(CHECK_CHAINS)]"
  }
  set net [$in_port getNet]
  set from $in_port
  set links {}
  set flops {}
  while {1} {
    if {$net eq "NULL"} {
      fail "chain $index: [clean [$from getName]] drives no net"
    }
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      fail "chain $index: [clean [$from getName]] reaches [llength $loads] scan inputs, so the chain cannot be followed"
    }
    lassign [lindex $loads 0] kind target cells nets
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$index\]"} {
        fail "chain $index ends at $target"
      }
      lappend links [list $from $cells $out_port $nets]
      break
    }
    if {![string match sg13g2_sdf* [[$target getMaster] getName]]} {
      fail "chain $index: the SCD pin of [clean [$target getName]] is on a [[$target getMaster] getName]"
    }
    if {[dict exists $flops [$target getName]]} {
      fail "chain $index comes back to [clean [$target getName]]"
    }
    dict set flops [$target getName] 1
    lappend links [list $from $cells $target $nets]
    set from $target
    set net [[$target findITerm Q] getNet]
  }
  lassign [dict get $listed $index] listed_flops listed_to_pin listed_last
  set last [lindex $links end 0]
  if {[dict size $flops] != $listed_flops || [$last getName] ne $listed_last} {
    fail "chain $index: the netlist holds [dict size $flops] flops ending at [clean [$last getName]],\
      [file tail $::env(CHECK_CHAINS)] lists $listed_flops ending at [clean $listed_last]"
  }
  lappend chains [list $index $links $listed_to_pin]
  incr index
}
set expected [expr {$scan_pixel_chains + $scan_fabric_chains}]
if {[llength $chains] != $expected || [dict size $listed] != $expected} {
  fail "[llength $chains] chains in [file tail $::env(CHECK_DB)] and [dict size $listed] in\
    [file tail $::env(CHECK_CHAINS)], $expected expected"
}

# TIMING
# The shift constraints, with a timer warning taken as a failure because a port delay that
# matches nothing would leave the chain ends untimed.
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $sdc
set messages [utl::teeStringEnd]
set warnings [regexp -all -inline -line {^.*WARNING STA-[0-9]+.*$} $messages]
if {[llength $warnings] > 0} {
  fail "[file tail $sdc]: [llength $warnings] timer warnings, first: [lindex $warnings 0]"
}
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)
check_annotation $::env(CHECK_SPEF)

proc sta_pin {object pin} {
  if {[string match *dbBTerm* $object]} {
    return [get_ports [$object getName]]
  }
  return [get_pins [clean [$object getName]]/$pin]
}

proc slack {pin label} {
  set value [get_property $pin slack_$::side]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "$label has no $::check slack, so it is not timed"
  }
  return $value
}

# Latest (setup) or earliest (hold) data arrival of either edge.
proc arrival {pin} {
  set times [list [get_property $pin arrival_${::side}_rise] [get_property $pin arrival_${::side}_fall]]
  foreach time $times {
    if {![string is double -strict $time]} {
      fail "no arrival at [get_full_name $pin]"
    }
  }
  return [tcl::mathfunc::$::side {*}$times]
}

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count % 2} {
    return [lindex $sorted [expr {$count / 2}]]
  }
  return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

set fabric {}
foreach cell [all_registers -clock clk_fab -cells] {
  dict set fabric [get_full_name $cell] 1
}

# FIGURES
# Delay runs from the launching flop's clock pin (or the scan_in port) to the port (or the
# capturing flop's SCD pin), with the derates of the constraints.
proc end_figures {index link} {
  lassign $link from cells target nets
  set cell_area 0.0
  set hold 0
  set hold_area 0.0
  foreach inst $cells {
    set cell_area [expr {$cell_area + [area $inst]}]
    if {[hold_cell $inst]} {
      incr hold
      set hold_area [expr {$hold_area + [area $inst]}]
    }
  }
  lassign [link_wire $index $cells $target $nets] own shared
  if {[string match *dbBTerm* $from]} {
    set from_point [center [$from getBBox]]
    set to_point [center [[$target findITerm SCD] getBBox]]
    set end [sta_pin $target SCD]
    set delay [expr {[arrival $end] - [arrival [sta_pin $from {}]]}]
  } else {
    set from_point [center [[$from findITerm Q] getBBox]]
    if {[string match *dbBTerm* $target]} {
      set to_point [center [$target getBBox]]
      set end [sta_pin $target {}]
    } else {
      set to_point [center [[$target findITerm SCD] getBBox]]
      set end [sta_pin $target SCD]
    }
    set delay [expr {[arrival $end] - [get_property [sta_pin $from CLK] arrival_${::side}_rise]}]
  }
  return [dict create distance [distance $from_point $to_point] cells [llength $cells] area $cell_area \
    hold $hold hold_area $hold_area own $own shared $shared delay $delay \
    slack [slack $end "chain $index, [get_full_name $end]"]]
}

set rows {}
foreach chain $chains {
  lassign $chain index links listed_to_pin
  set first_link [lindex $links 0]
  set last_link [lindex $links end]
  set first [lindex $first_link 2]
  set last [lindex $last_link 0]
  set clock [expr {[dict exists $fabric [clean [$last getName]]] ? "clk_fab" : "clk_pix"}]
  set out [end_figures $index $last_link]
  set in [end_figures $index $first_link]

  set link_slacks {}
  set link_distances {}
  set link_cells 0
  set link_hold 0
  set link_area 0.0
  set worst_link {}
  foreach link [lrange $links 1 end-1] {
    lassign $link from cells target
    set value [slack [sta_pin $target SCD] "chain $index, [clean [$target getName]]/SCD"]
    lappend link_slacks $value
    if {$worst_link eq "" || $value < [lindex $worst_link 0]} {
      set worst_link [list $value [clean [$from getName]] [clean [$target getName]]]
    }
    lappend link_distances [distance [center [[$from findITerm Q] getBBox]] [center [[$target findITerm SCD] getBBox]]]
    incr link_cells [llength $cells]
    foreach inst $cells {
      set link_area [expr {$link_area + [area $inst]}]
      if {[hold_cell $inst]} {
        incr link_hold
      }
    }
  }

  # Where the pin or the chain end could go: the south edge below the last flop, and the flop
  # of the chain nearest to the present pin.
  set last_y [lindex [center [[$last findITerm Q] getBBox]] 1]
  set die [$block getDieArea]
  set below [expr {($last_y - [$die yMin]) / $dbu}]
  set pin_point [center [[lindex $last_link 2] getBBox]]
  set nearest {}
  foreach link [lrange $links 1 end] {
    set flop [lindex $link 0]
    set gap [distance [center [[$flop findITerm Q] getBBox]] $pin_point]
    if {$nearest eq "" || $gap < [lindex $nearest 0]} {
      set nearest [list $gap [clean [$flop getName]]]
    }
  }

  lappend rows [dict create index $index clock $clock first [clean [$first getName]] last [clean [$last getName]] \
    flops [expr {[llength $links] - 1}] listed_to_pin $listed_to_pin out $out in $in \
    out_cells [lindex $last_link 1] in_cells [lindex $first_link 1] \
    links [llength $link_slacks] worst [tcl::mathfunc::min {*}$link_slacks] median [median $link_slacks] \
    worst_link $worst_link link_distance [median $link_distances] link_cells $link_cells link_hold $link_hold \
    link_area $link_area below $below nearest $nearest]
}

# Standard cells without fillers and decaps, and the routed signal and clock wire, for scale.
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
    set logic_area [expr {$logic_area + [area $inst]}]
  }
}
set all_wire 0.0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    set all_wire [expr {$all_wire + double([$wire getLength]) / $dbu}]
  }
}

# REPORT
set report_file [open $::env(CHECK_REPORT) w]
proc line {text} {
  puts $::report_file $text
  puts $text
}

proc cell_list {cells} {
  if {[llength $cells] == 0} {
    return "none"
  }
  return [join [lmap inst $cells {format "%s %s" [clean [$inst getName]] [[$inst getMaster] getName]}] ", "]
}

line "chain ends of [file tail $::env(CHECK_DB)] by scripts/chain_ends.tcl, $corner corner, $check,\
  [file tail $::env(CHECK_SPEF)], [file tail $sdc], chains checked against [file tail $::env(CHECK_CHAINS)]"
line "distance is Manhattan between pin centres; cells are the buffers, inverters and delay cells on the path, port"
line "buffer included; own wire is the routed length of the nets that serve only the path, Q net the whole routed"
line "net of the launching flop, functional branches included; delay and slack carry the derates of the constraints"
line ""
line "scan_out side, from the last flop's CLK pin to scan_out\[i\] ($check)"
line [format "%5s %-8s %8s %8s %5s %4s %8s %8s %8s %8s %8s  %s" chain clock "dist um" "stage um" cells hold \
  "area um2" "own um" "Q net um" "delay ns" "slack ns" "last flop"]
set totals {cells 0 hold 0 area 0.0 hold_area 0.0 own 0.0 shared 0.0}
foreach row $rows {
  set out [dict get $row out]
  line [format "%5d %-8s %8.0f %8s %5d %4d %8.1f %8.0f %8.0f %8.3f %8.3f  %s" [dict get $row index] [dict get $row clock] \
    [dict get $out distance] [dict get $row listed_to_pin] [dict get $out cells] [dict get $out hold] \
    [dict get $out area] [dict get $out own] [dict get $out shared] [dict get $out delay] [dict get $out slack] \
    [dict get $row last]]
  foreach key [dict keys $totals] {
    dict set totals $key [expr {[dict get $totals $key] + [dict get $out $key]}]
  }
}
line [format "%-14s %8s %8s %5d %4d %8.1f %8.0f %8.0f" total "" "" [dict get $totals cells] [dict get $totals hold] \
  [dict get $totals area] [dict get $totals own] [dict get $totals shared]]
line [format "hold cells %.1f um2; standard cells without fillers and decaps %.0f um2, of which the paths take %.3f%%" \
  [dict get $totals hold_area] $logic_area [expr {100.0 * [dict get $totals area] / $logic_area}]]
line [format "routed signal and clock wire %.1f mm, of which the paths' own wire takes %.3f%%" \
  [expr {$all_wire / 1000.0}] [expr {100.0 * [dict get $totals own] / $all_wire}]]

line ""
line "scan_in side, from scan_in\[i\] to the first flop's SCD pin ($check)"
line [format "%5s %8s %5s %4s %8s %8s %8s %8s  %s" chain "dist um" cells hold "area um2" "own um" \
  "delay ns" "slack ns" "first flop"]
set totals {cells 0 hold 0 area 0.0 own 0.0}
foreach row $rows {
  set in [dict get $row in]
  line [format "%5d %8.0f %5d %4d %8.1f %8.0f %8.3f %8.3f  %s" [dict get $row index] [dict get $in distance] \
    [dict get $in cells] [dict get $in hold] [dict get $in area] [dict get $in own] [dict get $in delay] \
    [dict get $in slack] [dict get $row first]]
  foreach key [dict keys $totals] {
    dict set totals $key [expr {[dict get $totals $key] + [dict get $in $key]}]
  }
}
line [format "%-14s %5d %4d %8.1f %8.0f" total [dict get $totals cells] [dict get $totals hold] \
  [dict get $totals area] [dict get $totals own]]

line ""
line "links between flops of a chain, slack at the capturing SCD pins ($check)"
line [format "%5s %6s %9s %9s %9s %6s %5s %9s  %s" chain links "worst ns" "median ns" "median um" cells hold \
  "area um2" "worst link"]
foreach row $rows {
  lassign [dict get $row worst_link] value from to
  line [format "%5d %6d %9.3f %9.3f %9.1f %6d %5d %9.1f  %s -> %s" [dict get $row index] [dict get $row links] \
    [dict get $row worst] [dict get $row median] [dict get $row link_distance] [dict get $row link_cells] \
    [dict get $row link_hold] [dict get $row link_area] $from $to]
}

line ""
line "closer ends: the last flop's height above the south edge (the least distance to a south pin), and the flop"
line "of the chain nearest to the present scan_out pin"
line [format "%5s %8s %10s %10s  %s" chain "dist um" "height um" "nearest um" "nearest flop"]
foreach row $rows {
  lassign [dict get $row nearest] gap flop
  line [format "%5d %8.0f %10.0f %10.0f  %s" [dict get $row index] [dict get [dict get $row out] distance] \
    [dict get $row below] $gap $flop]
}

line ""
line "cells on the end paths, from the flop or port outwards"
foreach row $rows {
  line [format "%5d out: %s" [dict get $row index] [cell_list [dict get $row out_cells]]]
  line [format "%5s in:  %s" "" [cell_list [dict get $row in_cells]]]
}
close $report_file
puts "chain ends: done, [llength $rows] chains, $corner corner"
