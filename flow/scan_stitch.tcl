source flow/util.tcl

read_libraries
read_db [file join [stage_dir place] $::env(TOP).odb]
set out [stage_dir stitch]
set block [ord::get_db_block]
set db [ord::get_db]

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The root of a clock pin is the pad or clock mux behind its buffers,
# inverters and clock gates, and its edge counts the inverters on the way.
proc driver_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

proc clock_domain {iterm} {
  set inversions 0
  set net [$iterm getNet]
  while {1} {
    set source [driver $net]
    if {$source eq "NULL"} {
      error "clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no driver"
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_slgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_mux2_* $master] || [[$inst getMaster] isPad]} {
      return [list [string map {\\ {}} [$inst getName]] [expr {$inversions % 2 ? "fall" : "rise"}]]
    } else {
      error "clock of [[$iterm getInst] getName] comes from $master [$inst getName]"
    }
  }
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc hilbert_index {side x y} {
  set index 0
  for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# curve index of a point, clamped to the core
set core [$block getCoreArea]
set curve_side 1024
proc curve_index {point} {
  global core curve_side
  lassign $point x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 1)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 1)}]
  set column [expr {($x - [$core xMin]) * $curve_side / [$core dx]}]
  set row [expr {($y - [$core yMin]) * $curve_side / [$core dy]}]
  return [hilbert_index $curve_side $column $row]
}

# pads by signal
set channel [open $::env(PAD_LIST)]
set pads {}
foreach line [lrange [split [string trim [read $channel]] "\n"] 1 end] {
  lassign [split $line "\t"] side position cell signal instance
  dict set pads $signal [$block findInst $instance]
}
close $channel

# scan flops and their scan enable
set scan_masters [dict values [dict create {*}$::env(SCAN_CELL_MAP)]]
set enable_net [[[$block findInst $::env(SCAN_ENABLE_PAD)] findITerm p2c] getNet]
set flops {}
set by_name {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  set net [[$inst findITerm SCE] getNet]
  set inversions 0
  while {$net ne $enable_net} {
    set source [driver $net]
    if {$source eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$source getInst] getMaster] getName] -> kind]} {
      error "scan enable of [$inst getName] is not on the $::env(SCAN_ENABLE_PAD) tree"
    }
    if {$kind eq "inv"} {
      incr inversions
    }
    set net [[[$source getInst] findITerm A] getNet]
  }
  if {$inversions % 2} {
    error "scan enable of [$inst getName] is inverted"
  }
  lappend flops $inst
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}

# A synchronizer's first stage goes right before its second, so it feeds
# only that flop and never ends a chain.
set units {}
set second_stages {}
dict for {name inst} $by_name {
  if {[regexp {^(.*_sync\.)stage2_q} $name -> prefix]} {
    dict lappend second_stages $prefix $inst
  }
}
foreach inst $flops {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(.*_sync\.)stage2_q} $name]} {
    continue
  }
  set unit [list $inst]
  if {[regexp {^(.*_sync\.)stage1_q} $name -> prefix]} {
    if {![dict exists $second_stages $prefix] || [llength [dict get $second_stages $prefix]] != 1} {
      error "synchronizer $prefix has no single second stage"
    }
    lappend unit [dict get $second_stages $prefix]
  }
  set point [center $inst]
  lappend units [list [curve_index $point] $point [clock_domain [$inst findITerm CLK]] $unit]
}
set units [lsort -integer -index 0 $units]

set in_units 0
foreach unit $units {
  incr in_units [llength [lindex $unit 3]]
}
if {$in_units != [llength $flops]} {
  error "[expr {[llength $flops] - $in_units}] scan flops are left out of the chains"
}

# the largest domain is the main clock
set domain_size {}
foreach unit $units {
  dict incr domain_size [lindex $unit 2] [llength [lindex $unit 3]]
}
set main_domain [lindex [lsort -stride 2 -index 1 -integer -decreasing $domain_size] 0]

