read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# NETLIST
write_verilog $::env(SCAN_NETLIST)

proc passes_through {master} {
  return [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]
}

proc inverts {master} {
  return [regexp {^(INV|CKINV)} [$master getName]]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Every pin and port that a net reaches through buffers and inverters, each with
# the number of inverters on the way.
proc fanout {net} {
  set found {}
  set seen {}
  set frontier [list [list $net 0]]
  while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
      lassign $entry net inverters
      if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
      dict set seen [$net getId] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port $bterm $inverters] }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set output [output_of $inst]
        if {[passes_through $master] && $output ne "NULL"} {
          lappend next [list [$output getNet] [expr {$inverters + [inverts $master]}]]
        } else {
          lappend found [list pin $iterm $inverters]
        }
      }
    }
    set frontier $next
  }
  return $found
}

# SCAN MODE NETS
# The port and every net behind its buffers, so that the scan_out gates can be
# told from functional logic.
set mode_nets {}
set mode_port [$block findBTerm scan_mode]
if {$mode_port ne "NULL" && [$mode_port getNet] ne "NULL"} {
  set frontier [list [$mode_port getNet]]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[dict exists $mode_nets [$net getId]]} continue
    dict set mode_nets [$net getId] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set output [output_of $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend frontier [$output getNet] }
      }
    }
  }
}

# The gate's pin on scan_mode, or NULL when the pin is not the data input of a
# scan_mode gate.
proc mode_pin {iterm} {
  set inst [$iterm getInst]
  if {![string match AND2* [[$inst getMaster] getName]]} { return NULL }
  foreach other [$inst getITerms] {
    if {$other eq $iterm || ![$other isInputSignal] || [$other getNet] eq "NULL"} continue
    if {[dict exists $::mode_nets [[$other getNet] getId]]} { return $other }
  }
  return NULL
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# CHAINS
# Each chain is followed from its scan_in port, one link at a time. A link must
# reach exactly one scan input, one scan_mode gate or one port, or the chain is
# reported broken at that net.
set chained {}
set records {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops {}
  set inverters 0
  set inverting_flops 0
  set gate ""
  set end ""
  set problems {}
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  if {$net eq "NULL"} { lappend problems "scan_in\[$chain\] is not connected" }

  while {$net ne "NULL" && $end eq ""} {
    set targets {}
    foreach entry [fanout $net] {
      lassign $entry kind object count
      if {$kind eq "port"} {
        if {[string match scan_out* [$object getName]]} { lappend targets $entry }
      } elseif {[[$object getMTerm] getName] eq "SI" && [string match SDF* [[[$object getInst] getMaster] getName]]} {
        lappend targets $entry
      } elseif {[mode_pin $object] ne "NULL"} {
        lappend targets $entry
      }
    }
    if {[llength $targets] != 1} {
      set names {}
      foreach entry $targets {
        lassign $entry kind object
        lappend names [expr {$kind eq "port" ? [$object getName] : "[[$object getInst] getName]/[[$object getMTerm] getName]"}]
      }
      set where [expr {[llength $flops] ? "after [lindex $flops end]" : "at scan_in\[$chain\]"}]
      if {[llength $targets]} {
        lappend problems "net [$net getName] $where forks to [llength $targets] scan inputs or ports ([join [lrange $names 0 3] {, }])"
      } else {
        lappend problems "net [$net getName] $where reaches no scan input and no scan_out"
      }
      break
    }

    lassign [lindex $targets 0] kind object count
    incr inverters $count
    if {$kind eq "port"} {
      set end [$object getName]
      if {$end ne "scan_out\[$chain\]"} { lappend problems "chain ends on $end" }
      if {$gate eq ""} { lappend problems "$end is not gated by scan_mode" }
    } elseif {[[$object getMTerm] getName] eq "SI"} {
      set inst [$object getInst]
      if {[dict exists $chained $inst]} {
        lappend problems "[$inst getName] is reached twice"
        break
      }
      dict set chained $inst $chain
      lappend flops [$inst getName]
      set output [$inst findITerm QN]
      if {$output eq "NULL"} { set output [$inst findITerm Q] } else { incr inverting_flops }
      set net [$output getNet]
      if {$net eq "NULL"} { lappend problems "[$inst getName] drives nothing" }
    } else {
      set gate "[[$object getInst] getName]/[[[mode_pin $object] getMTerm] getName]"
      set net [[output_of [$object getInst]] getNet]
    }
  }

  lappend records [format {{"chain": %d, "length": %d, "inverting_flops": %d, "inverters": %d, "end": %s, "gate": %s, "problems": [%s], "flops": [%s]}} \
    $chain [llength $flops] $inverting_flops $inverters [json_string $end] [json_string $gate] \
    [join [lmap problem $problems {json_string $problem}] ", "] \
    [join [lmap name $flops {json_string $name}] ", "]]
}

# SCAN FLOPS ON NO CHAIN
set unchained {}
set scan_flops 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  incr scan_flops
  if {![dict exists $chained $inst]} { lappend unchained [json_string [$inst getName]] }
}

set out [open $::env(SCAN_CHAIN_FILE) w]
puts $out [format {{"odb": %s, "scan_flops": %d, "unchained": [%s], "chains": [%s]}} \
  [json_string $::env(SCAN_ODB)] $scan_flops [join $unchained ", "] [join $records ",\n"]]
close $out
puts "traced $chain_count chains over $scan_flops scan flops, [llength $unchained] on no chain"
