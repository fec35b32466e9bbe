set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : ""}]
set platform [expr {[info exists ::env(CLOCK_PLATFORM)] ? $::env(CLOCK_PLATFORM) : "build/platform/asap7_7m"}]
set sdc [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "constraints/func.sdc"}]
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set database [expr {[info exists ::env(CLOCK_ODB)] ? $::env(CLOCK_ODB) : ""}]
if {$database eq "" || ![file isfile $database]} {
  puts "ERROR: no database at '$database' (CLOCK_ODB)"
  exit 2
}
foreach file [concat $sdc $spef] {
  if {![file isfile $file]} {
    puts "ERROR: $file not found"
    exit 2
  }
}
set tags {slow SS fast FF typical TT}
if {![dict exists $tags $corner]} {
  puts "ERROR: CLOCK_CORNER is $corner, not one of [dict keys $tags]"
  exit 2
}

# LIBRARIES OF ONE CORNER
# The database is opened once on its own first, to learn which flavours and macros
# it holds, so that only their Liberty is read.
set probe [odb::dbDatabase_create]
odb::read_db $probe $database
set flavours {}
set macros {}
foreach inst [[[$probe getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set macros [$master getName] 1
  } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    dict set flavours $flavour 1
  }
}
odb::dbDatabase_destroy $probe
foreach flavour [dict keys $flavours] {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${flavour}VT_[dict get $tags $corner]_nldm_*] {
    read_liberty $lib
  }
}
# The fakeram has a single typical view, which serves every corner.
foreach macro [dict keys $macros] {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# DESIGN AND PARASITICS
read_db $database
if {$spef ne ""} {
  read_spef $spef
  set parasitics "from $spef"
} else {
  source $platform/setRC.tcl
  set parasitics "estimated from placement with the platform's layer RC"
  if {[info exists ::env(CLOCK_WIRE_LAYER)] && $::env(CLOCK_WIRE_LAYER) ne ""} {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
    append parasitics ", clock wires as $::env(CLOCK_WIRE_LAYER)"
  }
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $sdc
# The SDC sets port loads after the parasitics are in, and those are timed wrongly
# until the SPEF is read again.
if {$spef ne ""} { read_spef $spef }

# CLOCK NETWORK
# From the clock port forward through buffers, inverters and clock gates, down to the
# first cell that is none of these. The tree builder's dummy loads are inverters and
# buffers whose output drives nothing, so they are counted apart.
set block [ord::get_db_block]
proc tree_cells {port} {
  set counts {buffers 0 loads 0 gates 0}
  set nets [list [[$::block findBTerm $port] getNet]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set cell [get_lib_cells -quiet */$master]
      if {[string match ICG* $master]} {
        set kind gates
      } elseif {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        set kind buffers
      } else {
        continue
      }
      set loads 0
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        lappend nets [$output getNet]
        incr loads [expr {[llength [[$output getNet] getITerms]] + [llength [[$output getNet] getBTerms]] - 1}]
      }
      if {$kind eq "buffers" && $loads == 0} { set kind loads }
      dict incr counts $kind
    }
  }
  return [dict values $counts]
}

proc direct_registers {port} {
  set count 0
  foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} { incr count }
  }
  return $count
}

# The arrival of a pin's active edge, midway between early and late, from the edge
# of the clock at its source. Port budgets count from the mean of these.
proc arrival {pin edge offset} {
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  return [expr {($early + $late) / 2.0 - $offset}]
}

