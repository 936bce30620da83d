source [file join [file dirname [info script]] common.tcl]

read_lefs
read_libraries
read_verilog $build/synth/$top.v
link_design $top
read_checked_sdc $flow_sdc
check_constraints "synthesized netlist"

set block [ord::get_db_block]
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $site_name]] ne "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# CORE AND DIE
# The core is a whole number of sites and rows, and the margins whole numbers of sites
# and rows, so that rows, tracks and pins share one grid.
set core_w [expr {round($core_width / $site_width) * $site_width}]
set core_h [expr {round($core_height / $row_height) * $row_height}]
set core_x0 [expr {round($die_margin_x / $site_width) * $site_width}]
set core_y0 [expr {round($die_margin_y / $row_height) * $row_height}]
set core_x1 [expr {$core_x0 + $core_w}]
set core_y1 [expr {$core_y0 + $core_h}]
set die_x1 [expr {$core_x1 + $core_x0}]
set die_y1 [expr {$core_y1 + $core_y0}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
set core [$block getCoreArea]
if {[$core xMin] != [dbu $core_x0] || [$core yMin] != [dbu $core_y0] ||
    [$core dx] != [dbu $core_w] || [$core dy] != [dbu $core_h]} {
  error "the core was snapped away from its plan"
}
puts [format "core %.2f x %.2f um at (%.2f, %.2f), die %.2f x %.2f um" $core_w $core_h $core_x0 $core_y0 $die_x1 $die_y1]

# TRACKS
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
set tm1 [[ord::get_db_tech] findLayer TopMetal1]
make_tracks TopMetal1 \
  -x_offset [microns [$tm1 getOffset]] -x_pitch [microns [$tm1 getPitch]] \
  -y_offset [microns [$tm1 getOffset]] -y_pitch [microns [$tm1 getPitch]]

# MACROS BY QUERY
# All 256x48 masters form the STATE stack; of the 256x64 masters, names with "grid" form
# the GRID pair and names with "stat" the STAT stack. Stack order is the sorted name order.
set stat_macros {}
set state_macros {}
set grid_macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  switch -glob -- [$master getName] {
    RM_IHPSG13_1P_256x48_* {
      lappend state_macros [list $name $inst]
    }
    RM_IHPSG13_1P_256x64_* {
      if {[string match -nocase *grid* $name]} {
        lappend grid_macros [list $name $inst]
      } elseif {[string match -nocase *stat* $name]} {
        lappend stat_macros [list $name $inst]
      } else {
        error "256x64 macro $name belongs to neither the STAT stack nor the GRID pair"
      }
    }
    default {
      error "unexpected macro $name of [$master getName]"
    }
  }
}
foreach {group count} {stat_macros 6 state_macros 6 grid_macros 3} {
  set $group [lmap entry [lsort -dictionary -index 0 [set $group]] {lindex $entry 1}]
  if {[llength [set $group]] != $count} {
    error "expected $count macros in $group, found [llength [set $group]]"
  }
}

proc place_macro {inst orient x y} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "%-44s %-4s %9.2f %9.2f" [$inst getName] $orient $x $y]
}

# STAT (west) and STATE (east) stacks: pairs of R0 over MX, pin edges facing across the
# channel, pairs back to back, the first pair flush with the north edge.
set macro_h [microns [[[lindex $stat_macros 0] getMaster] getHeight]]
set pair_h [expr {2 * $macro_h + $macro_channel}]
foreach stack [list $stat_macros $state_macros] side {west east} {
  foreach inst $stack index {0 1 2 3 4 5} {
    set width [microns [[$inst getMaster] getWidth]]
    set x [expr {$side eq "west" ? $core_x0 : $core_x1 - $width}]
    set pair_top [expr {$core_y1 - ($index / 2) * ($pair_h + $macro_gap)}]
    if {$index % 2 == 0} {
      place_macro $inst R0 $x [expr {$pair_top - $macro_h}]
    } else {
      place_macro $inst MX $x [expr {$pair_top - $pair_h}]
    }
  }
}

