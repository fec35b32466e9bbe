set block [ord::get_db_block]
set chain_count $::env(SOVA_SCAN_CHAINS)
set core_chains [expr {$chain_count - 1}]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc passes_through {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

proc single_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return NULL
}

# The port that clocks a pin, followed back through buffers, inverters and clock
# gates, and whether the clock arrives inverted.
proc clock_source {iterm} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return {} }
    foreach bterm [$net getBTerms] { return [list [$bterm getName] $inverted] }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set iterm [$inst findITerm CLK]
    } elseif {[passes_through $master]} {
      if {[string match INV* [$master getName]]} { set inverted [expr {!$inverted}] }
      set iterm [single_input $inst]
    } else {
      return {}
    }
  }
  return {}
}

# SCAN FLOPS AND DOMAINS
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set clock_pin [expr {[$master isBlock] ? [$inst findITerm clk] : [$inst findITerm CLK]}]
  if {$clock_pin eq "NULL" || [string match ICG* [$master getName]]} continue
  lassign [clock_source $clock_pin] port inverted
  dict set domain $inst $port
  if {![string match SDF* [$master getName]]} continue
  if {$port ni {clk hclk}} { utl::error FLW 40 "scan flop [$inst getName] has no clock from clk or hclk" }
  dict set edge $inst [expr {[string match SDFL* [$master getName]] != $inverted}]
  lappend flops $inst
}

# Registers within a few gates of a pin, backwards or forwards. Forwards also says
# whether anything other than a register's data pin was reached.
proc registers_behind {iterm depth} {
  set found {}
  set frontier [list $iterm]
  for {set level 0} {$level <= $depth && [llength $frontier]} {incr level} {
    set next {}
    foreach pin $frontier {
      set net [$pin getNet]
      if {$net eq "NULL"} continue
      set driver [driver_of $net]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        lappend found $inst
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} { lappend next $input }
      }
    }
    set frontier $next
  }
  return [lsort -unique $found]
}

