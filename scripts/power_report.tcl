# LIBRARIES AND LAYOUT
foreach lib $::env(POWER_LIBERTY) {
  read_liberty $lib
}
read_db $::env(POWER_DATABASE)
read_spef $::env(POWER_SPEF)

# The functional constraints behind a built clock tree, so the tree's own cells and wires
# are timed with the propagated clock.
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# ACTIVITY
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
puts "ANNOTATION BEGIN"
report_activity_annotation
puts "ANNOTATION END"

# POWER
puts "POWER BEGIN"
report_power -digits 6
puts "POWER END"
report_power -format json -digits 6 > $::env(POWER_JSON)