# GRID: GRID1 R0 over GRID0 MX in the south-west, GRID2 MX alone in the south-east.
set grid_w [microns [[[lindex $grid_macros 0] getMaster] getWidth]]
place_macro [lindex $grid_macros 0] MX $core_x0 $core_y0
place_macro [lindex $grid_macros 1] R0 $core_x0 [expr {$core_y0 + $macro_h + $grid_channel}]
place_macro [lindex $grid_macros 2] MX [expr {$core_x1 - $grid_w}] $core_y0

# MACRO LEGALITY
set macros [concat $stat_macros $state_macros $grid_macros]
set grid_dbu [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid_dbu != 0 || [$box yMin] % $grid_dbu != 0} {
    error "macro [$inst getName] is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    error "macro [$inst getName] has orientation [$inst getOrient]"
  }
}
foreach a $macros {
  foreach b $macros {
    if {$a eq $b} {
      continue
    }
    set p [$a getBBox]
    set q [$b getBBox]
    if {[$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
      error "macros [$a getName] and [$b getName] overlap"
    }
  }
}

# KEEP-OUTS
# Rows stop one row short of every macro, which also clears the gap between pairs.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Every channel's signals leave through its open end, so no cell may sit in the mouth.
proc block_mouth {upper lower toward} {
  set upper_box [$upper getBBox]
  set lower_box [$lower getBBox]
  set y0 [$lower_box yMax]
  set y1 [$upper_box yMin]
  set depth [dbu $::channel_mouth]
  if {$toward eq "east"} {
    set edge [$upper_box xMax]
  } else {
    set edge [$upper_box xMin]
  }
  odb::dbBlockage_create [ord::get_db_block] [expr {$edge - $depth}] $y0 [expr {$edge + $depth}] $y1
  puts [format "mouth blockage %.2f..%.2f x %.2f..%.2f" \
    [microns [expr {$edge - $depth}]] [microns [expr {$edge + $depth}]] [microns $y0] [microns $y1]]
}

# The channel itself is soft-blocked, which only global placement heeds: datapath logic there
# would tie the channels of a stack to each other. The placement stage then puts the cells of
# the macro pins back beside them.
proc block_channel {upper lower} {
  set upper_box [$upper getBBox]
  set lower_box [$lower getBBox]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [$upper_box xMin] [$lower_box yMax] [$upper_box xMax] [$upper_box yMin]]
  $blockage setSoft
}

foreach {upper lower} $stat_macros {
  block_mouth $upper $lower east
  block_channel $upper $lower
}
foreach {upper lower} $state_macros {
  block_mouth $upper $lower west
  block_channel $upper $lower
}
block_mouth [lindex $grid_macros 1] [lindex $grid_macros 0] east
block_channel [lindex $grid_macros 1] [lindex $grid_macros 0]

# PIN SPANS FROM THE PLACED MACROS
proc stack_box {stack} {
  set boxes [lmap inst $stack {$inst getBBox}]
  set x0 [tcl::mathfunc::min {*}[lmap b $boxes {$b xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap b $boxes {$b yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap b $boxes {$b xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap b $boxes {$b yMax}]]
  return [lmap v [list $x0 $y0 $x1 $y1] {microns $v}]
}
lassign [stack_box $stat_macros] - stat_y0 stat_x1 -
lassign [stack_box $state_macros] state_x0 state_y0 - -
lassign [stack_box [lrange $grid_macros 0 1]] - - west_grid_x1 west_grid_y1
lassign [stack_box [lrange $grid_macros 2 2]] east_grid_x0 - - east_grid_y1
set north_span [list [expr {$stat_x1 + $pin_clearance}] [expr {$state_x0 - $pin_clearance}]]
set south_span [list [expr {$west_grid_x1 + $pin_clearance}] [expr {$east_grid_x0 - $pin_clearance}]]
set west_span [list [expr {$west_grid_y1 + $pin_clearance}] [expr {$stat_y0 - $pin_clearance}]]
set east_span [list [expr {$east_grid_y1 + $pin_clearance}] [expr {$state_y0 - $pin_clearance}]]
foreach span {north_span south_span west_span east_span} {
  puts [format "%-11s %9.2f .. %9.2f um" $span {*}[set $span]]
}

# STACK SIDES
# The core between each stack and the GRID macros on its side is kept free of logic. Cells there
# lie behind the stack's last macro and reach its channels only around or over the macros, which
# the placer's wire estimate does not see. The blockages are soft, so buffers may still go there.
proc block_side {x0 y0 x1 y1} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  $blockage setSoft
  puts [format "side blockage %.2f..%.2f x %.2f..%.2f" $x0 $x1 $y0 $y1]
}
# A strip along each core edge stays open: the crossing stages stand there, at their pins.
block_side [expr {$core_x0 + $crossing_strip}] [expr {$west_grid_y1 + $macro_halo}] $stat_x1 [expr {$stat_y0 - $macro_halo}]
block_side $state_x0 [expr {$east_grid_y1 + $macro_halo}] [expr {$core_x1 - $crossing_strip}] [expr {$state_y0 - $macro_halo}]

# PINS
proc bus_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set bit [$bterm getName]
    if {$bit eq $name} {
      lappend bits [list 0 $bit]
    } elseif {[string first "$name\[" $bit] == 0 && [regexp {\[([0-9]+)\]$} $bit - index]} {
      lappend bits [list $index $bit]
    }
  }
  if {[llength $bits] == 0} {
    error "no port $name"
  }
  return [lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}]
}

