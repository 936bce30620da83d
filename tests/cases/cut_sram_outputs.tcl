read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# The first macro by name loses the nets on its outputs, so no register captures from it.
set names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend names [$inst getName]
  }
}
if {[llength $names] == 0} {
  error "no macro to cut"
}
set macro [$block findInst [lindex [lsort $names] 0]]
set cut 0
foreach iterm [$macro getITerms] {
  if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
    $iterm disconnect
    incr cut
  }
}
puts "cut macro: [$macro getName] ($cut outputs)"
write_db $::env(CHECK_BROKEN_DB)
