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

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# TIE SHARING
# A flop without a reset has its reset pin tied high, so one tie cell per load would add
# thousands of cells. Once placed, neighbouring ties of one kind are merged into groups of
# tie_fanout loads, each driven by the tie nearest the group's centre.
set block [ord::get_db_block]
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
