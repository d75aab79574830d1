source flow/util.tcl

read_libraries
read_db [file join [stage_dir floorplan] $::env(TOP).odb]
read_constraints func

set block [ord::get_db_block]
set db [ord::get_db]
set out [stage_dir scan]
set scan_map [dict create {*}$::env(SCAN_CELL_MAP)]

# the TAP and the boundary-scan register stay off the chains
set excluded {}
foreach clock $::env(SCAN_EXCLUDED_CLOCKS) {
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    lappend excluded [get_full_name $cell]
  }
}

set scan_enable [[$block findInst $::env(SCAN_ENABLE_PAD)] findITerm p2c]
set scan_enable_net [$scan_enable getNet]
if {$scan_enable_net eq "NULL"} {
  error "the scan enable pad $::env(SCAN_ENABLE_PAD) drives no net"
}

# A scan flop has two pins more than its plain twin, so the flop is made anew
# under its own name with its connections. Until the chains are stitched each
# scan input reads the flop's own output, which keeps the net free of ties.
set swapped {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_map $master]} {
    continue
  }
  set name [$inst getName]
  if {[string map {\\ {}} $name] in $excluded || $name in $excluded} {
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_master [$db findMaster [dict get $scan_map $master]]
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable_net
  set output [$flop findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block [$block makeNewNetName]]
  }
  [$flop findITerm SCD] connect [$output getNet]
  lappend swapped $name
}

global_connect

set report [open $out/scan.rpt w]
puts $report "scan_flops [llength $swapped]"
puts $report "excluded_flops [llength $excluded]"
foreach name $excluded {
  puts $report "excluded $name"
}
close $report

write_db $out/$::env(TOP).odb
