source [file join [file dirname [info script]] common.tcl]

# The routed database takes the last fixes here: timing endpoints that the routed repair left
# below zero at sign-off's corners, and straps over IR hot spots that the settings list. What
# was found and done goes into eco.rpt.
read_corner_libraries {slow fast}
read_db $build/route/$top.odb
set ::clock_tree_built 1
read_checked_sdc $flow_sdc
set_routing_layers -signal $signal_layers
set_dont_use $dont_use
read_spef -corner slow $build/route/${top}_slow.spef
read_spef -corner fast $build/route/${top}_fast.spef

file mkdir $build/eco
set record [open $build/eco/eco.rpt w]
proc note {text} {
  puts $::record $text
  puts $text
}

proc timing_line {label} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  set late [sta::endpoint_violation_count max]
  set early [sta::endpoint_violation_count min]
  note [format "%-8s worst setup %+.3f ns (%d endpoints below 0), worst hold %+.3f ns (%d below 0)" \
    $label $setup $late $hold $early]
  set ::worst($label) [list $setup $hold]
  return [expr {$late + $early}]
}

proc keep_spef {} {
  foreach corner [dict keys $::corner_rc_scale] {
    file copy -force $::build/route/${::top}_$corner.spef $::build/eco/${::top}_$corner.spef
  }
}

# TIMING BEFORE
set violations [timing_line before]

# IR STRAPS
# Each entry of ir_straps is {rail layer x0 y0 x1 y1 reason}, in um.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set added 0
foreach strap $ir_straps {
  lassign $strap rail layer_name x0 y0 x1 y1 reason
  set net [$block findNet $rail]
  set layer [$tech findLayer $layer_name]
  if {$net eq "NULL" || $layer eq "NULL"} {
    error "IR strap on $rail $layer_name: no such net or layer"
  }
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $layer [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1] STRIPE
  note [format "strap %s on %s %.2f %.2f %.2f %.2f: %s" $rail $layer_name $x0 $y0 $x1 $y1 $reason]
  incr added
}

if {$violations == 0 && $added == 0} {
  note "nothing to fix: the routed database goes on unchanged"
  close $record
  write_db $build/eco/$top.odb
  keep_spef
  exit
}

# REPAIR
# New cells go into the rows that fill gave up; only they and resized cells move.
remove_fillers
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
check_placement -verbose

# ROUTING OF WHAT CHANGED
# Nets whose pins moved and signal wires under a new strap are routed again.
global_route -start_incremental
foreach strap $ir_straps {
  lassign $strap rail layer_name x0 y0 x1 y1
  set layer [$tech findLayer $layer_name]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    foreach box [$wire getGeometry] {
      if {[$box getTechLayer] eq $layer && [$box xMin] < [dbu $x1] && [$box xMax] > [dbu $x0] &&
          [$box yMin] < [dbu $y1] && [$box yMax] > [dbu $y0]} {
        odb::dbWire_destroy $wire
        break
      }
    }
  }
}
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $build/eco/drc.rpt

filler_placement $fill_cells
global_connect
check_supply_pins
check_placement -verbose
set antennas [check_antennas -report_file $build/eco/antenna.rpt]
set wiring [count_wiring_faults]
utl::teeStringBegin
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -check_only
set counts [regexp -all -inline -line {Number of violations = (\d+)} [utl::teeStringEnd]]
if {[llength $counts] == 0} {
  error "the router's check gave no count of violations"
}
set markers [lindex $counts end]
note "after the ECO: $antennas antenna violations, $wiring wiring faults, $markers router markers"
if {$antennas + $wiring + $markers > 0} {
  error "the ECO left the routed design unclean"
}
write_db $build/eco/$top.odb

# PARASITICS AND TIMING AFTER
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules
write_spef $build/eco/$top.spef
set nominal [open $build/eco/$top.spef]
set text [read $nominal]
close $nominal
foreach {corner scale} $corner_rc_scale {
  set copy [open $build/eco/${top}_$corner.spef w]
  puts -nonewline $copy [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
  close $copy
}
read_spef -corner slow $build/eco/${top}_slow.spef
read_spef -corner fast $build/eco/${top}_fast.spef
timing_line after

# UNDO
# A repair that ends below zero and below where it began is undone, and the routed database goes
# on, unless the ECO also laid straps. Re-routing the repaired nets can cost more than the repair
# gained: on one layout 51 failing endpoints took 3,036 buffers and ended 0.09 ns worse.
lassign $worst(before) setup_before hold_before
lassign $worst(after) setup_after hold_after
set lost [expr {($setup_after < 0 && $setup_after < $setup_before) || ($hold_after < 0 && $hold_after < $hold_before)}]
if {$lost && $added == 0} {
  note "the ECO lost slack and is undone: the routed database goes on unchanged"
  close $record
  file copy -force $build/route/$top.odb $build/eco/$top.odb
  keep_spef
  exit
}
close $record
