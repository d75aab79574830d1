source flow/util.tcl

proc gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_libraries
read_verilog $::env(NETLIST)
link_design $::env(TOP)

# supply nets, pads included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [stage_dir floorplan]
set report [open $out/floorplan.rpt w]

# core size from the netlist, with the flops already counted as scan flops
set scan_map [dict create {*}$::env(SCAN_CELL_MAP)]
set macro_area 0.0
set cell_area 0.0
set scan_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $scan_map [$master getName]]} {
      set scan_master [[ord::get_db] findMaster [dict get $scan_map [$master getName]]]
      set scan_area [expr {$scan_area + ([$scan_master getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
}

foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

set utilization $::env(CORE_UTILIZATION)
set needed_side [expr {sqrt(($macro_area + $cell_area + $scan_area) / $utilization)}]
if {$::env(CORE_SIDE) ne ""} {
  set core_side $::env(CORE_SIDE)
} else {
  set core_side [expr {ceil($needed_side / $row_height) * $row_height}]
}
# The margin goes up to the next point of both the site and the row grid, so
# the rows start on the die's grid and the core stays square.
set grid_step [expr {$row_height * $site_width / [gcd [expr {round($row_height * $dbu)}] [expr {round($site_width * $dbu)}]] * $dbu}]
set margin [expr {ceil($::env(CORE_MARGIN) / $grid_step - 1e-6) * $grid_step}]
set die_side [expr {$core_side + 2 * $margin}]
set start_utilization [expr {($macro_area + $cell_area + $scan_area) / ($core_side * $core_side)}]

puts $report "macros $macro_count"
puts $report [format "core_margin_um %.2f" $margin]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "scan_area_um2 %.1f" $scan_area]
puts $report [format "needed_side_um %.2f" $needed_side]
puts $report [format "core_side_um %.2f" $core_side]
puts $report [format "die_side_um %.2f" $die_side]
puts $report [format "start_utilization %.4f" $start_utilization]

# die and core
set core_high [expr {$margin + $core_side}]
initialize_floorplan -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $margin $margin $core_high $core_high] \
  -site $::env(PLACE_SITE)

# The cells' pins lie on a 0.48 by 0.42 um grid from their own origin, so the
# tracks of the lower layers start from the core's corner.
set pitch_x $::env(TRACK_PITCH_X)
set pitch_y $::env(TRACK_PITCH_Y)
set core [$block getCoreArea]
set offset_x [expr {fmod([$core xMin] / double($dbu), $pitch_x)}]
set offset_y [expr {fmod([$core yMin] / double($dbu), $pitch_y)}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch $pitch_x -y_pitch $pitch_y -x_offset $offset_x -y_offset $offset_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# pad ring
set io_length $::env(IO_LENGTH)
make_fake_io_site -name IOLibSite -width $::env(IO_SITE_WIDTH) -height $io_length
make_fake_io_site -name IOLibCSite -width $io_length -height $io_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $::env(IO_OFFSET)

set channel [open $::env(PAD_LIST)]
set lines [lrange [split [string trim [read $channel]] "\n"] 1 end]
close $channel
set sides {south IO_SOUTH east IO_EAST north IO_NORTH west IO_WEST}
set listed {}
foreach line $lines {
  lassign [split $line "\t"] side position cell signal instance
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    error "pad $instance ($signal) of the pad list is not in the netlist"
  }
  if {[[$inst getMaster] getName] ne $cell} {
    error "pad $instance is a [[$inst getMaster] getName], the pad list says $cell"
  }
  dict lappend listed $side [list $position [$inst getName]]
  lappend listed_names $instance
  lappend pad_insts [$inst getName]
}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] isPad] && $name ni $listed_names} {
    error "pad [$inst getName] is missing from the pad list"
  }
}

# Pads are spread evenly between the corners, and the pad list counts
# counterclockwise, so north runs east to west and west runs north to south.
set ring_start [expr {$::env(IO_OFFSET) + $io_length}]
set ring_length [expr {$die_side - 2 * $ring_start}]
foreach {side row} $sides {
  set pads [lsort -integer -index 0 [dict get $listed $side]]
  set count [llength $pads]
  set pad_width [expr {[[[$block findInst [lindex $pads 0 1]] getMaster] getWidth] / double($dbu)}]
  set gap [expr {($ring_length - $count * $pad_width) / ($count + 1)}]
  if {$gap < 0} {
    error "$count pads do not fit on the $side side of $ring_length um"
  }
  foreach pad $pads {
    lassign $pad position instance
    set along [expr {$gap * ($position + 1) + $pad_width * $position}]
    if {$side in {north west}} {
      set along [expr {$ring_length - $along - $pad_width}]
    }
    set location [expr {round($ring_start + $along)}]
    place_pad -row $row -location $location $instance
  }
}

