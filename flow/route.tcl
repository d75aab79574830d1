source flow/util.tcl

read_corner_libraries
read_db [file join [stage_dir cts] $::env(TOP).odb]
set out [stage_dir route]

define_scenes
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_propagated_clock [all_clocks]

# global route
# Metal2 carries most pin access and Metal3 the rest, so both keep spare tracks for the detailed route.
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out/congestion.rpt

# repair on global routes
estimate_parasitics -global_routing
repair_design -slew_margin $::env(LIMIT_MARGIN) -cap_margin $::env(LIMIT_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -congestion_report_file $out/congestion.rpt
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
detailed_placement
check_placement -verbose -report_file_name $out/placement.rpt

# detailed route
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 64
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
# A third round stops the router with an internal error on this design. A
# fill share of 0.012 adds ten times that, 12%, to the wire capacitance near
# the target, as sign-off does at the slow corner.
repair_routed_timing -rounds 2 -fill_share 0.012 -extract_args "-ext_model_file $rules" \
  -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) -design_args "-slew_margin $::env(LIMIT_MARGIN) -cap_margin $::env(LIMIT_MARGIN)"

# fillers and checks
filler_placement $::env(FILL_CELLS)
global_connect
check_supply_pins
check_placement -verbose -report_file_name $out/placement.rpt
detailed_route -check_only -output_drc $out/route_drc.rpt

write_db $out/$::env(TOP).odb
write_def $out/$::env(TOP).def

# parasitics for timing, after the database is written because extraction drops the router's patches
extract_parasitics -ext_model_file $rules
write_spef $out/$::env(TOP).spef
