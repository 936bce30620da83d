read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

# The register is the first scan flop by name whose clock net serves other sinks too.
set names {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match *crossing* [$inst getName]]
      && ![string match *reset_fab* [$inst getName]]} {
    lappend names [$inst getName]
  }
}
set flop ""
foreach name [lsort $names] {
  set inst [$block findInst $name]
  if {[llength [[[$inst findITerm CLK] getNet] getITerms]] > 2} {
    set flop $inst
    break
  }
}
if {$flop eq ""} {
  error "no clk_pix register to delay"
}

# Eight delay cells go between the register and its clock net.
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$flop getLocation] x y
for {set stage 0} {$stage < 8} {incr stage} {
  set delay [odb::dbInst_create $block $delay_master "selftest_clock_delay_$stage"]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $net
  set net [odb::dbNet_create $block "selftest_clock_delay_net_$stage"]
  [$delay findITerm X] connect $net
}
$clock_pin connect $net
puts "delayed register: [string map {\\ {}} [$flop getName]]"
write_db $::env(CHECK_BROKEN_DB)
