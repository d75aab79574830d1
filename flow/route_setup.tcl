source flow/util.tcl

# Setup of the functional mode at the slow corner
# The route stage repairs setup on its own extraction, which read up to 0.15 ns
# more slack than sign-off's at the clock gates of the memory test collars, and
# its repair takes back the upsizing that would cure them. This session reads
# the route stage's parasitics with the capacitance unit of sign-off's slow
# corner, and on every path under ROUTE_SETUP_MARGIN gives each driver whose
# output slew is over ROUTE_SETUP_SLEW the next drive strength of its cell,
# keeping the change only where the path gains.
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
set out [stage_dir route]
read_db [file join $out $::env(TOP).odb]
read_constraints func
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_propagated_clock [all_clocks]
read_spef $::env(ROUTE_SETUP_SPEF)
puts [format "func setup at the slow corner before: %.3f ns" [sta::worst_slack -max]]

# next drive strength of the same cell, if any is allowed
proc larger_cell {master} {
  if {![regexp {^(.*_)([0-9]+)$} $master -> base size]} {
    return ""
  }
  set best ""
  set best_size 0
  foreach cell [get_lib_cells */${base}*] {
    set name [get_name $cell]
    if {![regexp "^${base}(\[0-9\]+)\$" $name -> other] || $other <= $size} {
      continue
    }
    set allowed 1
    foreach pattern $::env(DONT_USE) {
      if {[string match $pattern $name]} {
        set allowed 0
      }
    }
    if {$allowed && ($best eq "" || $other < $best_size)} {
      set best $name
      set best_size $other
    }
  }
  return $best
}

set block [ord::get_db_block]
remove_fillers
global_route -start_incremental
set changed {}

# falling-edge port registers
# Sign-off holds the core clock's registers on port paths within 0.5 ns of
# their mean arrival. The tree stage feeds the core clock's inverters for the
# whole clock's capture latency, which after routing left the framer's
# falling-edge output registers 0.6 ns before the others, so buffers go in
# front of their clock pins until they are within ROUTE_PORT_CLOCK_GAP.
set half_period [expr {[get_property [get_clocks core_clk] period] / 2.0}]
set budget_ports {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set is_clock 0
  foreach clock [all_clocks] {
    if {[get_full_name $port] in [lmap source [get_property $clock sources] {get_full_name $source}]} {
      set is_clock 1
    }
  }
  if {!$is_clock} {
    lappend budget_ports $port
  }
}
set falling_names [lmap cell [all_registers -fall_clock core_clk -edge_triggered -cells] {get_full_name $cell}]
set rising_names [lmap cell [all_registers -rise_clock core_clk -edge_triggered -cells] {get_full_name $cell}]
set rising_pins {}
set falling_pins {}
foreach pin [concat [get_fanout -from $budget_ports -endpoints_only -trace_arcs enabled] \
  [get_fanin -to $budget_ports -startpoints_only -trace_arcs enabled]] {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq "" || ![get_property $cell is_sequential]} {
    continue
  }
  set name [get_full_name $cell]
  set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]
  if {$name in $falling_names} {
    lappend falling_pins $clock_pin
  } elseif {$name in $rising_names} {
    lappend rising_pins $clock_pin
  }
}
set falling_pins [lsort -unique $falling_pins]
set rising_pins [lsort -unique $rising_pins]
proc mean_arrival {pins offset} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise] - $offset}]
  }
  return [expr {$sum / [llength $pins]}]
}
if {[llength $falling_pins] && [llength $rising_pins]} {
  for {set step 0} {$step < 3} {incr step} {
    set rising [mean_arrival $rising_pins 0.0]
    set falling [mean_arrival $falling_pins $half_period]
    puts [format "core clock port registers: %d rising at %.3f ns, %d falling at %.3f ns" \
      [llength $rising_pins] $rising [llength $falling_pins] $falling]
    if {$falling >= $rising - $::env(ROUTE_PORT_CLOCK_GAP)} {
      break
    }
    set before {}
    foreach inst [$block getInsts] {
      dict set before [$inst getName] 1
    }
    set by_net {}
    foreach pin $falling_pins {
      dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
    }
    dict for {net pins} $by_net {
      insert_buffer -buffer_cell $::env(ROUTE_PORT_CLOCK_BUFFER) -load_pins $pins \
        -buffer_name port_clock_buf -net_name port_clock_net
    }
    foreach inst [$block getInsts] {
      if {![dict exists $before [$inst getName]]} {
        lappend changed [$inst getName]
      }
    }
  }
}
set port_buffers [llength $changed]

