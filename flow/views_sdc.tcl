source flow/util.tcl

read_libraries
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(VIEWS_LAYOUT).def

# each mode alone, since the constraints of two modes in one session mix
set mode $::env(MODE)
read_constraints $mode
write_sdc [file join $::env(VIEWS_DIR) sdc $mode.sdc]
