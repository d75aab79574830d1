proc read_libraries {} {
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
}

# Every mode at both corners, so that repair sees setup at the slow corner and
# hold at both.
proc read_corner_libraries {} {
  foreach lib [concat $::env(SLOW_LIBS) $::env(FAST_LIBS)] {
    read_liberty $lib
  }
}

proc define_scenes {} {
  foreach mode $::env(MODES) {
    read_constraints $mode -mode $mode
    read_sdc -mode $mode flow/forwarded_ports.sdc
  }
  foreach mode $::env(MODES) {
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIBS)
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIBS)
  }

  # reports and queries without a scene of their own read the functional mode at the slow corner
  set_scene func_slow
}

proc stage_dir {stage} {
  return [file join $::env(BUILD_DIR) $stage]
}

# A constraint that matches nothing only warns while the file is read, so the
# warnings are collected and turned into an error.
proc read_constraints {mode args} {
  set sdc [file join $::env(SDC_DIR) $mode.sdc]
  if {![file exists $sdc]} {
    error "constraints of mode $mode missing: $sdc"
  }
  utl::teeStringBegin
  set failed [catch {read_sdc {*}$args $sdc} message]
  set output [utl::teeStringEnd]
  if {$failed} {
    error "constraints of mode $mode: $message"
  }
  set warnings [lsearch -all -inline -regexp [split $output "\n"] {WARNING|ERROR}]
  if {[llength $warnings]} {
    error "constraints of mode $mode do not all apply:\n[join $warnings \n]"
  }
}

# Before the tree every clock reaches its registers with no insertion delay,
# while port budgets count from the clock pins, so port paths read short by
# that delay. Until the tree is built, repair and reports take register paths
# only, and the port paths are repaired from the tree on.
proc release_port_paths {} {
  set_false_path -from [all_inputs -no_clocks]
  set_false_path -to [all_outputs]
}

# An endpoint or port counts as constrained where a path is timed to or from
# it, a bound of set_max_delay alone included, or where a clock starts, as on
# the forwarded clocks' outputs.
proc timed {name} {
  set object [get_ports -quiet $name]
  if {![llength $object]} {
    set object [get_pins -quiet $name]
  }
  foreach clock [all_clocks] {
    if {$name in [get_full_name [get_property $clock sources]]} {
      return 1
    }
  }
  if {![llength $object]} {
    return 0
  }
  return [expr {[llength [find_timing_paths -to $object -path_delay min_max]] || [llength [find_timing_paths -from $object -path_delay min_max]]}]
}

proc check_constraints {mode report} {
  check_setup -verbose -no_input_delay -no_output_delay -no_clock -unconstrained_endpoints \
    -loops -generated_clocks > $report
  set channel [open $report]
  set lines [split [read $channel] "\n"]
  close $channel
  set faults {}
  foreach line $lines {
    if {[regexp {^Warning: (.*)} $line -> heading]} {
      set excusable [regexp {unconstrained endpoint|set_input_delay|set_output_delay} $heading]
    } elseif {[regexp {^\s+(\S+)} $line -> name] && !($excusable && [timed $name])} {
      lappend faults "$heading $name"
    }
  }
  if {[llength $faults]} {
    error "timing setup of mode $mode is incomplete, see $report:\n[join [lrange $faults 0 19] \n]"
  }
}

proc check_supply_pins {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are not connected, such as [lrange $open 0 9]"
  }
}
