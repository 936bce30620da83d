source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] timing_session.tcl]

set corner $::env(CLOCK_CORNER)
read_clock_corner

set block [ord::get_db_block]
set clock $::env(CLOCK_NAME)
set port_arrival [get_property [get_ports $clock] arrival_max_rise]

proc arrival {name} {
  set value [get_property [get_pins $name] arrival_max_rise]
  if {![string is double -strict $value]} {
    error "no arrival at $name"
  }
  return [expr {$value - $::port_arrival}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# TREE WALK
# Nets of the tree level by level from the port; buffers, inverters and clock gates pass the
# clock on, every other load is a sink.
set sinks [open $::env(CLOCK_SINKS) w]
puts $sinks "pin,kind,x,y,arrival_ns,leaf_net,leaf_driver,driver_x,driver_y,level,gated,parent_net"
set nets [open $::env(CLOCK_NETS) w]
puts $nets "net,level,driver,driver_cell,loads,sinks,driver_x,driver_y,driver_arrival_ns,first_load_ns,last_load_ns,parent_net,gated,hpwl_um"

set frontier [list [list [[$block findBTerm $clock] getNet] 0 "" 0]]
while {[llength $frontier] > 0} {
  set next {}
  foreach entry $frontier {
    lassign $entry net level parent gated
    set driver ""
    set driver_cell port
    set driver_x 0.0
    set driver_y 0.0
    set driver_arrival 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        set driver [$inst getName]
        set driver_cell [[$inst getMaster] getName]
        lassign [center $inst] driver_x driver_y
        set driver_arrival [arrival "$driver/[[$iterm getMTerm] getName]"]
      }
    }
    set load_arrivals {}
    set sink_count 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {$master eq $::antenna_diode} {
        continue
      }
      if {[get_property [get_pins $pin] is_register_clock]} {
        set value [arrival $pin]
        lappend load_arrivals $value
        set kind [expr {[string match RM_IHPSG13_* $master] ? "sram" : "flop"}]
        lassign [center $inst] x y
        puts $sinks [format "%s,%s,%.2f,%.2f,%.4f,%s,%s,%.2f,%.2f,%d,%d,%s" $pin $kind $x $y $value \
          [$net getName] $driver $driver_x $driver_y $level $gated $parent]
        incr sink_count
        continue
      }
      if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master] || $master eq "sg13g2_slgcp_1"} {
        if {[[$iterm getMTerm] getName] ni {A CLK}} {
          continue
        }
        lappend load_arrivals [arrival $pin]
        set output [output_iterm $inst]
        if {$output ne ""} {
          lappend next [list [$output getNet] [expr {$level + 1}] [$net getName] \
            [expr {$gated || $master eq "sg13g2_slgcp_1"}]]
        }
        continue
      }
      error "clock net [$net getName] reaches $pin ($master)"
    }
    set sorted [lsort -real $load_arrivals]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [center [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [microns [$box xMin]]
      lappend ys [microns [$box yMin]]
    }
    set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    puts $nets [format "%s,%d,%s,%s,%d,%d,%.2f,%.2f,%.4f,%.4f,%.4f,%s,%d,%.1f" [$net getName] $level $driver $driver_cell \
      [llength $load_arrivals] $sink_count $driver_x $driver_y $driver_arrival [lindex $sorted 0] [lindex $sorted end] \
      $parent $gated $hpwl]
  }
  set frontier $next
}
close $sinks
close $nets
puts "clock sinks of $clock at the $corner corner written"

# SRAM NEIGHBOURS
# The registers that launch into each macro input and capture from each macro output, by their
# database names as in the sinks file. The timer's walk stops at a tied or open net and returns
# the macro pin itself, so that pin is left out, with ports and the pins of cells that are not
# registers (antenna diodes, tie cells, clock gates).
if {[info exists ::env(CLOCK_NEIGHBOURS)] && $::env(CLOCK_NEIGHBOURS) ne ""} {
  set register_cells {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin is_register_clock]} {
      dict set register_cells [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
    }
  }

  set neighbours [open $::env(CLOCK_NEIGHBOURS) w]
  puts $neighbours "macro,side,macro_pin,register"
  set skipped [dict create port 0 own 0 other 0]
  set macros 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    incr macros
    set counts [dict create launch 0 capture 0]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set name "[$inst getName]/[$mterm getName]"
      set pin [get_pins $name]
      if {[llength $pin] != 1} {
        error "no single timing pin for $name"
      }
      if {[$iterm isInputSignal]} {
        set side launch
        set found [get_fanin -to $pin -flat -startpoints_only]
      } elseif {[$iterm isOutputSignal]} {
        set side capture
        set found [get_fanout -from $pin -flat -endpoints_only]
      } else {
        continue
      }
      set registers {}
      foreach other $found {
        if {[get_property $other is_port]} {
          dict incr skipped port
          continue
        }
        if {[get_full_name $other] eq [get_full_name $pin]} {
          dict incr skipped own
          continue
        }
        set cell [[sta::sta_to_db_inst [get_cells -of_objects $other]] getName]
        if {![dict exists $register_cells $cell]} {
          if {[dict get $skipped other] == 0} {
            set first_other [get_full_name $other]
          }
          dict incr skipped other
          continue
        }
        lappend registers $cell
      }
      foreach cell [lsort -unique $registers] {
        puts $neighbours "[$inst getName],$side,[$mterm getName],$cell"
        dict incr counts $side
      }
    }
    dict for {side count} $counts {
      if {$count == 0} {
        error "macro [$inst getName] has no $side registers"
      }
    }
  }
  close $neighbours
  if {$macros == 0} {
    error "no macros in [file tail $::env(CLOCK_DB)]"
  }
  set note ""
  if {[dict get $skipped other] > 0} {
    set note ", first other $first_other"
  }
  puts "register neighbours of $macros macros written"
  puts "left out: [dict get $skipped port] ports, [dict get $skipped own] macro pins on tied or open nets,\
    [dict get $skipped other] pins of other cells$note"
}