place_corners $::env(IO_CORNER)
foreach {side row} $sides {
  place_io_fill -row $row {*}$::env(IO_FILLERS)
}
global_connect
connect_by_abutment
place_bondpad -bond $::env(IO_BONDPAD) $pad_insts -offset [list 5.0 [expr {-$::env(IO_OFFSET) / 2.0}]]
remove_io_rows

# macros by query
proc snap {value origin pitch} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set hitbufs {}
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {g_chip\[(\d+)\]\.u_hitbuf\.} $name -> chip]} {
    dict set hitbufs $chip $inst
  } elseif {[regexp {\.u_strip_bank\.} $name]} {
    dict set banks strip $inst
  } elseif {[regexp {\.u_pixel_bank\.} $name]} {
    dict set banks pixel $inst
  } elseif {[regexp {\.u_outbuf\.} $name]} {
    set outbuf $inst
  } else {
    error "macro $name has no place in the floorplan"
  }
}
if {[dict size $hitbufs] != 8 || [dict size $banks] != 2 || ![info exists outbuf]} {
  error "the floorplan places 8 hit-map buffers, 2 list banks and an output buffer; the netlist has [dict size $hitbufs], [dict size $banks] and [expr {[info exists outbuf]}]"
}

proc place_at {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Hit-map buffers: one column on the west edge, from the north edge down.
# Each pair faces its channel, the lower macro mirrored so that its pin edge is on top.
set hitbuf_height [expr {[[[dict get $hitbufs 0] getMaster] getHeight] / double($dbu)}]
set top $core_y1
for {set pair 3} {$pair >= 0} {incr pair -1} {
  set upper [expr {2 * $pair + 1}]
  set lower [expr {2 * $pair}]
  set y [snap [expr {$top - $hitbuf_height}] $core_y0 $row_height]
  place_at [dict get $hitbufs $upper] $core_x0 $y R0
  set y [snap [expr {$y - $::env(HITBUF_CHANNEL) - $hitbuf_height}] $core_y0 $row_height]
  place_at [dict get $hitbufs $lower] $core_x0 $y MX
  set top [expr {$y - $::env(HITBUF_PAIR_GAP)}]
}

# East stack, flush with the east edge: the output buffer with its pins down
# over the framer's channel at mid-height, then the pixel bank with its pins
# down and the strip bank with its pins up, facing across the merger's channel.
set outbuf_width [expr {[[$outbuf getMaster] getWidth] / double($dbu)}]
set outbuf_height [expr {[[$outbuf getMaster] getHeight] / double($dbu)}]
set bank_width [expr {[[[dict get $banks strip] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[dict get $banks strip] getMaster] getHeight] / double($dbu)}]
set middle [expr {($core_y0 + $core_y1) / 2.0}]
set outbuf_x [snap [expr {$core_x1 - $outbuf_width}] $core_x0 $site_width]
set outbuf_y [snap [expr {$middle + $::env(OUTBUF_CHANNEL) / 2.0}] $core_y0 $row_height]
place_at $outbuf $outbuf_x $outbuf_y R0
set bank_x [snap [expr {$core_x1 - $bank_width}] $core_x0 $site_width]
set pixel_y [snap [expr {$outbuf_y - $::env(OUTBUF_CHANNEL) - $bank_height}] $core_y0 $row_height]
place_at [dict get $banks pixel] $bank_x $pixel_y R0
set strip_y [snap [expr {$pixel_y - $::env(MERGER_CHANNEL) - $bank_height}] $core_y0 $row_height]
place_at [dict get $banks strip] $bank_x $strip_y MX

# keep-outs
set halo $::env(MACRO_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width [expr {10 * $site_width}]

# legal macro placement: inside the core, on the grid, no overlap
set grid [[ord::get_db_tech] getManufacturingGrid]
set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "macro $name is off the manufacturing grid"
  }
  foreach other $placed {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      error "macros $name and $other_name overlap"
    }
  }
  lappend placed [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  puts $report [format "macro %s %s %.2f %.2f" $name [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
close $report

write_db $out/$::env(TOP).odb
