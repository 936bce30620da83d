read_db $::env(FLOW_BUILD)/$::env(EQUIV_FROM)/ccm.odb

# The RTL ties the scan outputs low, so both sides of the proof leave them out.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(EQUIV_DIR)/in/net.v
