source flow/util.tcl

set stage $::env(STAGE)
set corner $::env(CORNER)
set out [stage_dir $stage]

foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}
read_db [file join $out $::env(TOP).odb]
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

# The derates of the constraints would add 10% of the insertion delay to
# every skew, so the tree is measured without them.
unset_timing_derate

# wires, from the stage's extraction once routed
source $::env(PLATFORM_DIR)/setRC.tcl
set parasitics placement
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set parasitics extracted
    break
  }
}
if {$parasitics eq "extracted"} {
  read_spef [file join $out $::env(TOP).spef]
} else {
  estimate_parasitics -placement
}

# A clock pin that an odd number of inverters feeds rises at the falling
# source edge, which makes its rising arrival the later of the two.
proc latency {pin clock} {
  lassign [$clock waveform] rise fall
  set rising [get_property $pin arrival_max_rise]
  if {$rising <= [get_property $pin arrival_max_fall]} {
    return [expr {$rising - $rise * 1e9}]
  }
  return [expr {$rising - $fall * 1e9}]
}

proc spread {values} {
  if {![llength $values]} {
    return "0 0 0 0"
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set sorted [lsort -real $values]
  return [format "%d %.4f %.4f %.4f" [llength $values] [lindex $sorted 0] [lindex $sorted end] [expr {$sum / [llength $values]}]]
}

# the tree builder marks the nets that it builds
set tree_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    incr tree_nets
  }
}

set report [open $out/clocks.$corner.rpt w]
puts $report "stage $stage"
puts $report "corner $corner"
puts $report "parasitics $parasitics"
puts $report "tree_nets $tree_nets"

# register clock pins of each clock, macros apart
set macros [get_cells * -filter "is_memory == true"]
set macro_names [lmap cell $macros {get_full_name $cell}]
set core_arrival [dict create]
foreach clock [all_clocks] {
  set registers {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set value [latency $pin $clock]
    if {[get_name $clock] eq "core_clk"} {
      dict set core_arrival [get_full_name $pin] $value
    }
    if {[get_full_name [get_cells -of_objects $pin]] ni $macro_names} {
      lappend registers $value
    }
  }
  if {[llength $registers]} {
    puts $report "registers [get_name $clock] [spread $registers]"
  }
}

# forwarded clocks at their pads
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $clock is_generated] && [get_property $source is_port]} {
      lassign [$clock waveform] rise fall
      set rising [expr {[get_property $source arrival_max_rise] - $rise * 1e9}]
      set falling [expr {[get_property $source arrival_max_fall] - $fall * 1e9}]
      puts $report [format "port %s %s %.4f %.4f" [get_name $clock] [get_full_name $source] $rising $falling]
    }
  }
}

# Each macro's clock pins are compared with the registers that launch into
# its inputs and those that capture its read data.
set core_clock [get_clocks core_clk]
foreach macro $macros {
  set inputs {}
  set clock_pins {}
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      lappend clock_pins $pin
    } else {
      lappend inputs $pin
    }
  }
  set interface {}
  foreach start [get_fanin -to $inputs -startpoints_only] {
    if {[dict exists $core_arrival [get_full_name $start]]} {
      lappend interface [dict get $core_arrival [get_full_name $start]]
    }
  }
  set outputs [get_pins -of_objects $macro -filter "direction == output"]
  foreach end [get_fanout -from $outputs -endpoints_only] {
    foreach pin [get_pins -of_objects [get_cells -of_objects $end] -filter "is_register_clock"] {
      if {[dict exists $core_arrival [get_full_name $pin]]} {
        lappend interface [dict get $core_arrival [get_full_name $pin]]
      }
    }
  }
  foreach pin $clock_pins {
    puts $report [format "macro %s %.4f %s" [get_full_name $pin] [latency $pin $core_clock] [spread $interface]]
  }
}
close $report
