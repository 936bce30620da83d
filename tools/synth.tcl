set views $env(FLOW_HOME)/platforms/ihp-sg13g2
set out $env(SYNTH_DIR)
file mkdir $out

set_thread_count $env(FLOW_THREADS)

# LIBRARIES
# The standard cells come first because the first Liberty file sets the units.
read_liberty $views/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $views/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $views/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib

# Without the technology LEF the library's wire load model is used, which doubles a block this size.
read_lef -tech $views/lef/sg13g2_tech.lef
read_lef $views/lef/sg13g2_stdcell.lef
read_lef $views/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_lef $views/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef

# Scan flops are swapped in after the floorplan, clock gates come only from the wrapper,
# and delay cells are left to hold repair.
set_dont_use {
  sg13g2_sdf* sg13g2_*lgcp* sg13g2_sighold sg13g2_dlygate* sg13g2_antennanp
  sg13g2_ebufn* sg13g2_einvn* sg13g2_dl* sg13g2_fill* sg13g2_decap*
}

# DESIGN
# SYNTH_PARAMETERS (for example TERMS=2) builds another size of the design for a cell count.
set parameters {}
if {[info exists env(SYNTH_PARAMETERS)]} {
  foreach assignment $env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $assignment
  }
}
read_rtl -top ccm {*}$parameters {*}$env(SYNTH_SOURCES)

# Registers keep their RTL names and stored polarity, so that the sign-off register
# comparison and the equivalence check can pair them one to one. Every SRAM of the RTL
# stays, also one whose read data nothing uses yet, because the floorplan is built on all 15.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# An always-enabled gate would otherwise be folded into a wire.
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $clock_gates] == 0} {
  error "no sg13g2_slgcp_1 clock gate found in the design"
}
set_dont_touch $clock_gates

# SYNTHESIS
synthesize -stages $out/stages
report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_checks -path_count 20 > $out/checks.rpt

write_netlist $out/ccm.v
write_register_record $out/registers.tsv

# CELL COUNT
set total 0
set buffers 0
set inverters 0
set ties 0
set flops 0
set gates 0
set macros 0
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  incr total
  if {[string match RM_IHPSG13_* $master]} {
    incr macros
  } elseif {[string match sg13g2_tie* $master]} {
    incr ties
  } elseif {[get_property $cell is_buffer]} {
    incr buffers
  } elseif {[get_property $cell is_inverter]} {
    incr inverters
  } elseif {[string match sg13g2_dfrbp* $master]} {
    incr flops
  } elseif {$master eq "sg13g2_slgcp_1"} {
    incr gates
  }
}
set counts [open $out/cells.rpt w]
puts $counts "cells_total $total"
puts $counts "cells_without_buffers_ties [expr {$total - $buffers - $ties}]"
puts $counts "buffers $buffers"
puts $counts "ties $ties"
puts $counts "inverters $inverters"
puts $counts "flops $flops"
puts $counts "clock_gates $gates"
puts $counts "macros $macros"
close $counts
