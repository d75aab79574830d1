source flow/util.tcl

set corner $::env(CORNER)
foreach lib [set ::env([string toupper [lindex [split $corner _] 0]]_LIBS)] {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(VIEWS_LAYOUT).def
read_spef [file join $::env(VIEWS_DIR) spef $corner.spef]

# one corner a session, or the fast model takes the slow clock-to-output
read_constraints func
set_propagated_clock [all_clocks]
write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) \
  [file join $::env(VIEWS_DIR) lib $::env(TOP)_$corner.lib]
