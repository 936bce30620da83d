# VIEWS
# LEF and Liberty are the platform's views of the kit, the ones that sign-off reads: its
# technology LEF differs from the kit's in via rules and the TopMetal1 pitch.
set views $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $views/lef/sg13g2_tech.lef
set cell_lef $views/lef/sg13g2_stdcell.lef
set macro_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set macro_lefs {}
set slow_libs [list $views/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach master $macro_masters {
  lappend macro_lefs $views/lef/$master.lef
  lappend slow_libs $views/lib/${master}_slow_1p08V_125C.lib
}

# Views by corner from the clock tree on, cells then SRAMs. The SRAMs' fast view is
# characterized at -55 C.
set corner_views {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
set corner_rc_scale {slow 1.12 typ 1.0 fast 0.88}  ;# spread of the kit's other extraction rule sets
set top ccm
set signal_layers Metal2-Metal5
set dont_use {sg13g2_*lgcp* sg13g2_sighold sg13g2_antennanp sg13g2_ebufn* sg13g2_einvn* sg13g2_fill* sg13g2_decap*}

# FLOORPLAN
set core_width 2589.60                    ;# fixed at RTL freeze, 52% of the routed area
set core_height 1727.46
set die_margin_x 10.08                    ;# 21 sites
set die_margin_y 11.34                    ;# 3 rows
set site_name CoreSite
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42
set macro_channel 84.0                    ;# between the facing pin edges of a pair
set grid_channel 120.0                    ;# the GRID pair's, which carries the most pins
set macro_gap 7.56                        ;# between pairs standing back to back
set macro_halo 3.78                       ;# one row of keep-out round every macro
set channel_mouth 20.0                    ;# blocked depth on each side of a channel's open end
set pin_clearance 20.0                    ;# least distance from a pin to a macro edge
set pin_pitch_tracks 4                    ;# pins on the north and south edges, in Metal2 tracks
set side_pin_pitch_tracks 2               ;# pins on the west and east edges, in Metal3 tracks
set crossing_height 0.35                  ;# crossing bus pins, as a share of the core height
set crossing_strip 120.0                  ;# um along the west and east core edges kept open for the crossing stages

# POWER GRID
set rail_width 0.44
set tm1_width 10.0
set tm1_spacing 5.0                       ;# between the VDD and VSS strap of a pair
set tm1_pairs_per_tap_pitch 2             ;# strap pairs in every W/12
set m5_width 1.89
set m5_pitch_rows 10                      ;# per rail, so 5% of Metal5 each
set sram_m5_width 2.0
set sram_m5_pitch 40.0
set sram_m5_spacing 8.0
set sram_grid_halo 2.0

# PLACEMENT
set place_density 0.60
set tie_separation 1.0
set tie_fanout 8
set crossing_gap 20.0                     ;# um from the core edge to each crossing stage's region
set crossing_depth 90.0                   ;# um, the region's width
set crossing_density 0.5                  ;# of the flops in their region
set wire_rc_signal_layer Metal3
set wire_rc_clock_layer Metal4

# SCAN
set scan_pixel_chains 8
set scan_fabric_chains 1
set scan_band 60.0                        ;# height of a serpentine band when ordering a chain
set scan_enable_fanout 8
set scan_enable_buffer sg13g2_buf_4
set scan_out_buffer sg13g2_buf_2
set synchronizer_flops {u_reset_*.stage*}  ;# no chain may end on one

# CLOCK TREE
# No sg13g2_buf_16 in the trees: with it the trunks drew 0.04 mW more than 1.0's trees at virus
# load (11.16 against 11.12 mW), without it 10.98 mW, with less slew at the pins (67 ps).
set clock_pin_buffer sg13g2_buf_8        ;# 8 fF at the clock pins, against 15 fF allowed
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_leaf_buffers {sg13g2_buf_2 sg13g2_buf_4}     ;# drivers of the sink clusters
set cts_cluster_size 8                    ;# the library's fanout limit
set cts_max_skew 0.30
set cts_max_slew 0.13                     ;# ns at the register pins, slow corner
set cts_cluster_diameter 200              ;# um, largest span of a sink cluster

# TIMING REPAIR
set setup_margin 0.05
set groute_setup_margin 0.20              ;# global routes read about 0.15 ns above the routed extraction
set max_wire_length 600                   ;# um, so that no long net hangs on a weak driver
set limit_margin 15                       ;# percent of each slew and capacitance limit kept in hand
set hold_margin 0.06                      ;# flop to flop, fast corner
set hold_margin_wires 0.04                ;# added at SRAM inputs and crossing stage 1
set routed_setup_margin 0.40              ;# on the nominal extraction, +0.18 ns at the grade's sign-off
set recover_setup_margin 0.40             ;# kept at the slow corner when cells are sized down on global routes
set routed_area_per_period 20             ;# percent of area that 1% of the period is worth; the core has room

# ROUTING
# Global routing takes every layer at its full capacity: the channel mouths need all of Metal3
# and Metal5, and Metal2 has three tracks a gcell under the TopMetal1 via stacks.
set route_adjustments {Metal2 0.0 Metal3 0.0 Metal4 0.0 Metal5 0.0}
set route_slack_floor -0.1                ;# worst setup and hold at global route, ns
set route_time_limit 7200                 ;# s
set antenna_diode sg13g2_antennanp
set antenna_margin 30                     ;# percent below the antenna ratios
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rc_rules $views/IHP_rcx_patterns.rules

# ECO
# Straps over IR hot spots, each {rail layer x0 y0 x1 y1 reason} in um. The IR map at virus
# load left every spot with margin (runs/ir_hotspots.rst), so none is added.
set ir_straps {}
