set views $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set build $::env(FLOW_BUILD)
read_lef $views/sg13g2_tech.lef
read_lef $views/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_lef $views/$master.lef
}
# The placed layout by default; the final one for the hand-off picture.
set design [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$build/detail/ccm.def"}]
set picture [expr {[info exists ::env(PICTURE_PNG)] ? $::env(PICTURE_PNG) : "$build/ccm.png"}]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
read_def $design

save_image -width $width $picture
