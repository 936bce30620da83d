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

# CLOCK PIN AND ROOT BUFFERS
# Each clock port drives a single buffer placed at its pin, which drives a root buffer at the
# centre of the clock's sinks, and the tree is built from the root buffer's output. The chip then
# sees one buffer input and a few microns of wire at the port, a load that no tree change moves.
# Without the root buffer the tree builder starts its branches at the pin buffer on the edge
# (trial T2: skew 389 ps, setup 0.2 ns worse after the tree). In 1.3 the pin drove the 879 um
# wire to the builder's root near the centre itself (107 fF).
set block [ord::get_db_block]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set core [$block getCoreArea]
set inset [dbu [expr {2 * $row_height}]]

proc insert_clock_buffer {net name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_pin_buffer] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells $name]
  puts [format "%s: %s at (%.1f, %.1f)" [$net getName] $name [microns $x] [microns $y]]
  return $output
}

set clock_buffers {}
foreach port {clk_pix clk_fab} {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [pin_center $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr sinks
    }
  }
  set pin_box [$bterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
  set pin_net [insert_clock_buffer $port_net ${port}_pin_buffer $x $y]
  insert_clock_buffer $pin_net ${port}_root_buffer [expr {round($sum_x / $sinks)}] [expr {round($sum_y / $sinks)}]
  lappend clock_buffers ${port}_pin_buffer ${port}_root_buffer
}
global_connect
detailed_placement
foreach name $clock_buffers {
  [$block findInst $name] setPlacementStatus FIRM
}

# CLOCK TREES
# From here on the estimates follow the extraction rules, so that the tree is balanced on the
# wires that it will get. On the flow's own wire values (Metal4) the tree met 0.32 ns of skew
# before routing and 0.54 ns once extracted: the clock nets route mostly on Metal2 and Metal3.
# Design repair above keeps the flow's values, on which it splits every long net; on the rules'
# estimates it left the crossing inputs as single 1.8 mm wires from one buffer at the west edge.
use_extraction_rules $rc_rules
estimate_parasitics -placement

# The sink clusters are driven by the two smaller buffers. On the rules' estimates the builder
# drove 304 of the 1,092 clk_pix clusters with sg13g2_buf_8 and only 22 with sg13g2_buf_2, where
# 1.0 had 92 and 417, and the crossing flops' 34 clusters with sg13g2_buf_8 where 1.0 had
# sg13g2_buf_4: 0.7 mW more in the trees at virus load.
# Left to the libraries' pace, the leaves aim at 94 ps at the registers and hold six sinks on
# average. At 0.13 ns and clusters up to 200 um wide they fill up to the fanout limit, and the
# trees need 87 buffers fewer and a level less on most paths (run S11 against S9).
clock_tree_synthesis -buf_list $cts_buffers -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew \
  -sink_clustering_buffer $cts_leaf_buffers -max_slew $cts_max_slew -sink_clustering_max_diameter $cts_cluster_diameter

# FABRIC TREE LEAVES
# The crossing flops stand packed in their two regions, so each cluster of the fabric tree spans
# a few microns, and sg13g2_buf_2 drives it. The builder picks sg13g2_buf_4, which draws about a
# fifth more at 125 MHz with every crossing bit toggling. All leaves change alike, so the tree
# stays balanced.
# The leaves are found as the drivers of the fabric flops' clock pins, since their names follow
# the root net's: in 1.4 a match on the old names found none and left 23 leaves as they were.
set fabric_leaves [dict create]
foreach pin [all_registers -clock clk_fab -clock_pins] {
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    dict set fabric_leaves [get_full_name [get_cells -of_objects $driver]] 1
  }
}
if {[dict size $fabric_leaves] == 0} {
  error "fabric tree: no leaf drivers found"
}
set changed 0
foreach leaf [dict keys $fabric_leaves] {
  if {[get_property [get_cells $leaf] ref_name] eq "sg13g2_buf_4"} {
    replace_cell $leaf sg13g2_buf_2
    incr changed
  }
}
puts "fabric tree: $changed of [dict size $fabric_leaves] leaf drivers changed to sg13g2_buf_2"

