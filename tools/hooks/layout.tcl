# Commands of the layout tool that OpenROAD does not have, behind procedures that the flow's
# stages call. Another layout tool needs its own copy of this file.

# EXTRACTION RULES
proc use_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

# REPAIR PRICE
# Percent of cell area that repair may spend for one percent of the period.
proc price_period_in_area {percent} {
  set_opt_config -area_per_period $percent
}

# REPAIR ON EXTRACTED WIRES
# Each round repairs, routes again and extracts again, and a round that loses is undone. Hold
# repair pads only the ends that miss the flow's margins: the tool's own padding of ends that meet
# them narrowly, for coupling, took 315 hold cells on the 150 MHz layout (18 at 133 MHz), where
# the margins by class already cover the sign-off gap. By default the tool also undoes a round
# that gains little and then stops, short of the margin (RCX-0970): -all_gains keeps such rounds,
# and -rounds 6 gives them room.
proc repair_extracted {setup_margin hold_margin extract_args route_args design_args} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args $extract_args -route_args $route_args -design_args $design_args \
    -hold_args {-hold_missed_only} -all_gains -rounds 6
}

# WIRING CHECK
# Opens, dead ends, rings and joints by metal alone; returns the fault count.
proc count_wiring_faults {} {
  return [check_wiring]
}
