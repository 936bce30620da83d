source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $build/pdn/$top.odb
read_checked_sdc $flow_sdc
check_constraints "scan netlist"
set_wire_parasitics
set_routing_layers -signal $signal_layers
set_dont_use $dont_use

# TIE CELLS
# Each tied input gets its own tie cell beside it, so that no constant net spans the die.
foreach {tie port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  repair_tie_fanout -separation $tie_separation [get_full_name [get_lib_cells */$tie]]/$port
}
global_connect
check_supply_pins

# CROSSING STAGES
# Stage 1 of the crossing bus stands at the cross_in pins on the west edge and stage 2 at the
# cross_out pins on the east edge, so that the long run between them has a whole clk_fab cycle
# and each pin reaches its flop on a short wire. Each bank goes into a region at its core edge,
# centred on its pins and sized for its flops at crossing_density; nothing else in the netlist
# says where the banks belong. The legalizer keeps every other cell out of a region, so the
# region stands crossing_gap off the edge, where the port buffers then sit beside their pins.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set gap [expr {round($crossing_gap * [$block getDbUnitsPerMicron] / $site_width) * $site_width}]
set depth [expr {round($crossing_depth * [$block getDbUnitsPerMicron] / $site_width) * $site_width}]
foreach {bank port edge} {stage1 cross_in west stage2 cross_out east} {
  set flops {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {[string match "u_crossing.$bank*" [$inst getName]]} {
      lappend flops $inst
      set master [$inst getMaster]
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  set pin_ys {}
  foreach bterm [$block getBTerms] {
    if {[string match "$port*" [$bterm getName]]} {
      set box [$bterm getBBox]
      lappend pin_ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $flops] == 0 || [llength $flops] != [llength $pin_ys]} {
    error "crossing $bank: [llength $flops] flops for [llength $pin_ys] $port pins"
  }
  set center_y [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2}]
  set height [dbu [expr {$area / ($crossing_density * [microns $depth])}]]
  set rows [expr {int(ceil(double($height) / $row_height))}]
  set y0 [expr {[$core yMin] + round(($center_y - $rows * $row_height / 2.0 - [$core yMin]) / $row_height) * $row_height}]
  set y1 [expr {$y0 + $rows * $row_height}]
  if {$edge eq "west"} {
    set x0 [expr {[$core xMin] + $gap}]
    set x1 [expr {$x0 + $depth}]
  } else {
    set x1 [expr {[$core xMax] - $gap}]
    set x0 [expr {$x1 - $depth}]
  }
  set region [odb::dbRegion_create $block crossing_$bank]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  foreach inst $flops {
    $region addInst $inst
  }
  puts [format "crossing %s: %d flops, %.0f um2, region %.2f..%.2f x %.2f..%.2f um" $bank [llength $flops] $area \
    [microns $x0] [microns $x1] [microns $y0] [microns $y1]]
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# TIE SHARING
# A flop without a reset has its reset pin tied high, so one tie cell per load would add
# thousands of cells. Once placed, neighbouring ties of one kind are merged into groups of
# tie_fanout loads, each driven by the tie nearest the group's centre.
foreach {tie port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set outputs {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tie && [[$inst findITerm $port] getNet] ne "NULL"} {
      lappend outputs [$inst findITerm $port]
    }
  }
  set before [llength $outputs]
  set after 0
  foreach group [split_groups $outputs $tie_fanout] {
    set centers [lmap output $group {pin_center $output}]
    set x [expr ([join [lmap c $centers {lindex $c 0}] +]) / [llength $group]]
    set y [expr ([join [lmap c $centers {lindex $c 1}] +]) / [llength $group]]
    set distances [lmap c $centers {expr {abs([lindex $c 0] - $x) + abs([lindex $c 1] - $y)}}]
    set keeper [lindex $group [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]]
    set net [$keeper getNet]
    foreach output $group {
      if {$output eq $keeper} {
        continue
      }
      set old_net [$output getNet]
      foreach load [$old_net getITerms] {
        if {$load ne $output} {
          $load disconnect
          $load connect $net
        }
      }
      odb::dbInst_destroy [$output getInst]
      odb::dbNet_destroy $old_net
    }
    incr after
  }
  puts "$tie: $before ties merged into $after"
}
global_connect
check_supply_pins

# SRAM PIN CELLS
# The channels are soft-blocked, so global placement leaves them empty. The cells that serve the
# macro pins go back beside them, one row off the pin edge, and detailed placement legalizes them
# there: each tie whose loads are all macro pins, and the buffers, gates and flop behind each read
# data pin.
proc channel_point {iterm} {
  set macro [[$iterm getInst] getBBox]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set offset [dbu [expr {$::macro_halo + 1.0}]]
  if {[$pin yMin] - [$macro yMin] < [$macro yMax] - [$pin yMax]} {
    return [list $x [expr {[$macro yMin] - $offset - $::row_height}]]
  }
  return [list $x [expr {[$macro yMax] + $offset}]]
}

proc move_beside {inst point} {
  lassign $point x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
}

set moved_ties 0
set moved_capture 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set frontier [list $net]
      for {set depth 0} {$depth < 6 && [llength $frontier] > 0} {incr depth} {
        set next {}
        foreach load_net $frontier {
          foreach load [$load_net getITerms] {
            set cell [$load getInst]
            if {![$load isInputSignal] || [[$cell getMaster] isBlock]} {
              continue
            }
            move_beside $cell [channel_point $iterm]
            incr moved_capture
            if {![[$cell getMaster] isSequential]} {
              foreach output [$cell getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                  lappend next [$output getNet]
                }
              }
            }
          }
        }
        set frontier $next
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set loads {}
  set on_macros 1
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm ne $output} {
      lappend loads $iterm
      set on_macros [expr {$on_macros && [[[$iterm getInst] getMaster] isBlock]}]
    }
  }
  if {[llength $loads] == 0 || !$on_macros} {
    continue
  }
  set points [lmap iterm $loads {channel_point $iterm}]
  set x [expr {round([tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / double([llength $points]))}]
  move_beside $inst [list $x [lindex [lindex $points 0] 1]]
  incr moved_ties
}

# The read enable register of each wrapper goes to the middle of its macro's pin edge, beside the
# macro's clock pin.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set wrapper [regsub {\.u_macro$} [$inst getName] ""]
  set pending [$block findInst "$wrapper.read_pending\$_DFF_P_"]
  set clock [$inst findITerm A_CLK]
  if {$pending ne "NULL" && $clock ne "NULL"} {
    move_beside $pending [channel_point $clock]
    incr moved_capture
  }
}
puts "moved $moved_ties ties and $moved_capture read data cells beside their macro pins"

set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "$unplaced instances are not placed"
}

estimate_parasitics -placement
report_tns
report_wns

write_db $build/place/$top.odb
