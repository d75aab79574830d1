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

# SRAM input slew
# The SRAM views give their input pins' slew limit at the slow corner (0.5952 ns)
# as a quoted number, which repair_design does not read while sign-off holds the
# pins to it, so an input within the repair margin of it gets a buffer of its own.
set macro_slew_limit [expr {0.5952 * (1.0 - $::env(LIMIT_MARGIN) / 100.0)}]
set macro_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] \
  -filter "direction == input && name !~ *CLK"]
set buffered 0
foreach pin $macro_inputs {
  if {[get_property $pin slew_max] > $macro_slew_limit} {
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin -buffer_name macro_input_buf -net_name macro_input_net
    incr buffered
  }
}
puts "macro inputs over [format %.3f $macro_slew_limit] ns: $buffered of [llength $macro_inputs] buffered"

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
