set mode $::env(MODE)
set corner $::env(CORNER)

foreach lib [set ::env([string toupper $corner]_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

# parasitics
read_spef $::env(SPEF)
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "report_parasitic_annotation gave no count"
}

# constraints, with clocks propagated as at sign-off
read_sdc $::env(SDC_DIR)/$mode.sdc
set_propagated_clock [all_clocks]

# worst path of every endpoint, sorted into the classes of the slack table
proc path_class {end} {
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  set role [$end check_role]
  if {[llength [get_ports -quiet $start]]} {
    return "input_port"
  }
  if {[llength [get_ports -quiet $finish]]} {
    return "output_port"
  }
  if {[string match "latch*" $role]} {
    return "latch"
  }
  if {$role in {recovery removal}} {
    return "reset"
  }
  return "register"
}

set channel [open $::env(REPORT).new w]
puts $channel "run $mode $corner [file normalize $::env(SPEF)] unannotated $unannotated"
foreach {delay kind} {max setup min hold} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set worst {}
  set negative {}
  foreach end $ends {
    set class [path_class $end]
    set slack [get_property $end slack]
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
      dict set worst $class [list $slack $end]
    }
    if {$slack < 0} {
      dict incr negative $class
    }
  }
  puts $channel "endpoints $kind [llength $ends]"
  dict for {class count} $negative {
    puts $channel "negative $kind $class $count"
  }
  dict for {class entry} $worst {
    lassign $entry slack end
    set nets {}
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} {
        set net [get_full_name $pin]
      } else {
        set net [get_full_name [$pin net]]
      }
      if {$net ni $nets} {
        lappend nets $net
      }
    }
    puts $channel [format "worst %s %s %.6f %s %s" $kind $class $slack \
      [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]]
    puts $channel "nets $kind $class [join $nets { }]"
  }
}
close $channel
file rename -force $::env(REPORT).new $::env(REPORT)
