source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $build/scan/$top.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_w [microns [$core dx]]
set core_h [microns [$core dy]]

# SUPPLY CONNECTIONS
# The SRAMs have three supply pins on Metal4: VDD! and VDDARRAY! join VDD, VSS! joins VSS.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
check_supply_pins
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps stand in VDD/VSS pairs centred on every W/24 of the core, so that a pair
# stands at each of the five tap points (W/6, W/2, 5W/6, W/4, 3W/4), within the die margin.
set tm1_pitch [expr {$core_w / (12.0 * $tm1_pairs_per_tap_pitch)}]
set tm1_offset [expr {$tm1_pitch - ($tm1_spacing + $tm1_width) / 2.0}]

# Metal5 straps lie midway between two rails, clear of the via stacks from Metal1 to TopMetal1.
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set m5_pitch [expr {$m5_pitch_rows * $row_height}]
set m5_spacing [expr {$m5_pitch / 2.0 - $m5_width}]
set m5_offset [expr {0.5 * $row_height}]
puts [format "TopMetal1 %.2f um straps at %.2f um pitch: %.1f%% a rail" $tm1_width $tm1_pitch [expr {100.0 * $tm1_width / $tm1_pitch}]]
puts [format "Metal5 %.2f um straps at %.2f um pitch: %.1f%% a rail" $m5_width $m5_pitch [expr {100.0 * $m5_width / $m5_pitch}]]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -spacing $tm1_spacing -pitch $tm1_pitch -offset $tm1_offset -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# The Metal5 straps run parallel to the rails, so they stand in a grid of their own: in the
# rails' grid the generator takes every rail for a channel without a strap above it.
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer Metal5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset -starts_with POWER
add_pdn_connect -grid mesh -layers {Metal5 TopMetal1}

# SRAM GRID
# Metal5 straps cross the macros' Metal4 supply pins; the TopMetal1 straps of the core grid
# pass over the macros and land on them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $sram_grid_halo $sram_grid_halo $sram_grid_halo $sram_grid_halo] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_m5_width -spacing $sram_m5_spacing \
  -pitch $sram_m5_pitch -offset [expr {$sram_m5_pitch / 4.0}] -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# GRID CHECKS
# Every shape, macro pins included, must join the rest of its net.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -dont_require_terminals
}

# TAPS
# Each rail is fed where the chip's TopMetal2 straps land: x = W/6, W/2, 5W/6 on the line a
# quarter of the die height in from the north edge, and x = W/4, 3W/4 a quarter in from the
# south edge, W and H the die's. A tap sits on the rail's TopMetal1 strap nearest the point.
set die [$block getDieArea]
set die_w [microns [$die dx]]
set die_h [microns [$die dy]]
set tap_points [list \
  [expr {$die_w / 6.0}] [expr {0.75 * $die_h}] \
  [expr {$die_w / 2.0}] [expr {0.75 * $die_h}] \
  [expr {5.0 * $die_w / 6.0}] [expr {0.75 * $die_h}] \
  [expr {$die_w / 4.0}] [expr {0.25 * $die_h}] \
  [expr {3.0 * $die_w / 4.0}] [expr {0.25 * $die_h}]]
set json "\{\n"
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      lappend straps [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [microns [$box yMin]] [microns [$box yMax]] [microns [$box dx]]]
    }
  }
  set entries {}
  foreach {x y} $tap_points {
    set point_x [expr {[microns [$die xMin]] + $x}]
    set point_y [expr {[microns [$die yMin]] + $y}]
    set best {}
    foreach strap $straps {
      lassign $strap center y0 y1
      if {$point_y < $y0 || $point_y > $y1} {
        continue
      }
      set distance [expr {abs($center - $point_x)}]
      if {$best eq {} || $distance < [lindex $best 1]} {
        set best [list $center $distance]
      }
    }
    if {$best eq {} || [lindex $best 1] > $tm1_width + $tm1_spacing} {
      error [format "no %s strap on TopMetal1 near the tap at (%.2f, %.2f)" $net $point_x $point_y]
    }
    puts [format "tap %s %.2f %.2f (strap %.2f um from the point)" $net [lindex $best 0] $point_y [lindex $best 1]]
    lappend entries [format {["TopMetal1", %.3f, %.3f]} [lindex $best 0] $point_y]
  }
  append json [format {  "%s": [%s]} $net [join $entries ", "]]
  append json [expr {$net eq "VDD" ? ",\n" : "\n"}]
}
append json "\}\n"
set taps_file [open $build/taps.json w]
puts -nonewline $taps_file $json
close $taps_file

write_db $build/pdn/$top.odb
