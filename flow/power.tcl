source flow/util.tcl

read_libraries
read_db [file join [stage_dir scan] $::env(TOP).odb]

set out [stage_dir power]

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core ring in the space between pads and core, stripes over the whole core
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $::env(CORE_RING_WIDTH) \
  -spacings $::env(CORE_RING_SPACING) -core_offsets $::env(CORE_RING_OFFSET)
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

# Pad straps. pdngen's own pad connection reached only the three VSS pads on
# the east and west sides, so every supply pad gets a strap of its own here,
# and pdngen's warning that the grid is cut off from the pads is expected.
proc current_density {layer_name} {
  set channel [open $::env(TECH_LEF)]
  set lef [read $channel]
  close $channel
  if {![regexp "\nLAYER $layer_name\n(.*?)\nEND $layer_name" $lef -> body]
      || ![regexp {DCCURRENTDENSITY\s+AVERAGE\s+([\d.]+)} $body -> density]} {
    error "the technology LEF gives no average current density for $layer_name"
  }
  return $density
}

# cut array between the two top metals over a box, at least the given number of cuts
proc add_top_via {swire x0 y0 x1 y1 cuts_needed} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech [ord::get_db_tech]
  set lower [$tech findLayer TopMetal1]
  set cut [$lower getUpperLayer]
  set upper [$cut getUpperLayer]
  foreach candidate [$tech getViaGenerateRules] {
    for {set index 0} {$index < [$candidate getViaLayerRuleCount]} {incr index} {
      if {[[$candidate getViaLayerRule $index] getLayer] eq $cut} {
        set rule $candidate
      }
    }
  }
  set enclosure 0
  for {set index 0} {$index < [$rule getViaLayerRuleCount]} {incr index} {
    set layer_rule [$rule getViaLayerRule $index]
    if {[$layer_rule hasEnclosure]} {
      set enclosure [tcl::mathfunc::max $enclosure {*}[$layer_rule getEnclosure]]
    }
  }
  set size [$cut getWidth]
  set space [$cut getSpacing]
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set columns [expr {($width - 2 * $enclosure - $size) / ($size + $space) + 1}]
  set rows [expr {($height - 2 * $enclosure - $size) / ($size + $space) + 1}]
  if {$columns * $rows < $cuts_needed} {
    error "a via of [expr {$width / double($dbu)}] by [expr {$height / double($dbu)}] um holds [expr {$columns * $rows}] cuts, $cuts_needed needed"
  }
  set name "pad_via_${width}_${height}_${rows}_${columns}"
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set margin_x [expr {($width - $columns * $size - ($columns - 1) * $space) / 2}]
    set margin_y [expr {($height - $rows * $size - ($rows - 1) * $space) / 2}]
    set params [odb::dbViaParams]
    $params setBottomLayer $lower
    $params setCutLayer $cut
    $params setTopLayer $upper
    $params setXCutSize $size
    $params setYCutSize $size
    $params setXCutSpacing $space
    $params setYCutSpacing $space
    $params setXBottomEnclosure $margin_x
    $params setYBottomEnclosure $margin_y
    $params setXTopEnclosure $margin_x
    $params setYTopEnclosure $margin_y
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    set via [odb::dbVia_create $block $name]
    $via setViaGenerateRule $rule
    $via setViaParams $params
  }
  odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] IOWIRE
  return [expr {$columns * $rows}]
}

