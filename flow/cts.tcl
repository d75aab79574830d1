source flow/util.tcl

read_corner_libraries
read_db [file join [stage_dir stitch] $::env(TOP).odb]
set out [stage_dir cts]

define_scenes
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# clock trees
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -max_skew $::env(CTS_MAX_SKEW)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Each macro gets a buffer of its own near its clock pins, fed from the tree
# at the level that arrives MACRO_CLOCK_LEAD before the registers. The early
# edge covers the macros' input hold without delay cells and gives the read
# data the same time back.
# the first net up the tree with the polarity of $net, an arrival at its
# driver before $target less a buffer, and room for one more load
proc early_clock_net {net target} {
  set inversions 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set driver_inst [$driver getInst]
    set driver_pin [get_pins [$driver_inst getName]/[[$driver getMTerm] getName]]
    set early [expr {[get_property $driver_pin arrival_max_rise] + $::env(MACRO_CLOCK_BUFFER_DELAY) <= $target}]
    if {$early && $inversions % 2 == 0 && [llength [$net getITerms]] <= $::env(CTS_CLUSTER_SIZE)} {
      break
    }
    set master [[$driver_inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
      break
    }
    if {$kind eq "inv"} {
      incr inversions
    }
    set net [[$driver_inst findITerm A] getNet]
  }
  if {$inversions % 2} {
    error "no early clock net of the same polarity as [$net getName]"
  }
  return $net
}

set block [ord::get_db_block]
set arrivals {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
  lappend arrivals [get_property $pin arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
set target [expr {$median - $::env(MACRO_CLOCK_LEAD)}]
set buffer_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set report [open $out/clock_taps.rpt w]
puts $report [format "register clock median %.3f ns, macro target %.3f ns" $median $target]
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  set inst [$block findInst [get_full_name $macro]]
  set clock_iterms {}
  foreach name {A_CLK A_BIST_CLK} {
    lappend clock_iterms [$inst findITerm $name]
  }

  set net [early_clock_net [[lindex $clock_iterms 0] getNet] $target]

  set old_nets [lsort -unique [lmap iterm $clock_iterms {$iterm getNet}]]
  set buffer [odb::dbInst_create $block $buffer_master [$inst getName]_clock_buffer]
  set macro_net [odb::dbNet_create $block [$inst getName]_clock]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $macro_net
  foreach iterm $clock_iterms {
    $iterm disconnect
    $iterm connect $macro_net
  }

  # leaf buffers left without loads go
  foreach old_net $old_nets {
    while {[llength [$old_net getITerms]] == 1 && [$old_net getFirstOutput] ne "NULL"} {
      set idle [[$old_net getFirstOutput] getInst]
      set upstream [[$idle findITerm A] getNet]
      odb::dbInst_destroy $idle
      odb::dbNet_destroy $old_net
      set old_net $upstream
    }
  }

  # just outside the macro edge that holds the clock pin
  set pin_box [[lindex $clock_iterms 0] getBBox]
  set macro_box [$inst getBBox]
  set x [$pin_box xMin]
  if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
    set y [expr {[$macro_box yMin] - 20000}]
  } else {
    set y [expr {[$macro_box yMax] + 10000}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts $report [format "%s fed from %s" [$inst getName] [$net getName]]
}
detailed_placement
estimate_parasitics -placement

# A buffer far from its feed arrives late, so it moves up the tree one level
# at a time until it is on time, and back one level if that overshoots.
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  set clock_pin [get_pins [get_full_name $macro]/A_CLK]
  set input [[$block findInst [get_full_name $macro]_clock_buffer] findITerm A]
  for {set step 0} {$step < 8} {incr step} {
    set late [expr {[get_property $clock_pin arrival_max_rise] - $target}]
    if {$late <= $::env(CLOCK_TAP_TOLERANCE)} {
      break
    }
    set previous [$input getNet]
    set driver [$previous getFirstOutput]
    set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set net [early_clock_net $previous [expr {[get_property $driver_pin arrival_max_rise] - 0.01}]]
    if {[$net getName] eq [$previous getName]} {
      break
    }
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    if {[get_property $clock_pin arrival_max_rise] < $target - $::env(MACRO_CLOCK_LEAD)} {
      $input disconnect
      $input connect $previous
      estimate_parasitics -placement
      break
    }
    puts $report [format "%s late by %.3f ns, fed from %s" [get_full_name $macro] $late [$net getName]]
  }
}
estimate_parasitics -placement
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  set pin [get_pins [get_full_name $macro]/A_CLK]
  puts $report [format "%s clock arrival %.3f ns" [get_full_name $macro] [get_property $pin arrival_max_rise]]
}

