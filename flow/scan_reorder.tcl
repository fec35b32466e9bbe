# SCAN REORDER
# A link between flops on different leaves of the tree sees their skew as hold time,
# and chains ordered by placement alone took about 7,000 hold buffers. Each chain
# keeps its flops, and is ordered again leaf by leaf: leaves by nearest neighbour from
# the chain's input, flops within a leaf the same way.
set block [ord::get_db_block]

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc scan_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Input pins on a net, followed through buffers.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[scan_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

# Whether a cell's output reaches the port through buffers only.
proc scan_reaches_port {inst port} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
    if {$net eq "NULL"} { return 0 }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { return 1 }
    }
    set next {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [scan_buffer [$iterm getInst]]} { lappend next [$iterm getInst] }
    }
    if {[llength $next] != 1} { return 0 }
    set inst [lindex $next 0]
  }
  return 0
}

# Registers within two gates of a flop's output, and whether anything else is reached.
proc scan_fanout {inst} {
  set found {}
  set other 0
  set nets [list [[$inst findITerm QN] getNet]]
  for {set level 0} {$level <= 2 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]]} { set other 1 }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set cell [$load getInst]
        if {[[$cell getMaster] isSequential] || [[$cell getMaster] isBlock]} {
          lappend found $cell
        } elseif {$level == 2} {
          set other 1
        } else {
          foreach output [$cell getITerms] {
            if {[$output isOutputSignal]} { lappend next [$output getNet] }
          }
        }
      }
    }
    set nets $next
  }
  return [list [lsort -unique $found] $other]
}

proc scan_tour {units start} {
  lassign $start x y
  set order {}
  while {[llength $units]} {
    set best 0
    set best_distance inf
    set index 0
    foreach unit $units {
      lassign [scan_centre [lindex $unit 0]] ux uy
      set distance [expr {abs($ux - $x) + abs($uy - $y)}]
      if {$distance < $best_distance} { set best $index; set best_distance $distance }
      incr index
    }
    set unit [lindex $units $best]
    set units [lreplace $units $best $best]
    lassign [scan_centre [lindex $unit end]] x y
    lappend order $unit
  }
  return $order
}

# CHAINS FROM PLACEMENT
set chains {}
set file [open $::env(REPORTS_DIR)/3_scan_chains.rpt]
while {[gets $file line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> chain clock length]} {
    dict set chains $chain {}
    dict set clocks $chain $clock
    continue
  }
  set name [string trim $line]
  if {$name eq ""} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 60 "scan flop $name is not in the database" }
  dict lappend chains $chain $inst
}
close $file

set old_buffers {}
set report [open $::env(REPORTS_DIR)/4_scan_chains.rpt w]
dict for {chain order} $chains {
  set port "scan_out\[$chain\]"
  foreach inst $order {
    if {[string match SDFL* [[$inst getMaster] getName]]} { utl::error FLW 61 "[$inst getName]: falling-edge flops are not reordered" }
  }

  # Ends of the chain
  set head_net [[[lindex $order 0] findITerm SI] getNet]
  set tail_pin NULL
  foreach load [scan_loads [[[lindex $order end] findITerm QN] getNet]] {
    if {[scan_reaches_port [$load getInst] $port]} { set tail_pin $load }
  }
  if {$head_net eq "NULL" || $tail_pin eq "NULL"} { utl::error FLW 62 "chain $chain: input or output not found" }

  # A flop whose output reaches only the next flop of the chain travels with it, so
  # that a synchroniser's first stage drives its second stage alone.
  set units {}
  set unit {}
  set pairs 0
  set count [llength $order]
  for {set index 0} {$index < $count} {incr index} {
    set inst [lindex $order $index]
    lappend unit $inst
    set next [lindex $order [expr {$index + 1}]]
    lassign [scan_fanout $inst] reached other
    set alone [expr {$next ne "" && !$other && $reached eq [list $next]}]
    if {!$alone} {
      lappend units $unit
      set unit {}
    } else {
      incr pairs
    }
  }

  # Leaves and their order
  set leaves {}
  foreach unit $units {
    set net [[[lindex $unit 0] findITerm CLK] getNet]
    dict lappend leaves [$net getName] $unit
  }
  set driver [scan_driver $head_net]
  if {$driver ne "NULL"} {
    set start [scan_centre [$driver getInst]]
  } elseif {[llength [$head_net getBTerms]]} {
    set box [[lindex [[lindex [$head_net getBTerms] 0] getBPins] 0] getBBox]
    set start [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  } else {
    utl::error FLW 66 "chain $chain: its input net has no driver"
  }
  set groups {}
  dict for {leaf members} $leaves {
    set x 0
    set y 0
    foreach unit $members {
      lassign [scan_centre [lindex $unit 0]] ux uy
      set x [expr {$x + $ux}]
      set y [expr {$y + $uy}]
    }
    set size [llength $members]
    lappend groups [list [list [expr {$x / $size}] [expr {$y / $size}]] $members]
  }
  set new_order {}
  lassign $start x y
  while {[llength $groups]} {
    set best 0
    set best_distance inf
    set index 0
    foreach group $groups {
      lassign [lindex $group 0] gx gy
      set distance [expr {abs($gx - $x) + abs($gy - $y)}]
      if {$distance < $best_distance} { set best $index; set best_distance $distance }
      incr index
    }
    set members [lindex $groups $best 1]
    set groups [lreplace $groups $best $best]
    foreach unit [scan_tour $members [list $x $y]] { lappend new_order {*}$unit }
    lassign [scan_centre [lindex $new_order end]] x y
  }
  if {[llength $new_order] != $count} { utl::error FLW 63 "chain $chain: $count flops before and [llength $new_order] after" }

  # Stitching
  foreach inst $order {
    set driver [scan_driver [[$inst findITerm SI] getNet]]
    while {$driver ne "NULL" && [scan_buffer [$driver getInst]]} {
      lappend old_buffers [$driver getInst]
      set input NULL
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} { set input [$iterm getNet] }
      }
      set driver [expr {$input eq "NULL" ? "NULL" : [scan_driver $input]}]
    }
  }
  set previous $head_net
  foreach inst $new_order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $tail_pin disconnect
  $tail_pin connect $previous
  utl::info FLW 64 "scan chain $chain: [llength $new_order] flops on [dict size $leaves] leaves, $pairs kept with their successor"
  puts $report "chain $chain [dict get $clocks $chain] [llength $new_order]"
  foreach inst $new_order { puts $report "  [$inst getName]" }
}
close $report

# Buffers of the old links that now drive nothing
set removed 0
set found 1
while {$found} {
  set found 0
  set kept {}
  foreach inst [lsort -unique $old_buffers] {
    set output NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
    }
    if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set found 1
    } else {
      lappend kept $inst
    }
  }
  set old_buffers $kept
}
utl::info FLW 65 "$removed buffers of the old scan links removed"
