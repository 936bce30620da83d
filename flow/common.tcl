source [file join [file dirname [info script]] settings.tcl]
source $::env(FLOW_HOOKS)

set build $::env(FLOW_BUILD)
set flow_sdc $::env(FLOW_SDC)
set func_sdc $::env(FLOW_SDC_FUNC)
set grade_sdc $::env(FLOW_SDC_GRADE)
set shift_sdc $::env(FLOW_SDC_SHIFT)

# Constraints by mode: the specification's functional mode at 133 MHz, the 150 MHz grade's, and
# scan shift.
set mode_sdcs [dict create func $func_sdc func_150 $grade_sdc shift $shift_sdc]

proc read_libraries {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

# With several corners each library is read for its own corner, with one as the only one.
# The SRAM views give the read data's capacitance limit in farads where the unit is pF, so
# the flow reads copies with the kit's 0.064 pF, which the Makefile writes to the build folder.
proc read_corner_libraries {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    lassign [dict get $::corner_views $corner] cells macros
    set libs [list $::views/lib/sg13g2_stdcell_$cells.lib]
    foreach master $::macro_masters {
      lappend libs $::build/lib/${master}_$macros.lib
    }
    foreach lib $libs {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
}

proc read_lefs {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
}

# A constraint that matches nothing is only a warning in the timer, so the
# messages of read_sdc are captured and any timer warning stops the stage.
proc read_checked_sdc {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  set faults [regexp -all -inline -line {^.*WARNING STA-[0-9]+.*$} $messages]
  if {[llength $faults] > 0} {
    error "constraints [file tail $sdc]: [llength $faults] warning(s), first: [lindex $faults 0]"
  }
}

proc check_constraints {label} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
  set messages [utl::teeStringEnd]
  if {[regexp -line {^Warning: There (is|are) .*$} $messages found]} {
    error "$label: $found"
  }
}

# The router reports overflow but routes on, so its final congestion table is read and any
# overflow that is left stops the stage.
proc checked_global_route {label args} {
  utl::teeStringBegin
  global_route {*}$args -verbose
  set messages [utl::teeStringEnd]
  set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+ /\s+\d+ /\s+(\d+)$} $messages]
  if {[llength $totals] == 0} {
    error "$label: no congestion table in the router's report"
  }
  set overflow [lindex $totals end]
  if {$overflow > 0} {
    error "$label: global routing left an overflow of $overflow"
  }
  puts "$label: no overflow"
}

proc check_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        if {$open < 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are not connected"
  }
}

