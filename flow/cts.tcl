source flow/util.tcl

read_corner_libraries
read_db [file join [stage_dir stitch] $::env(TOP).odb]
set out [stage_dir cts]

define_scenes
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_signoff_aim

# clock trees
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -max_skew $::env(CTS_MAX_SKEW)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $out/skew.rpt

# setup at the slow corner, hold at both
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose -report_file_name $out/placement.rpt

global_connect
check_supply_pins

write_db $out/$::env(TOP).odb
