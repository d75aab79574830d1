source flow/util.tcl

set stage $::env(STAGE)
set mode $::env(MODE)
set out [stage_dir $stage]

read_libraries
read_db [file join $out $::env(TOP).odb]
read_constraints $mode
source $::env(PLATFORM_DIR)/setRC.tcl
check_constraints $mode $out/$mode.setup.rpt

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded > $out/$mode.max_paths.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded > $out/$mode.min_paths.rpt

set report [open $out/$mode.timing.rpt w]
puts $report [format "%s setup_wns %.3f setup_tns %.3f hold_wns %.3f hold_tns %.3f" $mode \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
close $report