# Pins are split in halves across the longer side of their box until each group has at
# most limit pins.
proc pin_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_groups {pins limit} {
  if {[llength $pins] <= $limit} {
    return [list $pins]
  }
  set xs [lmap p $pins {lindex [pin_center $p] 0}]
  set ys [lmap p $pins {lindex [pin_center $p] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lmap entry [lsort -integer -index 1 [lmap p $pins {list $p [lindex [pin_center $p] $axis]}]] {lindex $entry 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_groups [lrange $sorted $half end] $limit]]
}

proc set_wire_parasitics {} {
  set_wire_rc -signal -layer $::wire_rc_signal_layer
  set_wire_rc -clock -layer $::wire_rc_clock_layer
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The crossing check reads a chain that ends on a synchronizer's first stage as a second
# path out of that stage, so the last flop that is no synchronizer stage is moved to the end.
proc end_clear_of_synchronizers {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match $::synchronizer_flops [[lindex $chain $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "a chain holds only synchronizer flops"
  }
  set flop [lindex $chain $index]
  return [concat [lreplace $chain $index $index] [list $flop]]
}

# HOLD MARGIN BY CLASS
# The repairs time hold on the nominal extraction, which at the fast corner reads more slack than
# sign-off where wires dominate. On the 1.2 layout the worst percent of the SRAM inputs and of the
# crossing's first stage lost up to 0.10 ns to sign-off, and flop to flop paths 0.05 ns. Their
# clock pins get the difference as hold uncertainty, so that each class is padded to its own margin.
# A clock pin's uncertainty replaces the clock's, so the constraints' own value is added back.
proc hold_margin_by_class {} {
  if {![info exists ::hold_uncertainty_ns]} {
    error "the constraints set no hold_uncertainty_ns"
  }
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend pins [get_pins [$inst getName]/A_CLK]
    } elseif {[string match u_crossing.stage1* [$inst getName]]} {
      lappend pins [get_pins [$inst getName]/CLK]
    }
  }
  set_clock_uncertainty -hold [expr {$::hold_uncertainty_ns + $::hold_margin_wires}] $pins
  puts "hold margin: [llength $pins] clock pins of SRAMs and crossing stage 1 get [format %.3f $::hold_margin_wires] ns more"
}

# ROUTING SESSION
# Both routing stages repair setup at the slow corner and hold at the fast one. Their estimates
# follow the extraction rules, so that the repairs see the long nets from the SRAM pin edges as
# extraction will.
proc open_routing_session {from} {
  read_corner_libraries {slow fast}
  read_db $::build/$from/$::top.odb
  set ::clock_tree_built 1
  read_checked_sdc $::flow_sdc
  hold_margin_by_class
  set_wire_parasitics
  set_routing_layers -signal $::signal_layers
  set_dont_use $::dont_use
  use_extraction_rules $::rc_rules
  foreach {layer adjustment} $::route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# ENDPOINT TABLE
# The worst setup path of every endpoint below the threshold, with its logic depth and its data
# path split into cell and wire delay. Each point's arrival less the one before it is a wire delay
# where the point is a cell input or an output port, and a cell delay where it is a cell output.
proc write_endpoint_table {file {threshold 0.0}} {
  set table [open $file w]
  puts $table [join {endpoint startpoint start_cell end_cell slack_ns depth launch_ns cell_ns wire_ns arrival_ns required_ns} \t]
  set rows 0
  foreach path [find_timing_paths -path_delay max -slack_max $threshold -group_path_count 10000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set points [get_property $path points]
    set previous {}
    set cells 0
    set cell_delay 0.0
    set wire_delay 0.0
    foreach point $points {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne {}} {
        set step [expr {$arrival - $previous}]
        set port [get_ports -quiet [get_full_name $pin]]
        if {$port eq {} && [get_property $pin direction] eq "output"} {
          set cell_delay [expr {$cell_delay + $step}]
          incr cells
        } else {
          set wire_delay [expr {$wire_delay + $step}]
        }
      } else {
        set launch $arrival
        set from_clock_pin [expr {[get_ports -quiet [get_full_name $pin]] eq {} && [get_property $pin direction] eq "input"}]
      }
      set previous $arrival
    }
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set cell_names {}
    foreach pin [list $start $end] {
      if {[get_ports -quiet [get_full_name $pin]] ne {}} {
        lappend cell_names port
      } else {
        lappend cell_names [get_property [get_cells -of_objects $pin] ref_name]
      }
    }
    # The timer starts a path at the register's or SRAM's output, whose arrival (launch) holds the
    # clock's latency and the clock-to-output or access time. A path that starts at a clock pin
    # counts that arc as a cell but not as a level. Buffers and inverters count as levels.
    set depth [expr {$from_clock_pin ? $cells - 1 : $cells}]
    set last [lindex $points end]
    puts $table [join [list [get_full_name $end] [get_full_name $start] {*}$cell_names \
      [format %.4f [get_property $path slack]] $depth [format %.4f $launch] [format %.4f $cell_delay] \
      [format %.4f $wire_delay] [format %.4f [get_property $last arrival]] [format %.4f [get_property $last required]]] \t]
    incr rows
  }
  close $table
  puts "endpoint table: $rows endpoints below [format %.3f $threshold] ns in [file tail $file]"
}
