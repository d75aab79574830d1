set views $::env(VIEWS_DIR)
set top $::env(TOP)
set faults {}

# the routed layout, for its die and bond pad pins
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(VIEWS_LAYOUT).def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set bond_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend bond_pins [list [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# the abstract
read_lef $views/$top.lef
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  error "the abstract has no macro $top"
}
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  lappend faults "size $width by $height um, the die [expr {[$die dx] / double($dbu)}] by [expr {[$die dy] / double($dbu)}] um"
}

set pins {}
set pin_count 0
foreach mterm [$master getMTerms] {
  incr pin_count
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend pins [list [$mterm getName] [[$box getTechLayer] getName] \
        [expr {[$box xMin] + [$die xMin]}] [expr {[$box yMin] + [$die yMin]}] \
        [expr {[$box xMax] + [$die xMin]}] [expr {[$box yMax] + [$die yMin]}]]
    }
  }
}
foreach pin [lsort $bond_pins] {
  if {$pin ni $pins} {
    lappend faults "bond pad pin $pin is not in the abstract"
  }
}
foreach pin [lsort $pins] {
  if {$pin ni $bond_pins} {
    lappend faults "pin $pin of the abstract is no bond pad of the layout"
  }
}

# one pin shape on every bond pad
set bond [[ord::get_db] findMaster $::env(IO_BONDPAD)]
set bond_shapes 0
foreach pin $pins {
  lassign $pin name layer x0 y0 x1 y1
  if {$x1 - $x0 == [$bond getWidth] && $y1 - $y0 == [$bond getHeight]} {
    incr bond_shapes
  }
}

set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [format "%.2f %.2f %.2f %.2f" \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  if {![dict exists $obstructions $layer]} {
    lappend faults "no obstruction on $layer"
  }
}

# pad list against the floorplan's list and the abstract's pins
proc read_table {file} {
  set channel [open $file]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  set header [split [lindex $lines 0] "\t"]
  set rows {}
  foreach line [lrange $lines 1 end] {
    set row {}
    foreach key $header value [split $line "\t"] {
      dict set row $key $value
    }
    lappend rows $row
  }
  return $rows
}

set planned {}
foreach row [read_table $::env(PAD_LIST)] {
  dict set planned [dict get $row instance] $row
}
set pads [read_table $views/pads.tsv]
if {[llength $pads] != [dict size $planned]} {
  lappend faults "[llength $pads] pads in the pad list, [dict size $planned] in the floorplan's"
}
if {$bond_shapes != [dict size $planned]} {
  lappend faults "$bond_shapes pin shapes of bond pad size, [dict size $planned] pads"
}
foreach pad $pads {
  set instance [dict get $pad instance]
  if {![dict exists $planned $instance]} {
    lappend faults "pad $instance is not in the floorplan's pad list"
    continue
  }
  foreach key {side position cell signal} {
    if {[dict get $pad $key] ne [dict get $planned $instance $key]} {
      lappend faults "pad $instance: $key [dict get $pad $key], planned [dict get $planned $instance $key]"
    }
  }
  set x [expr {round([dict get $pad x_um] * $dbu)}]
  set y [expr {round([dict get $pad y_um] * $dbu)}]
  set found 0
  foreach pin $pins {
    lassign $pin name layer x0 y0 x1 y1
    if {$name eq [dict get $pad signal] && ($x0 + $x1) / 2 == $x && ($y0 + $y1) / 2 == $y} {
      set found 1
    }
  }
  if {!$found} {
    lappend faults "pad $instance: no pin [dict get $pad signal] of the abstract at [dict get $pad x_um] [dict get $pad y_um]"
  }
}

set layers [dict keys $obstructions]
set result [format "size %.2f by %.2f um, %d pins with %d shapes, %d of them bond pads, %d obstructions on %s, %d pads" \
  $width $height $pin_count [llength $pins] $bond_shapes [llength [concat {*}[dict values $obstructions]]] \
  [join $layers ", "] [llength $pads]]
puts $result
set channel [open $::env(CHECK_REPORT) w]
puts $channel $result
foreach fault $faults {
  puts $channel "FAIL $fault"
}
close $channel
if {[llength $faults]} {
  error "[llength $faults] faults in the abstract or pad list, such as [lindex $faults 0]"
}
