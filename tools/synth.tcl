set out $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)

# libraries, macros last
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# the pads drive and receive the ports, so layout adds no port buffers
set_layout_estimate -no_port_buffers

# registers keep their names and stay, so the sign-off rtl check can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)
foreach sdc $::env(SYNTH_SDC) {
  read_sdc -read_dir $::env(SDC_HELPER_DIR) $sdc
}

synthesize -stages $out/stages
write_netlist $out/$::env(TOP).v

report_results > $out/results.rpt

# cell count without pads, macros, buffers and ties
set counts [dict create cells 0 pads 0 macros 0 buffers 0 ties 0 registers 0]
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  dict incr counts cells
  if {[string match sg13g2_IOPad* $ref]} {
    dict incr counts pads
  } elseif {[string match RM_IHPSG13_* $ref]} {
    dict incr counts macros
  } elseif {[regexp {^sg13g2_buf_} $ref]} {
    dict incr counts buffers
  } elseif {[regexp {^sg13g2_tie} $ref]} {
    dict incr counts ties
  } elseif {[regexp {^sg13g2_(s?df|dl)} $ref]} {
    dict incr counts registers
  }
}
set logic [expr {[dict get $counts cells] - [dict get $counts pads] - [dict get $counts macros] - [dict get $counts buffers] - [dict get $counts ties]}]
set channel [open $out/cell_count.rpt w]
dict for {kind count} $counts {
  puts $channel "$kind $count"
}
puts $channel "logic $logic"
close $channel
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/timing.rpt
report_checks -unconstrained -path_count 5 > $out/unconstrained.rpt
