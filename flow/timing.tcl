source flow/util.tcl

set stage $::env(STAGE)
set mode $::env(MODE)
set corner $::env(CORNER)
set out [stage_dir $stage]

foreach lib [set ::env([string toupper $corner]_LIBS)] {
  read_liberty $lib
}
read_db [file join $out $::env(TOP).odb]
read_constraints $mode
source $::env(PLATFORM_DIR)/setRC.tcl
check_constraints $mode $out/$mode.setup.rpt

# clocks are ideal until the tree is built
if {$stage in {place stitch}} {
  read_ideal_latency
  release_port_paths
} else {
  set_propagated_clock [all_clocks]
}
switch $::env(PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extraction {
    read_spef [file join $out $::env(TOP).spef]
  }
}

set prefix $out/$mode.$corner
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded > $prefix.max_paths.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded > $prefix.min_paths.rpt

set report [open $prefix.timing.rpt w]
puts $report [format "%s %s setup_wns %.3f setup_tns %.3f hold_wns %.3f hold_tns %.3f" $mode $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
close $report
