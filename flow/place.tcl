source flow/util.tcl

read_libraries
read_db [file join [stage_dir power] $::env(TOP).odb]
set out [stage_dir place]

read_constraints func
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
check_constraints func $out/func.setup.rpt
read_ideal_latency
release_port_paths

# global placement
# The placer weights nets by their slack before any buffering, when the pad net
# of rst_ni still runs unbuffered across the core and would take the weight
# from the core's own paths, so the release is timed from the repair on.
set reset_pad [get_pins u_pad_rst_ni/p2c]
set_false_path -through $reset_pad
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)
unset_path_exceptions -through $reset_pad

# repair and legal placement
# The repair may hand the loads of one tie cell to a neighbouring tie, and did so with two
# scan exit ties, whose nets the stitch then joins to two different chains. They are kept
# through the repair, and the stitch removes them.
set scan_ties [get_cells *u_scan_out_mux.u_scan_tie]
set_dont_touch $scan_ties
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)
unset_dont_touch $scan_ties
detailed_placement
check_placement -verbose -report_file_name $out/placement.rpt

global_connect
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out/$net.grid.rpt
}

write_db $out/$::env(TOP).odb
write_def $out/$::env(TOP).def
write_verilog -remove_cells [concat $::env(IO_CORNER) $::env(IO_FILLERS) $::env(IO_BONDPAD)] $out/$::env(TOP).v
