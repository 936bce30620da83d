source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $build/floorplan/$top.odb

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE NET
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  error "no scan_en port"
}
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# SWAP EVERY FLOP FOR ITS SCAN TWIN
# Each sg13g2_dfrbp* flop has a twin sg13g2_sdfrbp* with the same pins plus SCD and SCE.
# The twin takes the flop's name and connections; SCE joins scan_en, and SCD reads the
# flop's own Q until the chains are stitched after placement.
set swapped 0
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![string match sg13g2_df* $master_name]} {
    set other_state [expr {[$master isSequential] && ![$master isBlock] &&
                           ![string match sg13g2_sdf* $master_name] && $master_name ne "sg13g2_slgcp_1"}]
    if {$other_state} {
      error "[$inst getName] is a sequential cell $master_name without a scan twin"
    }
    continue
  }
  set twin_name [regsub {^sg13g2_d} $master_name sg13g2_sd]
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "no scan twin $twin_name for [$inst getName]"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_en_net
  set q [$scan_flop findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $block "scan_q_$swapped"]
  }
  [$scan_flop findITerm SCD] connect [$q getNet]
  dict incr counts $twin_name
  incr swapped
}
dict for {master count} $counts {
  puts [format "%-18s %6d" $master $count]
}
puts "swapped $swapped flops for scan flops"
if {$swapped == 0} {
  error "no flop was swapped"
}

write_db $build/scan/$top.odb
