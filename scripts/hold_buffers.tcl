source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] timing_session.tcl]

proc fail {message} {
  puts "hold buffers: FAIL, $message"
  exit 1
}

# INPUTS
require_env {CHECK_DB CHECK_SPEF CHECK_REPORT}
require_files database $::env(CHECK_DB) parasitics $::env(CHECK_SPEF)
set sdc [shift_sdc]

# Hold is a fast-corner matter, so only the fast views are read.
lassign [dict get $corner_views fast] cell_view macro_view
read_liberty $views/lib/sg13g2_stdcell_$cell_view.lib
foreach master $macro_masters {
  read_liberty $views/lib/${master}_$macro_view.lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NETLIST WALKS
proc repeater {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_[0-9]+$} [[$inst getMaster] getName]]
}

proc signal_net {inst input} {
  foreach iterm [$inst getITerms] {
    if {($input && [$iterm isInputSignal]) || (!$input && [$iterm isOutputSignal])} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc clean {name} {
  return [string map {\\ {}} $name]
}

# Loads past any chain of buffers, delay cells and inverters: {port NAME} or {pin ITERM}. Antenna
# diodes hang on a net without loading it, so they are no load.
proc endpoints {inst} {
  set found {}
  set nets [list [signal_net $inst 0]]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend found [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq $::antenna_diode} {
        continue
      }
      if {[repeater [$iterm getInst]]} {
        lappend nets [signal_net [$iterm getInst] 0]
      } else {
        lappend found [list pin $iterm]
      }
    }
  }
  return $found
}

# The driver ahead of any chain of buffers: {port NAME}, {pin ITERM} or {none}.
proc source_of {inst} {
  set net [signal_net $inst 1]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list port [$bterm getName]]
        }
      }
      break
    }
    if {![repeater [$driver getInst]]} {
      return [list pin $driver]
    }
    set net [signal_net [$driver getInst] 1]
  }
  return none
}

# Nets from a clock pin up to the root, through buffers, inverters and clock gates.
proc tree_path {inst} {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    lappend path [$net getName]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {[repeater $cell]} {
      set net [signal_net $cell 1]
    } elseif {[string match *lgcp* [[$cell getMaster] getName]]} {
      set net [[$cell findITerm CLK] getNet]
    } else {
      break
    }
  }
  return $path
}

# HOLD CELLS
# The hold repairs name the buffers that they insert hold<N>. They also resize buffers of
# other names into delay cells, and no other step of the flow uses a delay cell, so every delay
# cell counts as a hold cell too.
set hold_cells {}
set inserted 0
set resized 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    if {![repeater $inst] || [string match sg13g2_inv* $master]} {
      fail "[$inst getName] is a $master, not a buffer"
    }
    lappend hold_cells $inst
    incr inserted
  } elseif {[regexp {^sg13g2_dlygate4sd[0-9]_} $master]} {
    lappend hold_cells $inst
    incr resized
  }
}
if {[llength $hold_cells] == 0} {
  fail "no hold cells in [file tail $::env(CHECK_DB)]"
}

# The shift constraints time the scan inputs, which the functional ones switch off.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)
check_annotation $::env(CHECK_SPEF)

# Pins that the reset and test ports reach through any logic.
set test_ports [get_ports -quiet {rst_*_n scan_en test_mode}]
if {[llength $test_ports] < 4} {
  fail "reset and test ports not found, only [get_full_name $test_ports]"
}
set test_cone {}
foreach pin [get_fanout -from $test_ports -flat] {
  dict set test_cone [get_full_name $pin] 1
}

# CLASSES
set classes {{scan path} {functional data} {SRAM inputs} {reset and test pins} {output ports} mixed}
foreach class $classes {
  dict set class_cells $class 0
  dict set class_resized $class 0
  dict set class_area $class 0.0
}
set mixes {}
set sram_pins {}
set total_area 0.0
set scan_cells {}
set functional_cells {}

