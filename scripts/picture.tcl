set views $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set build $::env(FLOW_BUILD)
read_lef $views/sg13g2_tech.lef
read_lef $views/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_lef $views/$master.lef
}
read_def $build/detail/ccm.def

save_image -width 1600 $build/ccm.png