# Pins are centred on the given point along one edge, on every n-th track, and must
# fit inside the span.
proc place_edge_pins {names edge layer center span pitch_tracks} {
  set pins {}
  foreach name $names {
    lappend pins {*}[bus_bits $name]
  }
  set vertical [expr {$edge in {north south}}]
  set track [expr {$vertical ? $::track_pitch_x : $::track_pitch_y}]
  set pitch [expr {$pitch_tracks * $track}]
  set length [expr {([llength $pins] - 1) * $pitch}]
  set first [expr {round(($center - $length / 2.0) / $track) * $track}]
  set last [expr {$first + $length}]
  if {$first < [lindex $span 0] || $last > [lindex $span 1]} {
    error [format "%d %s pins need %.2f..%.2f, outside the span %.2f..%.2f" \
      [llength $pins] $edge $first $last {*}$span]
  }
  set die [[ord::get_db_block] getDieArea]
  switch $edge {
    north { set fixed [microns [$die yMax]] }
    south { set fixed [microns [$die yMin]] }
    west  { set fixed [microns [$die xMin]] }
    east  { set fixed [microns [$die xMax]] }
  }
  set position $first
  foreach pin $pins {
    if {$vertical} {
      place_pin -pin_name $pin -layer $layer -location [list $position $fixed] -force_to_die_boundary
    } else {
      place_pin -pin_name $pin -layer $layer -location [list $fixed $position] -force_to_die_boundary
    }
    set position [expr {$position + $pitch}]
  }
  puts [format "%-5s %3d pins on %s, %.2f .. %.2f um" $edge [llength $pins] $layer $first $last]
}

set north_center [expr {([lindex $north_span 0] + [lindex $north_span 1]) / 2.0}]
set south_center [expr {([lindex $south_span 0] + [lindex $south_span 1]) / 2.0}]
set crossing_y [expr {$core_y0 + $crossing_height * $core_h}]
place_edge_pins {scan_in scan_en test_mode clk_pix rst_pix_n s_axis_tready s_axis_tvalid s_axis_tlast s_axis_tuser s_axis_tdata} \
  north Metal2 $north_center $north_span $pin_pitch_tracks
place_edge_pins {m_axis_tdata m_axis_tuser m_axis_tlast m_axis_tvalid m_axis_tready scan_out} \
  south Metal2 $south_center $south_span $pin_pitch_tracks
place_edge_pins {cross_in clk_fab rst_fab_n} west Metal3 $crossing_y $west_span $side_pin_pitch_tracks
place_edge_pins {cross_out} east Metal3 $crossing_y $east_span $side_pin_pitch_tracks

set unplaced [lmap bterm [$block getBTerms] {
  expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}
}]
if {[llength $unplaced] > 0} {
  error "ports without a pin: $unplaced"
}

write_db $build/floorplan/$top.odb
