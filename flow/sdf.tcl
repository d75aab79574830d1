source flow/util.tcl

set corner $::env(CORNER)
set route [stage_dir route]

foreach lib [set ::env([string toupper $corner]_LIBS)] {
  read_liberty $lib
}
read_db [file join $route $::env(TOP).odb]
read_constraints scan_shift
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef [file join $route $::env(TOP).spef]

source tools/write_sdf.tcl
write_corner_sdf [file join [stage_dir final] $::env(TOP).$corner.sdf]
