source flow/util.tcl

read_libraries
read_db [file join [stage_dir scan] $::env(TOP).odb]

set out [stage_dir power]

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core ring in the space between pads and core, stripes over the whole core
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $::env(CORE_RING_WIDTH) \
  -spacings $::env(CORE_RING_SPACING) -core_offsets $::env(CORE_RING_OFFSET) -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(STRIPE_WIDTH) -pitch $::env(STRIPE_PITCH) \
  -offset $::env(STRIPE_OFFSET) -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(STRIPE_WIDTH) -pitch $::env(STRIPE_PITCH) \
  -offset $::env(STRIPE_OFFSET) -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# The macros' supply pins run upright on Metal4, so Metal5 straps cross them
# and the core's TopMetal1 stripes pick the straps up.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $::env(MACRO_STRAP_WIDTH) -pitch $::env(MACRO_STRAP_PITCH) \
  -offset $::env(MACRO_STRAP_OFFSET)
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $out/$net.grid.rpt
}

write_db $out/$::env(TOP).odb