# The clock pad passes a falling edge about 1 ns later than a rising one, so
# the registers behind the core clock's own inverters come late. Each such
# inverter is fed from earlier in the tree by that lateness, measured as the
# capture clock delay of paths into a sample of registers.
proc capture_latency {registers} {
  set latencies {}
  foreach register $registers {
    set data [get_pins -quiet [get_full_name $register]/D]
    set path [lindex [find_timing_paths -to $data -path_delay max] 0]
    if {[llength $data] && $path ne ""} {
      lappend latencies [expr {[$path target_clk_delay] * 1e9}]
    }
  }
  set latencies [lsort -real $latencies]
  return [lindex $latencies [expr {[llength $latencies] / 2}]]
}

# registers on the clock net, through the buffers and inverters of the tree
proc clock_sinks {net limit} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] && [llength $sinks] < $limit} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        continue
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks [get_cells [$inst getName]]
      } elseif {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        lappend nets [[$inst getFirstOutput] getNet]
      }
    }
  }
  return [lrange $sinks 0 [expr {$limit - 1}]]
}

set sample {}
foreach register [all_registers -edge_triggered -rise_clock core_clk] {
  if {[incr count] % 50 == 0} {
    lappend sample $register
  }
}
set reference [capture_latency $sample]
puts $report [format "core clock capture latency %.3f ns" $reference]
# synthesis and placement timed the release of rst_ni against this latency
set assumed [ideal_latency]
puts $report [format "latency assumed before the tree %.3f ns" $assumed]
if {$reference < $assumed} {
  close $report
  error [format "the tree gives a capture latency of %.3f ns, and flow/ideal_clocks.sdc assumes %.3f ns" $reference $assumed]
}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_inv_*"] -filter "direction == input"] {
  set cell [get_cells -of_objects $pin]
  set clock_names [lmap clock [get_property $pin clocks] {get_full_name $clock}]
  if {[string match clkbuf_* [get_full_name $cell]] || "core_clk" ni $clock_names} {
    continue
  }
  set inverter [$block findInst [get_full_name $cell]]
  set latency [capture_latency [clock_sinks [[$inverter getFirstOutput] getNet] 20]]
  if {$latency eq ""} {
    continue
  }
  set late [expr {$latency - $reference}]
  if {$late > $::env(CLOCK_TAP_TOLERANCE)} {
    set input [$inverter findITerm A]
    set driver [[$input getNet] getFirstOutput]
    set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set inverter_target [expr {[get_property $driver_pin arrival_max_rise] - $late + $::env(MACRO_CLOCK_BUFFER_DELAY)}]
    set net [early_clock_net [$input getNet] $inverter_target]
    $input disconnect
    $input connect $net
    puts $report [format "%s late by %.3f ns, fed from %s" [get_full_name $cell] $late [$net getName]]
  }
}

# A move can take away the only load of a tree buffer, which then drives
# nothing and would be left without parasitics in the extraction and the
# views. Such buffers are removed, again until none is left, since a removal
# can leave the buffer before it without load in turn.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set net [[$inst getFirstOutput] getNet]
    set loads 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      incr loads [llength [$net getBTerms]]
    }
    if {$loads == 0} {
      puts $report [format "%s removed, it drives nothing" [$inst getName]]
      foreach iterm [$inst getITerms] {
        $iterm disconnect
      }
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      odb::dbInst_destroy $inst
      set removed 1
    }
  }
}
estimate_parasitics -placement
close $report
report_clock_skew > $out/skew.rpt

# setup at the slow corner, hold at both
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose -report_file_name $out/placement.rpt

global_connect
check_supply_pins

write_db $out/$::env(TOP).odb
