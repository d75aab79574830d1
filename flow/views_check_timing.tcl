set corner $::env(CORNER)
set mode $::env(MODE)
set views $::env(VIEWS_DIR)
set faults {}

foreach lib [set ::env([string toupper [lindex [split $corner _] 0]]_LIBS)] {
  read_liberty $lib
}
read_verilog $views/$::env(TOP).v
link_design $::env(TOP)

# parasitics
read_spef $views/spef/$corner.spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "report_parasitic_annotation gave no count"
}

# A driver may lack parasitics only on a net that the layout joins by abutment.
set channel [open $views/spef/abutted_nets.txt]
set abutted [split [string trim [read $channel]] "\n"]
close $channel
set lines [split $annotation "\n"]
set first [expr {[lsearch -regexp $lines {unannotated drivers}] + 1}]
set bare 0
foreach driver [lrange $lines $first [expr {$first + $unannotated - 1}]] {
  set driver [string trim $driver]
  if {[llength [get_ports -quiet $driver]]} {
    set net $driver
  } else {
    set net [get_full_name [get_nets -of_objects [get_pins $driver]]]
  }
  if {[string map {\\ {}} $net] ni $abutted} {
    lappend faults "driver $driver has no parasitics"
  } else {
    incr bare
  }
}
if {$partial} {
  lappend faults "$partial drivers with part of their parasitics"
}

# constraints, with clocks propagated as at sign-off
sta::redirect_string_begin
set failed [catch {read_sdc $views/sdc/$mode.sdc} message]
set output [sta::redirect_string_end]
puts $output
if {$failed} {
  lappend faults "constraints: $message"
}
set warnings [lsearch -all -inline -regexp [split $output "\n"] {^(Warning|Error)}]
if {[llength $warnings]} {
  lappend faults "constraints read with [llength $warnings] warnings, such as [lindex $warnings 0]"
}
if {![llength [all_clocks]]} {
  lappend faults "constraints create no clock"
}
set_propagated_clock [all_clocks]

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
if {$setup < 0 || $hold < 0} {
  lappend faults "slack below zero"
}

set result [format "%s %s clocks %d setup %.4f hold %.4f unannotated %d (%d on abutted nets) partial %d" $mode $corner \
  [llength [all_clocks]] $setup $hold $unannotated $bare $partial]
puts $result
set channel [open $::env(CHECK_REPORT) w]
puts $channel $result
foreach fault $faults {
  puts $channel "FAIL $fault"
}
close $channel
if {[llength $faults]} {
  error "$mode $corner: [join $faults {; }]"
}
