# INPUTS
# A fault goes to the fail proc of the script that sources this file, which names its own check.
proc require_env {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "$name is not set"
    }
  }
}

# Arguments go in pairs of a description and a file.
proc require_files {args} {
  foreach {what path} $args {
    if {![file isfile $path]} {
      fail "no $what $path"
    }
  }
}

proc shift_sdc {} {
  if {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne ""} {
    return $::env(CHECK_SDC)
  }
  return [file join [file dirname [info script]] .. constraints ccm_shift.sdc]
}

# CLOCK CORNER
# One corner a session, so that no view of another corner leaks into the arrivals. Clocks and
# port drivers come from the functional constraints. The tree is propagated and derates are
# taken off, so each arrival is the nominal one of this corner. A routed database comes with the
# extracted parasitics of its corner, and before routing the wires are estimated. The result
# names the wires for the report heading.
proc read_clock_corner {} {
  lassign [dict get $::corner_views $::env(CLOCK_CORNER)] cell_view macro_view
  read_liberty $::views/lib/sg13g2_stdcell_$cell_view.lib
  foreach master $::macro_masters {
    read_liberty $::views/lib/${master}_$macro_view.lib
  }
  read_db $::env(CLOCK_DB)
  read_sdc $::env(CLOCK_SDC)
  set_propagated_clock [all_clocks]
  unset_timing_derate
  if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    return "extracted wires ([file tail $::env(CLOCK_SPEF)])"
  }
  set_wire_rc -signal -layer $::wire_rc_signal_layer
  set_wire_rc -clock -layer $::wire_rc_clock_layer
  estimate_parasitics -placement
  return "wires estimated from placement"
}

# PARASITICS
# Unused SRAM outputs have no wire, so only a driver with loads must be annotated.
proc check_annotation {spef} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    fail "no count of unannotated drivers from the timer"
  }
  set bare 0
  foreach text [split $annotation \n] {
    set name [string trim $text]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
        continue
      }
    }
    if {$bare == 0} {
      set first $name
    }
    incr bare
  }
  if {$bare > 0} {
    fail "$bare drivers with loads have no parasitics from [file tail $spef], first $first"
  }
}
