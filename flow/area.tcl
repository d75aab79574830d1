source flow/util.tcl

set stage $::env(STAGE)
set out [stage_dir $stage]
read_db [file join $out $::env(TOP).odb]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# repair_timing -hold names each buffer that it inserts holdN
set hold_name {^hold[0-9]+$}

# cells of the rows, without fill, decap and taps
set cell_count 0
set cell_area 0.0
set macro_count 0
set macro_area 0.0
set hold_count 0
set hold_area 0.0
set hold_masters [dict create]
set other_delay_count 0
set other_delay_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getType] eq "BLOCK"} {
    incr macro_count
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[regexp $hold_name [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
    dict incr hold_masters [$master getName]
  } elseif {[string match sg13g2_dlygate* [$master getName]]} {
    incr other_delay_count
    set other_delay_area [expr {$other_delay_area + $area}]
  }
}

set report [open $out/area.rpt w]
puts $report "stage $stage"
puts $report [format "core_width_um %.2f" [expr {[$core dx] / double($dbu)}]]
puts $report [format "core_height_um %.2f" [expr {[$core dy] / double($dbu)}]]
puts $report [format "core_area_um2 %.1f" [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]]
puts $report "macros $macro_count"
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report "cells $cell_count"
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report "hold_buffers $hold_count"
puts $report [format "hold_buffer_area_um2 %.1f" $hold_area]
dict for {name count} $hold_masters {
  puts $report "hold_master $name $count"
}
puts $report "other_delay_cells $other_delay_count"
puts $report [format "other_delay_cell_area_um2 %.1f" $other_delay_area]
close $report