proc pin_class {iterm} {
  set master [[$iterm getInst] getMaster]
  set name [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {[string match RM_IHPSG13_* $name]} {
    return "SRAM inputs"
  }
  if {$pin in {CLK GCLK}} {
    return ""
  }
  if {$pin in {RESET_B SET_B SCE}} {
    return "reset and test pins"
  }
  if {$pin eq "SCD"} {
    return "scan path"
  }
  return "functional data"
}

proc sta_name {inst} {
  return [clean [$inst getName]]
}

proc sequential {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL"}]
}

# A chain that ends on logic takes the class of the timing endpoints behind that logic: functional
# data where it reaches a flop or clock gate, else SRAM inputs or output ports.
proc logic_ends {iterm} {
  set ends {}
  set inst [$iterm getInst]
  foreach end [get_fanout -from [get_pins [clean [$inst getName]]/[[$iterm getMTerm] getName]] -endpoints_only -flat] {
    if {[llength [get_ports -quiet [get_full_name $end]]] == 1} {
      lappend ends [list port [get_full_name $end]]
      continue
    }
    set pin [get_property $end lib_pin_name]
    set cell [get_property [get_cells -of_objects $end] ref_name]
    if {[string match RM_IHPSG13_* $cell]} {
      lappend ends [list sram [regsub {\[[0-9]+\]$} $pin {}]]
    } elseif {$pin in {D GATE}} {
      lappend ends [list capture $pin]
    } else {
      lappend ends [list other [get_full_name $end]]
    }
  }
  return $ends
}

proc logic_class {name iterm} {
  set kinds [lsort -unique [lmap end [logic_ends $iterm] {lindex $end 0}]]
  if {"capture" in $kinds} {
    return "functional data"
  }
  if {$kinds eq "sram"} {
    return "SRAM inputs"
  }
  if {$kinds eq "port"} {
    return "output ports"
  }
  set where [clean [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
  fail "$name reaches $where, and through it no flop, SRAM or output port alone ([join $kinds {, }])"
}

proc logic_sram_pins {iterm} {
  return [lmap end [logic_ends $iterm] {lindex $end 1}]
}

foreach inst $hold_cells {
  set name [$inst getName]
  set loads [endpoints $inst]
  if {[llength $loads] == 0} {
    fail "$name reaches no pin, so it has no class"
  }
  set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  set from_test [dict exists $test_cone [clean $name]/[[$input getMTerm] getName]]
  set found {}
  set captures {}
  set functional {}
  set sram {}
  foreach load $loads {
    lassign $load kind object
    if {$from_test} {
      set class "reset and test pins"
    } elseif {$kind eq "port"} {
      set class "output ports"
    } else {
      set class [pin_class $object]
      if {$class eq ""} {
        fail "$name reaches the clock pin [clean [[$object getInst] getName]]/[[$object getMTerm] getName]"
      }
      if {$class eq "functional data" && ![sequential [$object getInst]]} {
        set class [logic_class $name $object]
      }
      if {$class eq "scan path"} {
        lappend captures [$object getInst]
      } elseif {$class eq "functional data"} {
        lappend functional $object
      } elseif {$class eq "SRAM inputs" && [string match RM_IHPSG13_* [[[$object getInst] getMaster] getName]]} {
        lappend sram [regsub {\[[0-9]+\]$} [[$object getMTerm] getName] {}]
      } elseif {$class eq "SRAM inputs"} {
        lappend sram {*}[logic_sram_pins $object]
      }
    }
    lappend found $class
  }
  set found [lsort -unique $found]
  if {[llength $found] == 1} {
    set class [lindex $found 0]
  } else {
    set class mixed
    dict incr mixes [join $found " + "]
  }
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr class_cells $class
  if {![regexp {^hold[0-9]+$} $name]} {
    dict incr class_resized $class
  }
  foreach pin [lsort -unique $sram] {
    dict incr sram_pins $pin
  }
  dict set class_area $class [expr {[dict get $class_area $class] + $area}]
  set total_area [expr {$total_area + $area}]
  if {[llength $captures] > 0} {
    lappend scan_cells [list $inst [lsort -unique $captures]]
  }
  if {[llength $functional] > 0} {
    lappend functional_cells [list $inst $input $functional]
  }
}

# SCAN PAIRS
# A pair is the flop or scan-in port that starts a chain segment and the flop whose SCD ends it.
set pairs {}
foreach entry $scan_cells {
  lassign $entry inst captures
  set start [source_of $inst]
  lassign $start kind object
  if {$kind eq "port"} {
    set launch port:$object
  } elseif {$kind eq "pin" && [[$object getMTerm] getName] eq "Q"} {
    set launch [[$object getInst] getName]
  } else {
    fail "the scan path through [$inst getName] does not start at a flop or a port"
  }
  foreach capture $captures {
    dict lappend pairs [list $launch [$capture getName]] [$inst getName]
  }
}

# FUNCTIONAL PAIRS
# A hold chain that ends on logic is followed through it to the flop D pins (or clock gate
# enables) that it reaches. Where logic drives the chain, the launch is the start of the worst
# hold path through the chain to that capture, because the driver's input cone holds several flops.
proc captures_of {name iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[sequential $inst]} {
    if {$pin ni {D GATE}} {
      fail "$name reaches [sta_name $inst]/$pin, which is no data pin of a flop or clock gate"
    }
    return [list [list $inst $pin]]
  }
  set found {}
  foreach end [get_fanout -from [get_pins [sta_name $inst]/$pin] -endpoints_only -flat] {
    set end_pin [get_property $end lib_pin_name]
    if {$end_pin in {D GATE}} {
      lappend found [list [sta::sta_to_db_inst [get_cells -of_objects $end]] $end_pin]
    }
  }
  if {[llength $found] == 0} {
    fail "$name reaches [sta_name $inst]/$pin, and through it no flop"
  }
  return $found
}

set functional_pairs {}
set logic_pairs {}
foreach entry $functional_cells {
  lassign $entry inst input loads
  set name [$inst getName]
  set captures {}
  set logic 0
  foreach load $loads {
    if {![sequential [$load getInst]]} {
      set logic 1
    }
    lappend captures {*}[captures_of $name $load]
  }
  lassign [source_of $inst] kind object
  set launch ""
  if {$kind eq "port"} {
    set launch port:$object
  } elseif {$kind eq "pin" && [[$object getMTerm] getName] eq "Q"} {
    set launch [$object getInst]
  } elseif {$kind ne "pin"} {
    fail "the data path through $name starts at no driver"
  }
  foreach capture [lsort -unique $captures] {
    lassign $capture flop pin
    set start $launch
    if {$start eq ""} {
      set path [lindex [find_timing_paths -through [get_pins [clean $name]/[[$input getMTerm] getName]] \
        -to [get_pins [sta_name $flop]/$pin] -path_delay min] 0]
      if {$path eq ""} {
        fail "no hold path through $name to [sta_name $flop]/$pin"
      }
      set point [get_property $path startpoint]
      if {[llength [get_ports -quiet [get_full_name $point]]] == 1} {
        set start port:[get_full_name $point]
      } else {
        set start [sta::sta_to_db_inst [get_cells -of_objects $point]]
        if {[get_property $point lib_pin_name] ni {CLK Q} || ![sequential $start]} {
          fail "the hold path through $name starts at [get_full_name $point], no flop or port"
        }
      }
    }
    if {[string match port:* $start]} {
      set key [list $start [$flop getName] $pin]
    } else {
      set key [list [$start getName] [$flop getName] $pin]
    }
    dict lappend functional_pairs $key $name
    if {$logic || $launch eq ""} {
      dict set logic_pairs $key 1
    }
  }
}

proc clock_pin {name} {
  set pin [get_pins -quiet $name/CLK]
  if {[llength $pin] != 1} {
    fail "no clock pin on $name"
  }
  return $pin
}

# Slack first, with the derates of the constraints; the arrivals then go without derates, so
# that each one is the nominal arrival of the fast corner.
set slacks {}
dict for {pair cells} $pairs {
  set capture [lindex $pair 1]
  dict set slacks $capture [get_property [get_pins $capture/SCD] slack_min]
}
dict for {pair cells} $functional_pairs {
  lassign $pair launch capture pin
  dict set slacks $capture/$pin [get_property [get_pins $capture/$pin] slack_min]
}
unset_timing_derate

# CLOCK TREE RELATION
# Levels are counted up from the deeper of the two leaves to the first net they share, -1 if none.
set paths {}
proc clock_relation {launch capture} {
  foreach flop [list $launch $capture] {
    if {![dict exists $::paths $flop]} {
      dict set ::paths $flop [tree_path [$::block findInst $flop]]
    }
  }
  set launch_path [dict get $::paths $launch]
  set capture_path [dict get $::paths $capture]
  set levels -1
  foreach net $launch_path {
    set above [lsearch -exact $capture_path $net]
    if {$above >= 0} {
      set levels [expr {max([lsearch -exact $launch_path $net], $above)}]
      break
    }
  }
  set arrival [expr {[get_property [clock_pin $capture] arrival_max_rise] -
                     [get_property [clock_pin $launch] arrival_max_rise]}]
  return [list $levels $arrival]
}

proc relation_name {levels} {
  switch -- $levels {
    -1 {return "no common net"}
    0 {return "same leaf"}
    1 {return "sibling leaves"}
    default {return "$levels levels up"}
  }
}

proc clock_gates {flop} {
  set gates {}
  foreach net [dict get $::paths $flop] {
    set driver [[$::block findNet $net] getFirstOutput]
    if {$driver ne "NULL" && [string match *lgcp* [[[$driver getInst] getMaster] getName]]} {
      lappend gates [clean [[$driver getInst] getName]]
    }
  }
  return $gates
}

set rows {}
set results {}
dict for {pair cells} $pairs {
  lassign $pair launch capture
  if {[string match port:* $launch]} {
    dict lappend rows "scan-in port" [list $cells {} [dict get $slacks $capture]]
    lappend results [list {} "scan-in port" $launch $capture [llength $cells] [dict get $slacks $capture]]
    continue
  }
  lassign [clock_relation $launch $capture] levels arrival
  set relation [relation_name $levels]
  dict lappend rows $relation [list $cells $arrival [dict get $slacks $capture]]
  lappend results [list $arrival $relation $launch $capture [llength $cells] [dict get $slacks $capture]]
}

# Register buses are the flop names without the bit index and the synthesis suffix.
proc bus {name} {
  if {[string match port:* $name]} {
    return "port [regsub {\[[0-9]+\]$} [string range $name 5 end] {[]}]"
  }
  return [regsub {\[[0-9]+\]$} [regsub {\$.*$} [clean $name] {}] {[]}]
}

set functional_rows {}
set functional_results {}
set buses {}
dict for {pair cells} $functional_pairs {
  lassign $pair launch capture pin
  set slack [dict get $slacks $capture/$pin]
  set key [list [bus $launch] [bus $capture]]
  if {[string match port:* $launch]} {
    set relation "input port"
    set levels {}
    set arrival {}
    set launch_gates port
  } else {
    lassign [clock_relation $launch $capture] levels arrival
    set relation [relation_name $levels]
    set launch_gates [clock_gates $launch]
  }
  if {![dict exists $paths $capture]} {
    dict set paths $capture [tree_path [$block findInst $capture]]
  }
  dict lappend functional_rows $relation [list $cells $arrival $slack]
  lappend functional_results [list $arrival $relation $launch $capture [llength $cells] $slack]
  dict lappend buses $key [list $cells $levels $arrival $slack $launch_gates [clock_gates $capture]]
}

# REPORT
set report_file [open $::env(CHECK_REPORT) w]
proc line {text} {
  puts $::report_file $text
  puts $text
}

proc relation_table {rows} {
  line [format "%-16s %6s %10s %8s %8s %9s" relation pairs "hold cells" "mean ns" "max ns" "slack ns"]
  set order [list "same leaf" "sibling leaves"]
  foreach relation [lsort -dictionary [dict keys $rows]] {
    if {[regexp {levels up$} $relation]} {
      lappend order $relation
    }
  }
  lappend order "no common net" "scan-in port" "input port"
  foreach relation $order {
    if {![dict exists $rows $relation]} {
      continue
    }
    set entries [dict get $rows $relation]
    set cells [lsort -unique [concat {*}[lmap entry $entries {lindex $entry 0}]]]
    set arrivals [lmap entry $entries {expr {[lindex $entry 1] eq "" ? [continue] : [lindex $entry 1]}}]
    if {[llength $arrivals] > 0} {
      set mean [format %8.3f [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
      set max [format %8.3f [tcl::mathfunc::max {*}$arrivals]]
    } else {
      set mean [format %8s -]
      set max [format %8s -]
    }
    set slack [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 2}]]
    line [format "%-16s %6d %10d %s %s %9.3f" $relation [llength $entries] [llength $cells] $mean $max $slack]
  }
}

proc worst_pairs {results} {
  line [format "%8s %-16s %5s %8s  %s" "diff ns" relation cells "slack ns" "launch -> capture"]
  set timed [lmap result $results {expr {[lindex $result 0] eq "" ? [continue] : $result}}]
  foreach result [lrange [lsort -real -decreasing -index 0 $timed] 0 9] {
    lassign $result arrival relation launch capture cells slack
    line [format "%8.3f %-16s %5d %8.3f  %s -> %s" $arrival $relation $cells $slack [clean $launch] [clean $capture]]
  }
}

line "hold cells of [file tail $::env(CHECK_DB)], fast corner, [file tail $::env(CHECK_SPEF)], [file tail $sdc]"
line [format "hold cells %d, area %.1f um2: %d inserted as hold<N>, %d buffers resized into delay cells" \
  [llength $hold_cells] $total_area $inserted $resized]
line ""
line [format "%-20s %6s %8s %7s %10s %7s" class cells resized share "area um2" share]
foreach class $classes {
  set cells [dict get $class_cells $class]
  set area [dict get $class_area $class]
  line [format "%-20s %6d %8d %6.1f%% %10.1f %6.1f%%" $class $cells [dict get $class_resized $class] \
    [expr {100.0 * $cells / [llength $hold_cells]}] $area [expr {100.0 * $area / $total_area}]]
}
line [format "%-20s %6d %8d %6.1f%% %10.1f %6.1f%%" total [llength $hold_cells] $resized 100.0 $total_area 100.0]
if {[dict size $mixes] > 0} {
  line "a cell that feeds pins of several classes counts once, as mixed:"
  dict for {mix count} $mixes {
    line [format "  %-40s %6d" $mix $count]
  }
}
if {[dict size $sram_pins] > 0} {
  line "hold cells by the SRAM pins that they reach, mixed cells included:"
  dict for {pin count} $sram_pins {
    line [format "  %-40s %6d" $pin $count]
  }
}

line ""
line [format "scan pairs %d, through %d hold cells of the scan and mixed classes" [dict size $pairs] [llength $scan_cells]]
line "arrival difference is the capture clock pin's arrival minus the launch's, without derates; slack is the"
line "worst hold slack at the capture SCD pins, with the derates of the constraints"
relation_table $rows

line ""
line "worst scan pairs by arrival difference"
worst_pairs $results

line ""
line [format "functional pairs %d, through %d hold cells of the functional and mixed classes" \
  [dict size $functional_pairs] [llength $functional_cells]]
line [format "%d of the pairs pass logic between a flop and the hold chain; where logic drives the chain, the launch is" \
  [dict size $logic_pairs]]
line "the start of the worst hold path through it; slack is the worst hold slack at the capture D pins"
relation_table $functional_rows

line ""
line "worst functional pairs by arrival difference"
worst_pairs $functional_results

line ""
line "functional bus pairs with the most hold cells, and the clock gates on their launch and capture clocks"
set ranked {}
dict for {key entries} $buses {
  set cells [lsort -unique [concat {*}[lmap entry $entries {lindex $entry 0}]]]
  lappend ranked [list [llength $cells] $key $entries]
}
set table {}
set width [string length "capture gates"]
foreach bus_pair [lrange [lsort -integer -decreasing -index 0 [lsort -dictionary -index 1 $ranked]] 0 9] {
  lassign $bus_pair count key entries
  set levels [lsort -integer -unique [lmap entry $entries {expr {[lindex $entry 1] eq "" ? [continue] : [lindex $entry 1]}}]]
  if {[llength $levels] == 0} {
    set span -
  } elseif {[llength $levels] == 1} {
    set span $levels
  } else {
    set span [lindex $levels 0]-[lindex $levels end]
  }
  set arrivals [lmap entry $entries {expr {[lindex $entry 2] eq "" ? [continue] : [lindex $entry 2]}}]
  if {[llength $arrivals] > 0} {
    set max [format %8.3f [tcl::mathfunc::max {*}$arrivals]]
  } else {
    set max [format %8s -]
  }
  set slack [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 3}]]
  set gates {}
  foreach side {4 5} {
    set names [lsort -unique [concat {*}[lmap entry $entries {lindex $entry $side}]]]
    lappend gates [expr {[llength $names] == 0 ? "none" : [join $names ,]}]
    set width [expr {max($width, [string length [lindex $gates end]])}]
  }
  lappend table [list $count [llength $entries] $span $max $slack {*}$gates {*}$key]
}
line [format "%5s %5s %6s %8s %8s  %-*s %-*s %s" cells pairs levels "max ns" "slack ns" \
  $width "launch gates" $width "capture gates" "launch -> capture"]
foreach row $table {
  lassign $row count pairs_count span max slack launch_gates capture_gates launch_bus capture_bus
  line [format "%5d %5d %6s %s %8.3f  %-*s %-*s %s -> %s" $count $pairs_count $span $max $slack \
    $width $launch_gates $width $capture_gates $launch_bus $capture_bus]
}
close $report_file
puts "hold buffers: PASS, [llength $hold_cells] hold cells classed"
