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
# only, and the port paths are repaired from the tree on. The release of rst_ni
# stays timed, against the latency that flow/ideal_clocks.sdc sets on the clocks.
proc release_port_paths {} {
  set released {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ne "rst_ni"} {
      lappend released $port
    }
  }
  set_false_path -from $released
  set_false_path -to [all_outputs]
}

# the clock latency that the tree is expected to give, for the stages with ideal clocks
proc read_ideal_latency {} {
  read_sdc flow/ideal_clocks.sdc
}

# the figure of that latency, read from the file without applying it
proc ideal_latency {} {
  set channel [open flow/ideal_clocks.sdc]
  set text [read $channel]
  close $channel
  if {![regexp -line {^set ideal_latency ([0-9.]+)$} $text -> value]} {
    error "flow/ideal_clocks.sdc sets no ideal_latency"
  }
  return $value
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

# A pad feeds a rail when its pin of that rail reaches the pad's outer edge,
# where the bond pad sits. The other pads only carry the rails along the ring.
proc supply_pad_pins {net_name} {
  set iterms {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isPad]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getName] eq $net_name && [[[$iterm getMTerm] getBBox] yMin] == 0} {
        lappend iterms $iterm
      }
    }
  }
  return $iterms
}

proc pad_side {inst} {
  set core [[ord::get_db_block] getCoreArea]
  set box [$inst getBBox]
  if {[$box yMax] <= [$core yMin]} {
    return south
  } elseif {[$box yMin] >= [$core yMax]} {
    return north
  } elseif {[$box xMax] <= [$core xMin]} {
    return west
  } elseif {[$box xMin] >= [$core xMax]} {
    return east
  }
  error "pad [$inst getName] lies over the core"
}

# A box in the frame of a pad on the given side: the first pair runs along the
# pad edge, the second grows toward the core.
proc to_pad_frame {side x0 y0 x1 y1} {
  switch $side {
    south { return [list $x0 $x1 $y0 $y1] }
    north { return [list $x0 $x1 [expr {-$y1}] [expr {-$y0}]] }
    west  { return [list $y0 $y1 $x0 $x1] }
    east  { return [list $y0 $y1 [expr {-$x1}] [expr {-$x0}]] }
  }
}

proc from_pad_frame {side along0 along1 depth0 depth1} {
  switch $side {
    south { return [list $along0 $depth0 $along1 $depth1] }
    north { return [list $along0 [expr {-$depth1}] $along1 [expr {-$depth0}]] }
    west  { return [list $depth0 $along0 $depth1 $along1] }
    east  { return [list [expr {-$depth1}] $along0 [expr {-$depth0}] $along1] }
  }
}

# pin shapes of an instance terminal on the die, as layer and box
proc pin_shapes {iterm} {
  set shapes {}
  set transform [[$iterm getInst] getTransform]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      set box [$geometry getBox]
      $transform apply $box
      lappend shapes [list [[$geometry getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

# Special wires of a net between a pad and the core edge, and up to margin
# beside the pad, as layer, box, shape type and owner. A via gives a box on
# each of its two metal layers, with the same owner.
proc gap_shapes {net inst {margin 0}} {
  set core [[ord::get_db_block] getCoreArea]
  set box [$inst getBBox]
  switch [pad_side $inst] {
    south { set window [list [expr {[$box xMin] - $margin}] [$box yMin] [expr {[$box xMax] + $margin}] [$core yMin]] }
    north { set window [list [expr {[$box xMin] - $margin}] [$core yMax] [expr {[$box xMax] + $margin}] [$box yMax]] }
    west  { set window [list [$box xMin] [expr {[$box yMin] - $margin}] [$core xMin] [expr {[$box yMax] + $margin}]] }
    east  { set window [list [$core xMax] [expr {[$box yMin] - $margin}] [$box xMax] [expr {[$box yMax] + $margin}]] }
  }
  lassign $window x0 y0 x1 y1
  set shapes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox xMax] < $x0 || [$sbox xMin] > $x1 || [$sbox yMax] < $y0 || [$sbox yMin] > $y1} {
        continue
      }
      set type [$sbox getWireShapeType]
      if {![$sbox isVia]} {
        lappend shapes [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] $type $sbox]
        continue
      }
      foreach shape [$sbox getViaBoxes] {
        set layer [$shape getTechLayer]
        if {[$layer getType] eq "ROUTING"} {
          set via_box [$shape getBox]
          lappend shapes [list [$layer getName] [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax] $type $sbox]
        }
      }
    }
  }
  return $shapes
}
