source flow/util.tcl

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(VIEWS_LAYOUT).def
set out $::env(VIEWS_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# netlist with supplies
check_supply_pins
write_verilog -include_pwr_gnd \
  -remove_cells [concat $::env(IO_CORNER) $::env(IO_FILLERS) $::env(IO_BONDPAD) $::env(FILL_CELLS)] \
  $out/$::env(TOP).pg.v

# abstract
# Every routing layer is in use over the core, so each is blocked whole, and
# only the bond pads stay open for the package.
write_abstract_lef -bloat_occupied_layers $out/$::env(TOP).lef

# pad list
# A pad's bond pad carries its signal or supply net. Each side is counted
# counterclockwise, as in the floorplan's pad list.
set pads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set bond [$block findInst IO_BOND_[$inst getName]]
  if {$bond eq "NULL"} {
    error "pad $name has no bond pad"
  }
  set bond_net [[lindex [$bond getITerms] 0] getNet]
  set bterm [$block findBTerm [$bond_net getName]]
  if {$bterm eq "NULL"} {
    error "bond pad of $name reaches no port"
  }
  switch [$bterm getSigType] {
    POWER { set direction power }
    GROUND { set direction ground }
    default { set direction [string tolower [$bterm getIoType]] }
  }
  set supplies {}
  foreach pin {vdd vss iovdd iovss} {
    lappend supplies [[[$inst findITerm $pin] getNet] getName]
  }
  set side [pad_side $inst]
  set box [$bond getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  switch $side {
    south { set key $x }
    east { set key $y }
    north { set key [expr {-$x}] }
    west { set key [expr {-$y}] }
  }
  dict lappend pads $side [list $key $x $y [[$inst getMaster] getName] [$bond_net getName] $direction $name {*}$supplies]
}

set channel [open $out/pads.tsv w]
puts $channel [join {side position x_um y_um cell signal direction instance core_supply io_supply} "\t"]
foreach side {south east north west} {
  set position 0
  foreach pad [lsort -real -index 0 [dict get $pads $side]] {
    lassign $pad key x y cell signal direction name vdd vss iovdd iovss
    puts $channel [join [list $side $position [format %.3f $x] [format %.3f $y] $cell $signal $direction $name \
      "$vdd $vss" "$iovdd $iovss"] "\t"]
    incr position
  }
}
close $channel
