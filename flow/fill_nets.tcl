# Nets whose setup slack at the slow corner falls below FILL_KEEPOUT_SLACK with
# the first fill extracted as grounded wires, as make check-fill-coupling
# extracts the final layout. scripts/fill.py then keeps the fill away from
# their wires. The slack of a net is the worst slack of any path through one
# of its pins, so that every path under the limit has all its nets listed.
source flow/util.tcl

set mode $::env(MODE)
set limit $::env(FILL_KEEPOUT_SLACK)
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db [file join [stage_dir route] $::env(TOP).odb]
read_constraints $mode
set_propagated_clock [all_clocks]
read_spef $::env(FILL_SPEF)
report_parasitic_annotation

set listed 0
set worst ""
set channel [open $::env(FILL_NETS).new w]
puts $channel "# $mode, slow corner, setup slack below $limit ns with the first fill extracted"
foreach net [get_nets *] {
  set slack ""
  foreach pin [get_pins -quiet -of_objects $net] {
    set value [get_property $pin slack_max]
    if {$value ne "" && ($slack eq "" || $value < $slack)} {
      set slack $value
    }
  }
  if {$slack ne "" && $slack < $limit} {
    puts $channel [format "%s %.4f" [get_full_name $net] $slack]
    incr listed
  }
  if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
    set worst $slack
  }
}
close $channel
if {$worst eq ""} {
  error "no net of mode $mode has a setup slack"
}
file rename -force $::env(FILL_NETS).new $::env(FILL_NETS)
puts [format "fill keep-out %s: %d nets below %.3f ns, worst %.3f ns" $mode $listed $limit $worst]
