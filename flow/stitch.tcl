source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $build/place/$top.odb

set block [ord::get_db_block]
set db [ord::get_db]

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# CLOCK DOMAINS
# A flop's clock is traced back through clock gates and buffers to its port.
array set net_clock {}
proc clock_port {net} {
  global net_clock
  set name [$net getName]
  if {[info exists net_clock($name)]} {
    return $net_clock($name)
  }
  set driver [net_driver $net]
  if {[lindex $driver 0] eq "port"} {
    set port [lindex $driver 1]
  } elseif {[lindex $driver 0] eq "pin"} {
    set inst [[lindex $driver 1] getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      set port [clock_port [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master]} {
      set port [clock_port [[$inst findITerm A] getNet]]
    } else {
      error "clock net $name is driven by [$inst getName] ($master)"
    }
  } else {
    error "clock net $name has no driver"
  }
  set net_clock($name) $port
  return $port
}

set flops(clk_pix) {}
set flops(clk_fab) {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![info exists flops($port)]} {
    error "flop [$inst getName] is clocked from $port"
  }
  set box [$inst getBBox]
  lappend flops($port) [list $inst [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [$box yMin]]]
}
puts "scan flops: [llength $flops(clk_pix)] on clk_pix, [llength $flops(clk_fab)] on clk_fab"

# CHAIN ORDER
# Flops are taken in bands from north to south, alternating west-east and east-west in
# successive bands, so that each chain runs from its scan_in pin on the north edge down
# to its scan_out pin on the south edge.
proc serpentine {entries} {
  set top [tcl::mathfunc::max {*}[lmap e $entries {lindex $e 2}]]
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y
    set band [expr {int(($top - $y) / $::scan_band)}]
    set along [expr {$band % 2 == 0 ? $x : -$x}]
    lappend keyed [list $band $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

set chains {}
set pixel [lsort -real -index 1 $flops(clk_pix)]
set count [llength $pixel]
for {set k 0} {$k < $scan_pixel_chains} {incr k} {
  set first [expr {$k * $count / $scan_pixel_chains}]
  set last [expr {($k + 1) * $count / $scan_pixel_chains - 1}]
  lappend chains [list clk_pix [end_clear_of_synchronizers [serpentine [lrange $pixel $first $last]]]]
}
lappend chains [list clk_fab [end_clear_of_synchronizers [serpentine $flops(clk_fab)]]]

# STITCHING
# The RTL ties every scan output low; that driver and its tie cell are replaced by a buffer
# from the last flop of the chain.
proc free_scan_output {net} {
  set driver [net_driver $net]
  if {[lindex $driver 0] ne "pin"} {
    error "[$net getName] has no cell driving it"
  }
  set inst [[lindex $driver 1] getInst]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_tie* $master]} {
    odb::dbInst_destroy $inst
    return
  }
  if {![string match sg13g2_buf_* $master]} {
    error "[$net getName] is driven by [$inst getName] ($master), not by a tie"
  }
  set input [[$inst findITerm A] getNet]
  set source [net_driver $input]
  if {[lindex $source 0] ne "pin" || ![string match sg13g2_tie* [[[[lindex $source 1] getInst] getMaster] getName]]} {
    error "[$net getName] is buffered from [$input getName], not from a tie"
  }
  odb::dbInst_destroy $inst
  if {[llength [$input getITerms]] == 1} {
    odb::dbInst_destroy [[lindex $source 1] getInst]
    odb::dbNet_destroy $input
  }
}

set report [open $build/stitch/chains.rpt w]
puts $report [format "%-5s %-8s %6s  %s" chain clock flops "last flop"]
set index 0
foreach entry $chains {
  lassign $entry clock chain
  set previous [port_net "scan_in\[$index\]"]
  foreach flop $chain {
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [output_net $flop Q]
  }
  set out_net [port_net "scan_out\[$index\]"]
  free_scan_output $out_net
  set buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  set last [lindex $chain end]
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
  puts $report [format "%-5d %-8s %6d  %s" $index $clock [llength $chain] [$last getName]]
  incr index
}
close $report

# SCAN ENABLE TREE
# Each group of loads gets a buffer at its centre; the buffers' inputs then form the next
# level, until the port drives a single group.
set enable_net [port_net scan_en]
set loads [lmap iterm [$enable_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set buffer_master [$db findMaster $scan_enable_buffer]
set level 0
set buffers 0
while {[llength $loads] > $scan_enable_fanout} {
  set next {}
  set group_index 0
  foreach group [split_groups $loads $scan_enable_fanout] {
    set name "scan_en_l${level}_$group_index"
    set net [odb::dbNet_create $block "${name}_net"]
    foreach pin $group {
      $pin disconnect
      $pin connect $net
    }
    set buffer [odb::dbInst_create $block $buffer_master $name]
    [$buffer findITerm X] connect $net
    set x [expr {round([tcl::mathfunc::double [expr [join [lmap p $group {lindex [pin_center $p] 0}] +]]] / [llength $group])}]
    set y [expr {round([tcl::mathfunc::double [expr [join [lmap p $group {lindex [pin_center $p] 1}] +]]] / [llength $group])}]
    $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    lappend next [$buffer findITerm A]
    incr group_index
    incr buffers
  }
  set loads $next
  incr level
}
foreach pin $loads {
  $pin disconnect
  $pin connect $enable_net
}
puts "scan_en: $buffers buffers added in $level levels"

# The tree as it stands, with any buffers that placement's repair put in before.
set frontier [list $enable_net]
set depth 0
set tree_buffers 0
set enables 0
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
        incr tree_buffers
      } else {
        incr enables
      }
    }
  }
  set frontier $next
  incr depth
}
puts "scan_en tree: $tree_buffers buffers and inverters, $depth levels, $enables enable pins"

global_connect
check_supply_pins

write_db $build/stitch/$top.odb