# duty of the forwarded clocks
# fe_clk_o rises from the divider's rising-edge register, deep in the core
# clock's tree behind a repair buffer, and falls from its falling-edge register
# on a short inverter branch, and its pad rises more slowly than it falls.
# Delay cells between the falling-edge register and the gate that joins the
# two move only the fall, until the high phase is within ROUTE_DUTY_TOLERANCE
# of half the period. The link clock's fall moves with it and opens only the
# scan lockup latches.
proc high_phase {port} {
  return [expr {[get_property $port arrival_max_fall] - [get_property $port arrival_max_rise]}]
}
set duty_cells 0
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_full_name $source] ni $::env(ROUTE_DUTY_PORTS)} {
      continue
    }
    set ideal [expr {[get_property $clock period] / 2.0}]
    set join_pins {}
    foreach pin [get_fanin -to $source -startpoints_only -trace_arcs all] {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq "" || [get_full_name $cell] ni $falling_names} {
        continue
      }
      set output [get_pins -of_objects $cell -filter "direction == output"]
      foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        set reached [lmap end [get_fanout -from $load -trace_arcs all -endpoints_only] {get_full_name $end}]
        if {[get_full_name $source] in $reached} {
          lappend join_pins $load
        }
      }
    }
    if {[llength $join_pins] != 1} {
      puts "forwarded clock [get_full_name $source]: [llength $join_pins] falling-edge joins, left as it is"
      continue
    }
    set join_pin [lindex $join_pins 0]
    for {set step 0} {$step < 6} {incr step} {
      set high [high_phase $source]
      puts [format "forwarded clock %s: high phase %.3f ns of %.3f" [get_full_name $source] $high $ideal]
      if {$high >= $ideal - $::env(ROUTE_DUTY_TOLERANCE)} {
        break
      }
      insert_buffer -buffer_cell [lindex $::env(ROUTE_DUTY_CELLS) 0] -load_pins $join_pin \
        -buffer_name duty_delay -net_name duty_net
      set delay_cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $join_pin] -filter "direction == output"]]
      lappend changed [get_full_name $delay_cell]
      incr duty_cells
      foreach smaller [lrange $::env(ROUTE_DUTY_CELLS) 1 end] {
        if {[high_phase $source] <= $ideal + $::env(ROUTE_DUTY_TOLERANCE)} {
          break
        }
        replace_cell $delay_cell $smaller
      }
    }
  }
}

# upsizing along the failing paths
for {set pass 0} {$pass < 4} {incr pass} {
  set paths [sta::find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $::env(ROUTE_SETUP_MARGIN) -sort_by_slack]
  set gained 0
  foreach path $paths {
    set end [get_property $path endpoint]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] < $::env(ROUTE_SETUP_SLEW)} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_sequential] || [get_property $cell is_clock_gate] || [get_property $cell is_macro]} {
        continue
      }
      set master [get_property $cell ref_name]
      set larger [larger_cell $master]
      if {$larger eq ""} {
        continue
      }
      set before [get_property $end slack_max]
      replace_cell $cell $larger
      if {[get_property $end slack_max] > $before + 0.001} {
        lappend changed [get_full_name $cell]
        incr gained
      } else {
        replace_cell $cell $master
      }
    }
  }
  puts [format "pass %d: %d cells upsized, func setup at the slow corner %.3f ns" $pass $gained [sta::worst_slack -max]]
  if {$gained == 0} {
    break
  }
}
set changed [lsort -unique $changed]

# the upsized cells are placed again, the others stay
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact -sorted $changed [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# the nets of the upsized cells are routed again
set touched {}
foreach name $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "setup repair of func: $port_buffers port clock buffers, $duty_cells duty delay cells, [expr {[llength $changed] - $port_buffers - $duty_cells}] cells upsized, [llength $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 64

# fillers and checks
filler_placement $::env(FILL_CELLS)
global_connect
check_supply_pins
check_placement -verbose -report_file_name $out/placement.rpt
detailed_route -check_only -output_drc $out/route_drc.rpt

write_db $out/$::env(TOP).odb
write_def $out/$::env(TOP).def

set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $out/$::env(TOP).spef
