source flow/util.tcl

set stage $::env(STAGE)
set out [stage_dir $stage]
read_db [file join $out $::env(TOP).odb]
set block [ord::get_db_block]

set channel [open $::env(PAD_LIST)]
set rows [lrange [split [string trim [read $channel]] "\n"] 1 end]
close $channel
set listed {}
foreach row $rows {
  lassign [split $row "\t"] side position cell signal instance
  if {$signal in {VDD VSS}} {
    dict lappend listed $signal $instance
  }
}

proc touch {a b} {
  lassign $a layer_a ax0 ay0 ax1 ay1
  lassign $b layer_b bx0 by0 bx1 by1
  return [expr {$layer_a eq $layer_b && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

# From the pad's rail pin through the rail's special wires between pad and
# core: the pin is joined when the walk reaches the rail's ring, and shorted
# when a wire that it reaches touches the other rail's pin or wires there.
set lines [list [format "%-12s %-4s %-6s %-7s %-7s %s" pad rail side joined shorted reached]]
set faults {}
foreach {net_name other_name} {VDD VSS VSS VDD} {
  set net [$block findNet $net_name]
  set other_net [$block findNet $other_name]
  set found {}
  foreach iterm [supply_pad_pins $net_name] {
    set inst [$iterm getInst]
    set name [string map {\\ {}} [$inst getName]]
    lappend found $name

    set shapes {}
    foreach shape [pin_shapes $iterm] {
      lappend shapes [list {*}$shape PIN pin]
    }
    lappend shapes {*}[gap_shapes $net $inst]
    set queue [lsearch -all -index 5 -exact $shapes PIN]
    set seen [dict create]
    foreach index $queue {
      dict set seen $index 1
    }
    while {[llength $queue]} {
      set queue [lassign $queue current]
      set shape [lindex $shapes $current]
      for {set index 0} {$index < [llength $shapes]} {incr index} {
        if {[dict exists $seen $index]} {
          continue
        }
        set candidate [lindex $shapes $index]
        if {[touch $shape $candidate] || ([lindex $candidate 6] ne "pin" && [lindex $candidate 6] eq [lindex $shape 6])} {
          dict set seen $index 1
          lappend queue $index
        }
      }
    }

    set joined no
    set wires {}
    dict for {index flag} $seen {
      set shape [lindex $shapes $index]
      if {[lindex $shape 5] eq "RING"} {
        set joined yes
      }
      if {[lindex $shape 5] ne "PIN"} {
        lappend wires $shape
      }
    }

    set others [gap_shapes $other_net $inst]
    foreach other_iterm [$inst getITerms] {
      if {[$other_iterm getNet] eq $other_net} {
        lappend others {*}[pin_shapes $other_iterm]
      }
    }
    set shorted no
    foreach wire $wires {
      foreach other $others {
        if {[touch $wire $other]} {
          set shorted yes
        }
      }
    }

    set reached "[llength $wires] wires"
    if {[llength $wires]} {
      append reached " on [join [lsort -unique [lmap wire $wires {lindex $wire 0}]] {, }]"
    }
    lappend lines [format "%-12s %-4s %-6s %-7s %-7s %s" $name $net_name [pad_side $inst] $joined $shorted $reached]
    if {$joined ne "yes"} {
      lappend faults "$name is not joined to the $net_name ring"
    }
    if {$shorted ne "no"} {
      lappend faults "$name has a $net_name wire on $other_name"
    }
  }

  set expected [lsort [dict get $listed $net_name]]
  if {[lsort $found] ne $expected} {
    lappend faults "the $net_name supply pads are [lsort $found], the pad list gives $expected"
  }
}
set report [open $out/pad_supply.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

if {[llength $faults]} {
  error "supply pads fail their connection to the core ring, see $out/pad_supply.rpt:\n[join $faults \n]"
}