# ROOT PATH
# From each clock port the tree runs through single buffers until its first branch.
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

# SCAN ORDER
# The chains were stitched by location before the tree existed, so neighbours in a chain can
# hang on distant leaves, and the shift path between them then needs hold padding. Each chain
# keeps its flops and is ordered again along its clock tree, so that consecutive flops share a
# leaf or hang on sibling leaves and the whole common path of their clocks counts for hold.
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne [$::db findMaster $::antenna_diode]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc inst_y {inst} {
  set box [$inst getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Chain order from the stitching: from scan_in through each flop's SCD, across any buffer
# that repair put on a link.
proc scan_data_load {net} {
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" || [string match scan_out_buffer_* [$inst getName]]} {
          return $inst
        }
        if {[regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]} {
          lappend next [output_net $inst]
        }
      }
    }
    set frontier $next
  }
  error "[$net getName] reaches no scan data pin"
}

proc chain_flops {index} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while {1} {
    set inst [scan_data_load $net]
    if {[string match scan_out_buffer_* [$inst getName]]} {
      return $flops
    }
    lappend flops $inst
    set net [[$inst findITerm Q] getNet]
  }
}

proc link_relations {chain leaf_of} {
  set same 0
  set sibling 0
  set other 0
  set length 0.0
  foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
    set leaf_from [dict get $leaf_of [$from getName]]
    set leaf_to [dict get $leaf_of [$to getName]]
    if {$leaf_from eq $leaf_to} {
      incr same
    } elseif {[clock_parent $leaf_from] eq [clock_parent $leaf_to]} {
      incr sibling
    } else {
      incr other
    }
    lassign [$from getLocation] x0 y0
    lassign [$to getLocation] x1 y1
    set length [expr {$length + [microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]}]
  }
  return [list $same $sibling $other $length]
}

proc clock_parent {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set input [[$iterm getInst] findITerm A]
      if {$input eq "NULL"} {
        set input [[$iterm getInst] findITerm CLK]
      }
      return [[$input getNet] getName]
    }
  }
  return ""
}

set db [ord::get_db]
set leaf_of [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    dict set leaf_of [$inst getName] [[[$inst findITerm CLK] getNet] getName]
  }
}

# Tree order of one chain: from the scan input, the walk takes at each net of the tree the
# nearest branch that holds flops of the chain, and within a leaf the nearest flop.
proc net_path {net_name} {
  if {![info exists ::net_paths($net_name)]} {
    set parent [clock_parent $net_name]
    set ::net_paths($net_name) [expr {$parent eq "" ? [list $net_name] : [concat [net_path $parent] [list $net_name]]}]
  }
  return $::net_paths($net_name)
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc nearest {items here} {
  set best ""
  set best_distance inf
  foreach {item place} $items {
    set d [distance $place $here]
    if {$d < $best_distance} {
      set best $item
      set best_distance $d
    }
  }
  return $best
}

proc walk_branch {net} {
  set order {}
  if {[dict exists $::branch_flops $net]} {
    set remaining {}
    foreach flop [dict get $::branch_flops $net] {
      lappend remaining $flop [$flop getLocation]
    }
    while {[llength $remaining] > 0} {
      set flop [nearest $remaining $::here]
      lappend order $flop
      set ::here [dict get $remaining $flop]
      dict unset remaining $flop
    }
  }
  set remaining {}
  foreach child [dict get $::branch_children $net] {
    lappend remaining $child [dict get $::branch_center $child]
  }
  while {[llength $remaining] > 0} {
    set child [nearest $remaining $::here]
    lappend order {*}[walk_branch $child]
    dict unset remaining $child
  }
  return $order
}

proc tree_order {chain start} {
  set ::branch_flops [dict create]
  set ::branch_children [dict create]
  set sums [dict create]
  foreach flop $chain {
    set path [net_path [dict get $::leaf_of [$flop getName]]]
    dict lappend ::branch_flops [lindex $path end] $flop
    lassign [$flop getLocation] x y
    set parent ""
    foreach net $path {
      if {![dict exists $::branch_children $net]} {
        dict set ::branch_children $net {}
        dict set sums $net {0 0 0}
        if {$parent ne ""} {
          dict lappend ::branch_children $parent $net
        }
      }
      lassign [dict get $sums $net] sx sy count
      dict set sums $net [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$count + 1}]]
      set parent $net
    }
  }
  set ::branch_center [dict create]
  dict for {net sum} $sums {
    lassign $sum sx sy count
    dict set ::branch_center $net [list [expr {$sx / $count}] [expr {$sy / $count}]]
  }
  set ::here $start
  return [walk_branch [lindex [net_path [dict get $::leaf_of [[lindex $chain 0] getName]]] 0]]
}