# The strap leaves the pad's rail pin on the top metal where the other rail
# neither crosses its path in the pad nor in the ring, and keeps clear of the
# other rail's stripes beside it. It ends on the far edge of its own ring.
proc draw_pad_strap {iterm swire other_net report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech [ord::get_db_tech]
  set grid [$tech getManufacturingGrid]
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set side [pad_side $inst]
  set layers {TopMetal1 TopMetal2}
  set box [$inst getBBox]
  lassign [to_pad_frame $side [$box xMin] [$box yMin] [$box xMax] [$box yMax]] pad_along0 pad_along1 pad_depth0 pad_depth1

  set pins {}
  foreach shape [pin_shapes $iterm] {
    lassign $shape layer x0 y0 x1 y1
    set frame [to_pad_frame $side $x0 $y0 $x1 $y1]
    if {$layer in $layers && [lindex $frame 2] > $pad_depth0} {
      dict set pins $layer $frame
    }
  }
  set spacing [expr {round($::env(PAD_STRAP_SPACING) * $dbu)}]
  set ring {}
  set own {}
  foreach shape [gap_shapes $net $inst $spacing] {
    lassign $shape layer x0 y0 x1 y1 type
    set frame [list $layer {*}[to_pad_frame $side $x0 $y0 $x1 $y1]]
    lappend own $frame
    lassign $frame layer along0 along1 depth0 depth1
    if {$type eq "RING" && $layer in $layers && $along1 - $along0 > $depth1 - $depth0 && $depth0 >= $pad_depth1
        && $along0 < $pad_along1 && $along1 > $pad_along0 && ($ring eq "" || $depth0 < [lindex $ring 3])} {
      set ring $frame
    }
  }
  if {$ring eq ""} {
    error "no [$net getName] ring faces pad [$inst getName]"
  }
  lassign $ring ring_layer ring_along0 ring_along1 ring_depth0 ring_depth1

  # Shapes of the own rail are kept at a distance too, except those that lie
  # in the ring, because the kit's spacing rules apply within a net.
  set obstacles {}
  foreach frame $own {
    lassign $frame layer along0 along1 depth0 depth1
    if {$layer ne $ring_layer || $depth0 < $ring_depth0 || $depth1 > $ring_depth1} {
      lappend obstacles $frame
    }
  }
  foreach other_iterm [$inst getITerms] {
    if {[$other_iterm getNet] eq $other_net} {
      foreach shape [pin_shapes $other_iterm] {
        lassign $shape layer x0 y0 x1 y1
        lappend obstacles [list $layer {*}[to_pad_frame $side $x0 $y0 $x1 $y1]]
      }
    }
  }
  foreach shape [gap_shapes $other_net $inst $spacing] {
    lassign $shape layer x0 y0 x1 y1
    lappend obstacles [list $layer {*}[to_pad_frame $side $x0 $y0 $x1 $y1]]
  }

  set best {}
  foreach layer $layers {
    if {[dict exists $pins $layer]} {
      set start [dict get $pins $layer]
      set via_layer ""
    } else {
      set via_layer [lindex [dict keys $pins] 0]
      set start [dict get $pins $via_layer]
    }
    lassign $start along0 along1 depth0
    set depth1 $ring_depth1
    set free [list [list $along0 $along1]]
    foreach obstacle $obstacles {
      lassign $obstacle obstacle_layer block0 block1 obstacle_depth0 obstacle_depth1
      if {$obstacle_layer ne $layer || $obstacle_depth1 <= $depth0 || $obstacle_depth0 >= $depth1} {
        continue
      }
      set block0 [expr {$block0 - $spacing}]
      set block1 [expr {$block1 + $spacing}]
      set kept {}
      foreach span $free {
        lassign $span low high
        if {$block0 > $low} {
          lappend kept [list $low [tcl::mathfunc::min $high $block0]]
        }
        if {$block1 < $high} {
          lappend kept [list [tcl::mathfunc::max $low $block1] $high]
        }
      }
      set free $kept
    }
    foreach span $free {
      lassign $span low high
      if {$best eq "" || $high - $low > [lindex $best 2] - [lindex $best 1]} {
        set best [list $layer $low $high $depth0 $depth1 $via_layer [dict get $pins [expr {$via_layer eq "" ? $layer : $via_layer}]]]
      }
    }
  }
  if {$best eq ""} {
    error "pad [$inst getName] has no way to its ring that misses the other rail"
  }
  lassign $best layer low high depth0 depth1 via_layer via_pin

  # widest strap the kit takes without slits, centered on the pin where it fits
  set limit [expr {round($::env(PAD_STRAP_WIDTH) * $dbu)}]
  set width [expr {min($high - $low, $limit) / (2 * $grid) * 2 * $grid}]
  set needed [expr {double($::env(PAD_STRAP_CURRENT)) / [current_density $layer]}]
  if {$width < $needed * $dbu} {
    error "pad [$inst getName] leaves room for a strap of [expr {$width / double($dbu)}] um on $layer, [format %.2f $needed] um needed"
  }
  set center [expr {([lindex $via_pin 0] + [lindex $via_pin 1]) / 2}]
  set center [expr {max($low + $width / 2, min($high - $width / 2, $center))}]
  set along0 [expr {($center - $width / 2) / $grid * $grid}]
  set along1 [expr {$along0 + $width}]

  # the ends keep the layer's spacing to what the strap does not cross
  set minimum [[$tech findLayer $layer] getSpacing]
  foreach obstacle $obstacles {
    lassign $obstacle obstacle_layer block0 block1 obstacle_depth0 obstacle_depth1
    if {$obstacle_layer eq $layer && $block0 < $along1 + $minimum && $block1 > $along0 - $minimum
        && $obstacle_depth0 < $depth1 + $minimum && $obstacle_depth1 > $depth0 - $minimum} {
      error "the strap of pad [$inst getName] on $layer comes closer than [expr {$minimum / double($dbu)}] um to another supply shape"
    }
  }

  set cut [[$tech findLayer TopMetal1] getUpperLayer]
  set cut_current [expr {[current_density [$cut getName]] * pow([$cut getWidth] / double($dbu), 2)}]
  set cuts_needed [expr {int(ceil(double($::env(PAD_STRAP_CURRENT)) / $cut_current))}]
  odb::dbSBox_create $swire [$tech findLayer $layer] {*}[from_pad_frame $side $along0 $along1 $depth0 $depth1] IOWIRE
  set pad_cuts 0
  if {$via_layer ne ""} {
    set pad_cuts [add_top_via $swire {*}[from_pad_frame $side $along0 $along1 {*}[lrange $via_pin 2 3]] $cuts_needed]
  }
  set ring_cuts 0
  if {$ring_layer ne $layer} {
    set ring_cuts [add_top_via $swire {*}[from_pad_frame $side $along0 $along1 $ring_depth0 $ring_depth1] $cuts_needed]
  }

  # middle of the strap over the pin
  lassign [from_pad_frame $side $along0 $along1 {*}[lrange $via_pin 2 3]] x0 y0 x1 y1
  puts $report [format "%-12s %-4s %-6s %-10s %6.2f %7.2f %6.2f %5d %5d %9.2f %9.2f" \
    [$inst getName] [$net getName] $side $layer [expr {$width / double($dbu)}] [expr {($depth1 - $depth0) / double($dbu)}] $needed \
    $pad_cuts $ring_cuts [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
}

set report [open $out/pad_straps.rpt w]
puts $report "pad          rail side   layer       width  length   need  cuts  cuts  on pin x  on pin y"
puts $report "                                       um      um     um   pad  ring        um        um"
foreach {net_name other_name} {VDD VSS VSS VDD} {
  set net [[ord::get_db_block] findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach iterm [supply_pad_pins $net_name] {
    draw_pad_strap $iterm $swire [[ord::get_db_block] findNet $other_name] $report
  }
}
close $report

check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $out/$net.grid.rpt
}

write_db $out/$::env(TOP).odb
