source flow/util.tcl

# Hold of the scan modes
# The route stage's session holds every mode, and there the scan modes' paths
# between the link and core domains were timed with the functional clocks, so
# hold misses of up to 0.19 ns at the fast corner went unrepaired. This session
# holds only the shift mode at one corner (ROUTE_HOLD_CORNER), repairs hold
# there, and routes the nets of the new buffers. It runs at the fast corner and
# then at the slow one, where the inputs' tester budget meets the longest clock.
set corner $::env(ROUTE_HOLD_CORNER)
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}
set out [stage_dir route]
read_db [file join $out $::env(TOP).odb]
read_constraints scan_shift
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_propagated_clock [all_clocks]
read_spef [file join $out $::env(TOP).spef]
puts [format "scan shift hold at the %s corner before: %.3f ns" $corner [sta::worst_slack -min]]

# repair, moving only the new cells
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set added {}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# the nets of the new buffers are routed again
set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "hold repair of the scan modes: [llength $added] new cells, [llength $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 64

# fillers and checks
filler_placement $::env(FILL_CELLS)
global_connect
check_supply_pins
check_placement -verbose -report_file_name $out/placement.rpt
detailed_route -check_only -output_drc $out/route_drc.rpt

write_db $out/$::env(TOP).odb
write_def $out/$::env(TOP).def

set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $out/$::env(TOP).spef