set chain_report [open $build/cts/chains.rpt w]
puts $chain_report [format "%-5s %6s  %-20s  %-20s  %6s  %s" chain flops "links before" "links after" "to pin" "last flop"]
puts $chain_report [format "%-5s %6s  %-20s  %-20s  %6s" "" "" "leaf/sibling/other" "leaf/sibling/other" "um"]
set index 0
set orphans {}
while {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {
  set chain [chain_flops $index]
  set before [link_relations $chain $leaf_of]
  set in_box [[$block findBTerm "scan_in\[$index\]"] getBBox]
  set out_box [[$block findBTerm "scan_out\[$index\]"] getBBox]
  set out_pin [list [$out_box xMin] [$out_box yMin]]
  set ordered [end_clear_of_synchronizers [tree_order $chain [list [$in_box xMin] [$in_box yMin]]]]
  if {[llength $ordered] != [llength $chain]} {
    error "chain $index: the tree order holds [llength $ordered] of [llength $chain] flops"
  }

  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach flop $ordered {
    set scan_data [$flop findITerm SCD]
    set old [$scan_data getNet]
    $scan_data disconnect
    $scan_data connect $previous
    lappend orphans $old
    set previous [[$flop findITerm Q] getNet]
  }
  set out_buffer [$block findInst "scan_out_buffer_$index"]
  set out_input [$out_buffer findITerm A]
  lappend orphans [$out_input getNet]
  $out_input disconnect
  $out_input connect $previous
  $out_buffer setLocation {*}[[lindex $ordered end] getLocation]

  set after [link_relations $ordered $leaf_of]
  set tail [microns [distance [[lindex $ordered end] getLocation] $out_pin]]
  puts $chain_report [format "%-5d %6d  %-20s  %-20s  %6.0f  %s" $index [llength $ordered] \
    [format "%d/%d/%d %.0f um" {*}$before] [format "%d/%d/%d %.0f um" {*}$after] $tail [[lindex $ordered end] getName]]
  incr index
}
close $chain_report

# Buffers that only served an old link are taken out.
set removed 0
while {[llength $orphans] > 0} {
  set next {}
  foreach net $orphans {
    if {[llength [clock_loads $net]] > 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]} {
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        lappend next $input
        incr removed
      }
    }
  }
  set orphans $next
}
puts "scan order: $index chains ordered along the clock trees, $removed buffers of old links removed"
puts [exec cat $build/cts/chains.rpt]

# TIMING REPAIR
# The port budgets follow the tree once it is built, so the constraints are read again. The
# test pins take a delay from each clock with -add_delay, so the ideal ones go first.
set ::clock_tree_built 1
foreach clock {clk_pix clk_fab} {
  unset_input_delay -clock $clock [get_ports {scan_en test_mode}]
}
read_checked_sdc $flow_sdc
hold_margin_by_class
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# Setup repair on the rules' estimates takes repeaters off long nets (4,029 in one run), which
# left each crossing input as a 1.6 mm wire from one buffer near the west pins. Their switching
# current then all enters at the edge, and the drop there rose from 2.9 to 7.2 mV at virus load.
# Design repair splits the long nets again before hold is repaired.
repair_design -max_wire_length $max_wire_length -slew_margin $limit_margin -cap_margin $limit_margin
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