proc stats {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# PORT REGISTERS
set inputs [get_ports -quiet {sym_* ahb_*} -filter "direction == input"]
set outputs [get_ports -quiet {dec_* ahb_*} -filter "direction == output"]
set at_ports {}
foreach inst [get_fanout -flat -from $inputs -endpoints_only -only_cells] { dict set at_ports [get_full_name $inst] 1 }
foreach inst [get_fanin -flat -to $outputs -startpoints_only -only_cells] { dict set at_ports [get_full_name $inst] 1 }

# MEASURE EACH CLOCK
set lines {}
set verdicts {}
proc judge {name ok detail} {
  lappend ::verdicts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
}
set slew_limit 60.0
set spread_limit 30.0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set waveform [lmap time [sta::Clock_waveform [sta::find_clock $name]] { sta::time_sta_ui $time }]
  set sources [get_property $clock sources]
  set port [get_full_name [lindex $sources 0]]

  set registers {}
  set srams {}
  foreach edge {rise fall} offset $waveform {
    foreach pin [all_registers -clock_pins -${edge}_clock $name -edge_triggered] {
      set inst [get_cells -of_objects $pin]
      set entry [list $pin [arrival $pin $edge $offset] [get_property $pin slew_max] [get_full_name $inst]]
      if {[dict exists $macros [get_property $inst ref_name]]} {
        lappend srams $entry
      } else {
        lappend registers $entry
      }
    }
  }
  lassign [tree_cells $port] buffers loads gates
  set direct [direct_registers $port]
  set propagated [[sta::find_clock $name] is_propagated]

  lappend lines "CLOCK $name (port $port, period [format %.1f $period] ps, [expr {$propagated ? "propagated" : "ideal"}])"
  lappend lines [format "  %-30s %d" "register clock pins" [llength $registers]]
  lappend lines [format "  %-30s %d buffers and inverters, %d dummy loads, %d clock gates" "clock network" \
    $buffers $loads $gates]
  if {![llength $registers]} {
    judge "tree/$name" 0 "no register clock pin on $name"
    continue
  }
  set arrivals [lmap entry $registers { lindex $entry 1 }]
  lassign [stats $arrivals] low mean high
  lappend lines [format "  %-30s min %.1f  mean %.1f  max %.1f ps" "insertion delay" $low $mean $high]
  lappend lines [format "  %-30s %.1f ps" "skew over all registers" [expr {$high - $low}]]

  set ports {}
  foreach entry $registers {
    if {[dict exists $at_ports [lindex $entry 3]]} { lappend ports $entry }
  }
  set share_limit [expr {0.05 * $period}]
  if {[llength $ports]} {
    lassign [stats [lmap entry $ports { lindex $entry 1 }]] port_low port_mean port_high
    set furthest [lindex [lsort -real -decreasing -index 0 [lmap entry $ports {
      list [expr {abs([lindex $entry 1] - $mean)}] [lindex $entry 1] [get_full_name [lindex $entry 0]]
    }]] 0]
    lassign $furthest off far_arrival far_pin
    lappend lines [format "  %-30s %d, arrivals %.1f to %.1f ps, skew %.1f ps" "port registers" \
      [llength $ports] $port_low $port_high [expr {$port_high - $port_low}]]
    lappend lines [format "  %-30s %.1f ps (%s at %.1f ps)" "furthest from the mean" $off $far_pin $far_arrival]
  } else {
    lappend lines [format "  %-30s none" "port registers"]
  }

  set slowest_edge [lindex [lsort -real -decreasing -index 2 $registers] 0]
  set slew [lindex $slowest_edge 2]
  lappend lines [format "  %-30s %.1f ps at %s" "clock slew at sinks (max)" $slew [get_full_name [lindex $slowest_edge 0]]]
  if {[llength $srams]} {
    lassign [stats [lmap entry $srams { lindex $entry 1 }]] sram_low sram_mean sram_high
    lappend lines [format "  %-30s %d, arrivals min %.1f  mean %.1f  max %.1f ps" "SRAM clock pins" \
      [llength $srams] $sram_low $sram_mean $sram_high]
  }

  # A tree is built when the clock is propagated, buffers stand between the port and
  # the registers, and the port itself drives at most one register.
  judge "tree/$name" [expr {$propagated && $buffers > 0 && $direct <= 1}] \
    "[expr {$propagated ? "propagated" : "ideal"}], $buffers buffers, $direct registers on the port's own net"
  if {[llength $ports]} {
    judge "port_skew/$name" [expr {$off <= $share_limit}] \
      [format "%.1f ps from the mean of %.1f ps, at most %.1f ps (5 %% of the period)" $off $mean $share_limit]
  }
  # The specification holds the sym_ and dec_ registers, the port registers of clk,
  # within 30 ps of each other.
  if {[llength $ports] && $name eq "clk"} {
    set spread [expr {$port_high - $port_low}]
    judge "port_spread/$name" [expr {$spread <= $spread_limit}] \
      [format "%.1f ps between the earliest and latest port register, at most %.1f ps" $spread $spread_limit]
  }
  if {$corner eq "typical"} {
    judge "slew/$name" [expr {$slew <= $slew_limit}] [format "%.1f ps, at most %.1f ps at the typical corner" $slew $slew_limit]
  }
}

# REPORT
set header [list "clock report, $corner corner" "database $database" "constraints $sdc" "parasitics $parasitics" ""]
set failed [llength [lsearch -all $verdicts FAIL*]]
set text [join [concat $header $lines [list ""] $verdicts [list "clock report $corner: [expr {$failed ? "FAIL" : "PASS"}] ($failed failed)"]] "\n"]
puts $text
if {[info exists ::env(CLOCK_REPORT)]} {
  file mkdir [file dirname $::env(CLOCK_REPORT)]
  set handle [open $::env(CLOCK_REPORT) w]
  puts $handle $text
  close $handle
}
exit [expr {$failed ? 1 : 0}]
