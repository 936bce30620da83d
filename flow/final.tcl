source [file join [file dirname [info script]] common.tcl]

# The last routed database, after routing or after an ECO round, becomes the final one.
set from $::env(FLOW_FROM)
read_corner_libraries {slow}
read_db $build/$from/$top.odb
global_connect
check_supply_pins

file mkdir $build/final
write_db $build/final/$top.odb
write_def $build/final/$top.def
write_verilog -remove_cells [get_lib_cells $fill_cells] $build/final/$top.v
foreach corner [dict keys $corner_rc_scale] {
  file copy -force $build/$from/${top}_$corner.spef $build/final/${top}_$corner.spef
}
