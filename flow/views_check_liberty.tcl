set views $::env(VIEWS_DIR)
set top $::env(TOP)
set faults {}

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_verilog $views/$top.v
link_design $top
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}

# supplies of the pad list, and the ports that func mode holds constant
set channel [open $views/pads.tsv]
set rows [lrange [split [string trim [read $channel]] "\n"] 1 end]
close $channel
set supplies {}
foreach row $rows {
  lassign [split $row "\t"] side position x y cell signal direction
  if {$direction in {power ground} && $signal ni $supplies} {
    lappend supplies $signal
  }
}
set channel [open $views/sdc/func.sdc]
set held [regexp -all -inline {set_case_analysis \S+ \[get_ports \{([^\}]+)\}\]} [read $channel]]
close $channel
set held [dict values $held]

set summary {}
foreach corner $::env(VIEW_CORNERS) {
  read_liberty $views/lib/${top}_$corner.lib
  set cell [get_lib_cells -quiet ${top}_$corner/$top]
  if {$cell eq ""} {
    lappend faults "$corner: no cell $top"
    continue
  }

  # pins against the netlist's ports and the pad list's supplies
  set pins {}
  foreach pin [get_lib_pins -of_objects $cell] {
    if {![$pin is_bus]} {
      dict set pins [get_name $pin] [get_property $pin direction]
    }
  }
  dict for {name direction} $ports {
    if {![dict exists $pins $name]} {
      lappend faults "$corner: port $name has no pin"
    } elseif {[dict get $pins $name] ne $direction} {
      lappend faults "$corner: pin $name is [dict get $pins $name], the port $direction"
    }
  }
  dict for {name direction} $pins {
    if {![dict exists $ports $name]} {
      lappend faults "$corner: pin $name is no port of the netlist"
    }
  }
  set supply_pins {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd]} {
      lappend supply_pins [$port bus_name]
    }
  }
  $iterator finish
  foreach supply $supplies {
    if {$supply ni $supply_pins} {
      lappend faults "$corner: supply $supply of the pad list has no pg_pin"
    }
  }

  # arcs: each output is driven, each input is a clock, checked, or held
  set roles {}
  set driven {}
  set checked {}
  set clocks {}
  set arc_count 0
  foreach arc_set [$cell timing_arc_sets] {
    incr arc_count
    set role [$arc_set role]
    dict incr roles $role
    set to [get_name [$arc_set to]]
    switch -glob $role {
      setup - hold - recovery - removal { lappend checked $to }
      width - period { lappend clocks $to }
      default { lappend driven $to }
    }
  }
  set bare_inputs 0
  dict for {name direction} $pins {
    if {$direction eq "output" && $name ni $driven} {
      lappend faults "$corner: output $name has no arc"
    }
    if {$direction eq "input" && $name ni $checked && $name ni $clocks} {
      if {$name in $held} {
        incr bare_inputs
      } else {
        lappend faults "$corner: input $name is neither a clock nor checked"
      }
    }
  }
  set line [format "%s pins %d supply_pins %d arc_sets %d clocks %d held_inputs %d roles {%s}" $corner \
    [dict size $pins] [llength $supply_pins] $arc_count [llength [lsort -unique $clocks]] $bare_inputs $roles]
  puts $line
  lappend summary $line
}

set channel [open $::env(CHECK_REPORT) w]
puts $channel [format "ports %d pad_list_supplies %d" [dict size $ports] [llength $supplies]]
puts $channel [join $summary "\n"]
foreach fault $faults {
  puts $channel "FAIL $fault"
}
close $channel
if {[llength $faults]} {
  error "[llength $faults] faults in the timing models, such as [lindex $faults 0]"
}