# chains take the curve's segments in the curve order of their entry pads
set chain_count $::env(SCAN_CHAINS)
set flop_count [llength $flops]
set entries {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set pad [dict get $pads "link_i\[[expr {4 * $chain}]\]"]
  lappend entries [list [curve_index [center $pad]] $chain $pad]
}
set curve_order {}
set targets {}
set chain_of {}
set position 0
set taken 0
foreach entry [lsort -integer -index 0 $entries] {
  set chain [lindex $entry 1]
  set target [expr {($flop_count * ([llength $curve_order] + 1) + $chain_count - 1) / $chain_count}]
  dict set targets $chain [expr {$target - $taken}]
  while {$position < [llength $units] && $taken < $target} {
    dict set chain_of $position $chain
    incr taken [llength [lindex $units $position 3]]
    incr position
  }
  lappend curve_order $chain
}

# the port registers behind each entry pad go on its chain
set entry_domains {}
set unit_of {}
set position 0
foreach unit $units {
  dict set unit_of [lindex $unit 3 0] $position
  incr position
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set todo [list [[[dict get $pads "link_i\[[expr {4 * $chain}]\]"] findITerm p2c] getNet]]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] && ![$iterm isOutputSignal]} {
        lappend todo [[driver_of $inst] getNet]
      } elseif {[dict exists $unit_of $inst] && [[$iterm getMTerm] getName] eq "D"} {
        set position [dict get $unit_of $inst]
        dict set chain_of $position $chain
        if {[lindex $units $position 2] ni $entry_domains} {
          lappend entry_domains [lindex $units $position 2]
        }
      }
    }
  }
}

# Every other small domain joins the chain that holds most of it. The main
# clock's falling flops stay where they are, because the output registers sit
# by their pads and a long scan wire would load the output paths.
set census {}
dict for {position chain} $chain_of {
  dict incr census [list [lindex $units $position 2] $chain]
}
set home {}
foreach {key count} [lsort -stride 2 -index 1 -integer $census] {
  dict set home [lindex $key 0] [lindex $key 1]
}
dict for {position chain} $chain_of {
  set domain [lindex $units $position 2]
  if {$domain ne $main_domain && $domain ni $entry_domains && $domain ne [list [lindex $main_domain 0] fall]} {
    dict set chain_of $position [dict get $home $domain]
  }
}

# balance
# Neighbours on the curve pass main clock flops across their border until
# each chain holds its share.
proc chain_units {chain} {
  global chain_of
  lsort -integer [dict keys [dict filter $chain_of value $chain]]
}
foreach chain [lrange $curve_order 0 end-1] next [lrange $curve_order 1 end] {
  set held 0
  foreach position [chain_units $chain] {
    incr held [llength [lindex $units $position 3]]
  }
  set excess [expr {$held - [dict get $targets $chain]}]
  set giving [lreverse [chain_units $chain]]
  set taking [chain_units $next]
  while {$excess > 0 && [llength $giving]} {
    set giving [lassign $giving position]
    if {[lindex $units $position 2] eq $main_domain} {
      dict set chain_of $position $next
      incr excess -[llength [lindex $units $position 3]]
    }
  }
  while {$excess < 0 && [llength $taking]} {
    set taking [lassign $taking position]
    if {[lindex $units $position 2] eq $main_domain} {
      dict set chain_of $position $chain
      incr excess [llength [lindex $units $position 3]]
    }
  }
}
foreach chain $curve_order {
  dict set segment_of $chain [lmap position [chain_units $chain] {lindex $units $position}]
}

