read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# The first hold cell by name loses every load on its output net.
set names {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend names [$inst getName]
  }
}
if {[llength $names] == 0} {
  error "no hold cell to cut"
}
set inst [$block findInst [lindex [lsort -dictionary $names] 0]]
foreach iterm [[[$inst findITerm X] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
  }
}
puts "cut hold cell: [$inst getName]"
write_db $::env(CHECK_BROKEN_DB)