proc registers_ahead {inst depth} {
  set found {}
  set other 0
  set nets [list [[$inst findITerm QN] getNet]]
  for {set level 0} {$level <= $depth && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]]} { set other 1 }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set cell [$load getInst]
        if {[[$cell getMaster] isSequential] && [[$load getMTerm] getName] eq "D"} {
          lappend found $cell
        } elseif {[[$cell getMaster] isSequential] || [[$cell getMaster] isBlock] || $level == $depth} {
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

# SYNCHRONISERS
# A flop with a register of the other domain in its data cone, and whose output
# reaches exactly one register and nothing else, is a synchroniser's first stage.
# Its later stages are found the same way, forwards.
set followers {}
foreach inst $flops {
  set own [dict get $domain $inst]
  set foreign 0
  foreach source [registers_behind [$inst findITerm D] 3] {
    if {[dict exists $domain $source] && [dict get $domain $source] ni [list $own ""]} { set foreign 1 }
  }
  if {!$foreign} continue
  set stage $inst
  set stages {}
  while {[llength $stages] < 3} {
    lassign [registers_ahead $stage 2] ahead other
    if {$other || [llength $ahead] != 1} break
    set next [lindex $ahead 0]
    if {$next ni $flops || [dict get $domain $next] ne $own || $next eq $inst || $next in $stages} break
    lappend stages $next
    set stage $next
  }
  if {[llength $stages]} { dict set followers $inst $stages }
}
set seconds [concat {*}[dict values $followers]]
utl::info FLW 48 "[dict size $followers] synchronisers found"

foreach inst $flops {
  set box [$inst getBBox]
  dict set ::scan_position $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centre {inst} {
  return [dict get $::scan_position $inst]
}

# Nearest neighbour from a start point. A unit is a flop, or a synchroniser's two
# stages, which always travel together.
proc tour {units start} {
  lassign $start x y
  set order {}
  while {[llength $units]} {
    set best 0
    set best_distance inf
    set index 0
    foreach unit $units {
      lassign [centre [lindex $unit 0]] ux uy
      set distance [expr {abs($ux - $x) + abs($uy - $y)}]
      if {$distance < $best_distance} { set best $index; set best_distance $distance }
      incr index
    }
    set unit [lindex $units $best]
    set units [lreplace $units $best $best]
    lassign [centre [lindex $unit end]] x y
    lappend order {*}$unit
  }
  return $order
}

proc port_position {name} {
  set pins [[[ord::get_db_block] findBTerm $name] getBPins]
  set box [[lindex $pins 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CHAIN ORDER
# Seven chains on clk and one on hclk, so that no chain crosses a domain. The clk
# flops are cut into seven slices of equal length from west to east, and
# falling-edge flops lead their chain so that each one shifts once a cycle.
set chains {}
foreach {port slices first_chain} [list clk $core_chains 0 hclk 1 $core_chains] {
  set units {}
  foreach inst $flops {
    if {[dict get $domain $inst] ne $port || $inst in $seconds} continue
    set unit [list $inst]
    if {[dict exists $followers $inst]} { lappend unit {*}[dict get $followers $inst] }
    lappend units [list [lindex [centre $inst] 0] $unit]
  }
  set units [lsort -integer -index 0 $units]
  set total 0
  foreach entry $units { incr total [llength [lindex $entry 1]] }
  if {$total == 0} { utl::error FLW 42 "no scan flops on $port" }
  set filled 0
  set slice 0
  set members [dict create]
  foreach entry $units {
    set slice [expr {min($slices - 1, $filled * $slices / $total)}]
    dict lappend members $slice [lindex $entry 1]
    incr filled [llength [lindex $entry 1]]
  }
  for {set slice 0} {$slice < $slices} {incr slice} {
    set chain [expr {$first_chain + $slice}]
    set start [port_position "scan_in\[$chain\]"]
    set falling {}
    set rising {}
    foreach unit [dict get $members $slice] {
      if {[dict get $edge [lindex $unit 0]]} { lappend falling $unit } else { lappend rising $unit }
    }
    set order [tour $falling $start]
    if {[llength $order]} { set start [centre [lindex $order end]] }
    lappend order {*}[tour $rising $start]
    dict set chains $chain [list $port $order]
  }
}

# STITCHING
# SDFH has QN only, so every link inverts. The shift test counts the inversions.
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { utl::error FLW 43 "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# scan_out is gated by scan_mode in the RTL and tied low until the chain is
# stitched. The tie behind each port, through any port buffer, is replaced by an AND
# of scan_mode and the chain's last flop.
proc connect_scan_out {chain tail_net} {
  set block [ord::get_db_block]
  set port "scan_out\[$chain\]"
  set mode_net [port_net scan_mode]
  set load [$block findBTerm $port]
  set net [$load getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { utl::error FLW 44 "$port has no driver" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIELO* $master]} {
      set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_L] "scan_out_gate_$chain"]
      set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
      $load disconnect
      $load connect $gated
      [$gate findITerm Y] connect $gated
      [$gate findITerm A] connect $mode_net
      [$gate findITerm B] connect $tail_net
      lassign [port_position $port] x y
      $gate setLocation $x [expr {$y - 2000}]
      $gate setPlacementStatus PLACED
      if {[llength [$net getITerms]] == 1} { odb::dbInst_destroy $inst }
      return
    }
    set tied {}
    set gated 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[$iterm getNet] eq $mode_net} { set gated 1; continue }
      set source [driver_of [$iterm getNet]]
      if {$source ne "NULL" && [string match TIE* [[[$source getInst] getMaster] getName]]} { lappend tied $iterm }
    }
    if {$gated && [llength $tied] == 1} {
      [lindex $tied 0] disconnect
      [lindex $tied 0] connect $tail_net
      return
    }
    if {![passes_through [$inst getMaster]]} { utl::error FLW 45 "$port is driven by $master, not by a tie or a scan_mode gate" }
    set load [single_input $inst]
    set net [$load getNet]
  }
  utl::error FLW 46 "$port: no tie found"
}

set report [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]
dict for {chain entry} $chains {
  lassign $entry port order
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $previous
    set previous [output_net $inst]
  }
  connect_scan_out $chain $previous
  utl::info FLW 47 "scan chain $chain on $port: [llength $order] flops"
  puts $report "chain $chain $port [llength $order]"
  foreach inst $order { puts $report "  [$inst getName]" }
}
close $report