# exit multiplexers and their ties
set exits {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {g_scan_out\[(\d+)\]\.u_scan_out_mux\.u_cell$} $name -> chain]} {
    dict set exits $chain $inst
  }
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Each domain is kept together in a chain. The port registers' domain comes
# first, because the entry pad is timed to it in functional use, and other
# rising clocks last. Falling edges go into the main clock's run where it
# comes nearest to them, so no chain starts or ends on a falling edge.
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set segment [dict get $segment_of $chain]
  set entry_point [center [dict get $pads "link_i\[[expr {4 * $chain}]\]"]]
  foreach unit $segment {
    if {[lindex $unit 2] in $entry_domains} {
      set entry_point [lindex $unit 1]
    }
  }
  set exit_point [center [dict get $exits $chain]]
  set forward [expr {[distance $entry_point [lindex $segment 0 1]] + [distance [lindex $segment end 1] $exit_point]}]
  set backward [expr {[distance $entry_point [lindex $segment end 1]] + [distance [lindex $segment 0 1] $exit_point]}]
  if {$backward < $forward} {
    set segment [lreverse $segment]
  }
  set groups {}
  foreach unit $segment {
    dict lappend groups [lindex $unit 2] $unit
  }
  set head {}
  set falling {}
  set tail {}
  set main {}
  dict for {domain members} $groups {
    if {$domain eq $main_domain} {
      set main $members
    } elseif {$domain in $entry_domains} {
      lappend head {*}$members
    } elseif {[lindex $domain 1] eq "fall"} {
      lappend falling {*}$members
    } else {
      lappend tail {*}$members
    }
  }
  set split [llength $main]
  if {[llength $falling]} {
    set nearest -1
    for {set index 0} {$index < [llength $main] - 1} {incr index} {
      set gap [distance [lindex $main $index 1] [lindex $falling 0 1]]
      if {$nearest < 0 || $gap < $nearest} {
        set nearest $gap
        set split [expr {$index + 1}]
      }
    }
  }
  set order {}
  foreach unit [concat $head [lrange $main 0 $split-1] $falling [lrange $main $split end] $tail] {
    foreach inst [lindex $unit 3] {
      lappend order [list $inst [lindex $unit 2]]
    }
  }
  dict set chains $chain $order
}

# stitching
# A lockup latch sits wherever the domain changes. It is transparent while
# the capturing clock is low and holds the data for the half cycle after the
# capturing edge, so a late capture clock still takes the launched bit. On a
# change of clock its gate takes the launching flop's clock, on a change of
# edge the capturing flop's.
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set report [open $out/stitch.rpt w]
set lockups {}
dict for {chain order} $chains {
  set previous_net [[[dict get $pads "link_i\[[expr {4 * $chain}]\]"] findITerm p2c] getNet]
  set previous_domain {}
  set previous_inst NULL
  set chain_lockups 0
  foreach element $order {
    lassign $element inst domain
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      if {[lindex $domain 1] eq [lindex $previous_domain 1]} {
        set gate [$previous_inst findITerm CLK]
      } else {
        set gate [$inst findITerm CLK]
      }
      set name "scan_lockup_${chain}_$chain_lockups"
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie [odb::dbInst_create $block $tie_master ${name}_tie]
      set reset_net [odb::dbNet_create $block ${name}_reset]
      set latch_net [odb::dbNet_create $block ${name}_q]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [$gate getNet]
      [$latch findITerm RESET_B] connect $reset_net
      [$tie findITerm L_HI] connect $reset_net
      [$latch findITerm Q] connect $latch_net
      lassign [center $previous_inst] x y
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      puts $report "lockup $name chain $chain from [join $previous_domain] to [join $domain]\
        after [$previous_inst getName] before [$inst getName] gate [[$gate getInst] getName]"
      set previous_net $latch_net
      incr chain_lockups
      lappend lockups $name
    }
    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous_net
    set previous_net [[$inst findITerm Q] getNet]
    set previous_domain $domain
    set previous_inst $inst
  }

  # the last flop replaces the tie of the exit multiplexer
  set exit_input [[dict get $exits $chain] findITerm A1]
  set tie_net [$exit_input getNet]
  set tie [[driver $tie_net] getInst]
  if {![string match sg13g2_tielo* [[$tie getMaster] getName]]} {
    error "scan output $chain is driven by [$tie getName], not by a tie"
  }
  # repair may have left one tie for several exits
  $exit_input disconnect
  if {[llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  $exit_input connect $previous_net
  puts $report "chain $chain flops [llength $order] lockups $chain_lockups\
    first [[lindex $order 0 0] getName] last [$previous_inst getName]"
}

# repeaters that fed only scan inputs before the stitch
set removed 0
while {1} {
  set idle {}
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[driver_of $inst] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      lappend idle $inst $net
    }
  }
  if {![llength $idle]} {
    break
  }
  foreach {inst net} $idle {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
puts $report "chains $chain_count"
puts $report "lockups [llength $lockups]"
puts $report "removed_repeaters $removed"
close $report

# legal placement
detailed_placement
check_placement -verbose -report_file_name $out/placement.rpt

global_connect
check_supply_pins

write_db $out/$::env(TOP).odb
write_def $out/$::env(TOP).def
write_verilog -remove_cells [concat $::env(IO_CORNER) $::env(IO_FILLERS) $::env(IO_BONDPAD)] $out/$::env(TOP).v
