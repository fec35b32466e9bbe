set passed 0
set failed 0

proc judge {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc um {value} { return [expr {double($value) / $::micron}] }

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# FLOW SETTINGS
proc setting {file name} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {[regexp -line "^export\\s+$name\\s*\\??=\\s*(\\S+)" $text -> value]} { return $value }
  return ""
}
set config flow/config.mk
set platform_config build/platform/asap7_7m/config.mk
foreach {name expected} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
  set value [setting $config $name]
  if {$value eq ""} { set value [setting $platform_config $name] }
  judge "routing/$name" [expr {$value eq $expected}] "$value, target $expected"
}

# FLOORPLAN
read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]

set top_level 0
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} { set top_level [expr {max($top_level, [$layer getRoutingLevel])}] }
}
set names {}
foreach layer [$tech getLayers] { if {[$layer getType] eq "ROUTING"} { lappend names [$layer getName] } }
judge routing/stack [expr {$top_level == 7 && [lindex $names end] eq "M7"}] "routing layers [join $names { }]"

lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
# The outline is the one fixed at the RTL freeze. The clock gates of synthesis took the
# hold multiplexers out after it, so the utilization may lie below the 46 % that sized it.
judge floorplan/outline [expr {abs($core_width - 204.714) < 0.001 && abs($core_height - 102.330) < 0.001}] \
  [format "core %.3f x %.3f um, frozen 204.714 x 102.330 um" $core_width $core_height]
judge floorplan/utilization [expr {$utilization <= 0.47}] \
  [format "%.3f (cells %.0f um2 with scan, macros %.0f um2, core %.2f x %.2f um), at most 0.47" \
    $utilization $cell_area $macro_area $core_width $core_height]
set ratio [expr {$core_width / $core_height}]
judge floorplan/aspect [expr {abs($ratio - 2.0) <= 0.02}] [format "width over height %.3f, target 2" $ratio]

# MACROS
# A macro's pin edge is the side of its box nearest to the mean of its signal pins.
proc pin_side {inst} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set sum [expr {$sum + [$shape xMin] + [$shape xMax]}]
        incr count 2
      }
    }
    if {$count > 40} break
  }
  set master [$inst getMaster]
  set local [expr {$sum / $count}]
  set west [expr {$local < [$master getWidth] / 2.0}]
  if {[$inst getOrient] in {MY R180}} { set west [expr {!$west}] }
  return [expr {$west ? "west" : "east"}]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set roles {survivor {} competitor {} delay {}}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram7_256x32"} {
    dict lappend roles delay $inst
  } elseif {[string match -nocase *surv* $name]} {
    dict lappend roles survivor $inst
  } else {
    dict lappend roles competitor $inst
  }
}
judge macros/count [expr {[llength $macros] == 8 && [llength [dict get $roles survivor]] == 4 \
  && [llength [dict get $roles competitor]] == 2 && [llength [dict get $roles delay]] == 2}] \
  "[llength $macros] macros: [llength [dict get $roles survivor]] survivor, [llength [dict get $roles competitor]] competitor, [llength [dict get $roles delay]] delay"

set edge_tolerance 0.01
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set inside [expr {$x0 >= $core_x0 - $edge_tolerance && $y0 >= $core_y0 - $edge_tolerance \
    && $x1 <= $core_x1 + $edge_tolerance && $y1 <= $core_y1 + $edge_tolerance}]
  judge "macros/inside/[$inst getName]" $inside [format "(%.3f %.3f) (%.3f %.3f)" $x0 $y0 $x1 $y1]
  foreach other $macros {
    if {$other eq $inst} continue
    lassign [box_um [$other getBBox]] u0 v0 u1 v1
    if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
      judge "macros/overlap/[$inst getName]" 0 "overlaps [$other getName]"
    }
  }

  # CHANNELS
  # Every pin edge keeps 5 um in front of it, inside the core and free of macros.
  set side [pin_side $inst]
  if {$side eq "west"} { set channel [list [expr {$x0 - 5.0}] $y0 $x0 $y1] } else { set channel [list $x1 $y0 [expr {$x1 + 5.0}] $y1] }
  lassign $channel c0 d0 c1 d1
  set free [expr {$c0 >= $core_x0 - $edge_tolerance && $c1 <= $core_x1 + $edge_tolerance}]
  set blocker "core edge"
  foreach other $macros {
    if {$other eq $inst} continue
    lassign [box_um [$other getBBox]] u0 v0 u1 v1
    if {$c0 < $u1 && $u0 < $c1 && $d0 < $v1 && $v0 < $d1} { set free 0; set blocker [$other getName] }
  }
  judge "macros/channel/[$inst getName]" $free "pins $side[expr {$free ? ", 5 um clear" : ", blocked by $blocker"}]"
}

# A macro counts as flush within one M4 pitch at the south and north edges, since the
# floorplan moves a macro whose pins miss the M4 tracks by less than a pitch.
proc flush {inst sides} {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set ok 1
  foreach side $sides {
    switch $side {
      south { set ok [expr {$ok && abs($y0 - $::core_y0) < 0.048}] }
      north { set ok [expr {$ok && abs($y1 - $::core_y1) < 0.048}] }
      east  { set ok [expr {$ok && abs($x1 - $::core_x1) < 0.01}] }
    }
  }
  return $ok
}

# Survivor banks: a 2 x 2 block at the south, the west pair with pins east and the
# east pair with pins west, so that all four face the channel between them.
set survivors [lsort -real -index 1 [lmap inst [dict get $roles survivor] {
  list $inst [lindex [box_um [$inst getBBox]] 0]
}]]
set west_pair [lmap entry [lrange $survivors 0 1] { lindex $entry 0 }]
set east_pair [lmap entry [lrange $survivors 2 3] { lindex $entry 0 }]
foreach inst $west_pair { judge "macros/orientation/[$inst getName]" [expr {[pin_side $inst] eq "east"}] "[$inst getOrient], pins [pin_side $inst], west pair faces east" }
foreach inst $east_pair { judge "macros/orientation/[$inst getName]" [expr {[pin_side $inst] eq "west"}] "[$inst getOrient], pins [pin_side $inst], east pair faces west" }
set south_count 0
foreach inst [concat $west_pair $east_pair] { incr south_count [flush $inst south] }
judge macros/survivor_block [expr {$south_count == 2 && [llength $survivors] == 4}] "$south_count survivor banks on the south edge"

foreach inst [dict get $roles delay] {
  judge "macros/orientation/[$inst getName]" [expr {[pin_side $inst] eq "east" && [flush $inst south]}] "[$inst getOrient], pins [pin_side $inst], on the south edge"
}
set corners {}
foreach inst [dict get $roles competitor] {
  set corner [expr {[flush $inst {east south}] ? "south-east" : ([flush $inst {east north}] ? "north-east" : "none")}]
  lappend corners $corner
  judge "macros/orientation/[$inst getName]" [expr {[pin_side $inst] eq "west" && $corner ne "none"}] "[$inst getOrient], pins [pin_side $inst], $corner corner"
}
judge macros/competitor_corners [expr {[lsort $corners] eq {north-east south-east}}] "corners $corners"

# PINS
proc pin_place {bterm} {
  set bpin [lindex [$bterm getBPins] 0]
  set box [$bpin getBBox]
  set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] $layer]
}
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set competitor_gap {}
foreach inst [dict get $roles competitor] { lappend competitor_gap [lindex [box_um [$inst getBBox]] 1] [lindex [box_um [$inst getBBox]] 3] }
set competitor_gap [lsort -real $competitor_gap]
set between [list [lindex $competitor_gap 1] [lindex $competitor_gap 2]]
set misplaced {}
set layers_used {}
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![llength [$bterm getBPins]]} { lappend misplaced "$name unplaced"; continue }
  lassign [pin_place $bterm] x y layer
  dict set layers_used $layer 1
  incr count
  set edge [expr {abs($x - $die_x0) < 0.5 ? "west" : (abs($x - $die_x1) < 0.5 ? "east" : (abs($y - $die_y1) < 0.5 ? "north" : (abs($y - $die_y0) < 0.5 ? "south" : "inside")))}]
  if {[string match sym_* $name]} {
    set ok [expr {$edge eq "west"}]
  } elseif {[string match dec_* $name]} {
    set ok [expr {$edge eq "east" && $y > [lindex $between 0] && $y < [lindex $between 1]}]
  } elseif {$name in {clk rst_n hclk}} {
    set ok [expr {$edge eq "north" && abs($x - ($die_x0 + $die_x1) / 2) <= 5.0}]
  } elseif {[string match ahb_* $name] || [string match scan_* $name]} {
    set ok [expr {$edge eq "north"}]
  } else {
    set ok 0
  }
  if {!$ok} { lappend misplaced "$name $edge ([format %.2f $x], [format %.2f $y])" }
}
judge pins/sides [expr {![llength $misplaced]}] "$count pins[expr {[llength $misplaced] ? ", misplaced: [join [lrange $misplaced 0 9] {, }]" : " on their edges"}]"
judge pins/layers [expr {[lsort [dict keys $layers_used]] eq {M4 M5}}] "layers [lsort [dict keys $layers_used]]"

# SCAN CHAINS
set placed [odb::dbDatabase_create]
odb::read_db $placed $::env(PLACED_ODB)
set block [[$placed getChip] getBlock]

proc driver_of {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return NULL
}
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach input [$inst getITerms] { if {[$input isInputSignal]} { set iterm $input } }
    } else {
      return ""
    }
  }
  return ""
}

# From a net, the next scan flop (its SI pin) or scan output, searched through
# buffers and the scan_mode gate in front of scan_out.
proc next_on_chain {net depth} {
  if {$net eq "NULL" || $depth > 6} { return {} }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} { return [list flop [$iterm getInst]] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB|AND2)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal]} continue
      set found [next_on_chain [$output getNet] [expr {$depth + 1}]]
      if {[llength $found]} { return $found }
    }
  }
  return {}
}

proc trace_chain {start} {
  set net [[$::block findBTerm $start] getNet]
  set flops {}
  while {[llength $flops] < 100000} {
    lassign [next_on_chain $net 0] kind item
    if {$kind eq "flop"} {
      if {$item in $flops} break
      lappend flops $item
      set net [[$item findITerm QN] getNet]
    } elseif {$kind eq "port"} {
      return [list $flops $item]
    } else {
      break
    }
  }
  return [list $flops ""]
}

set all_scan 0
set unscanned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDF* [$master getName]]} { incr all_scan; continue }
  if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} { lappend unscanned $inst }
}
# Only the rst_n synchroniser and the two acknowledges that its acknowledge chain clears
# stay unscanned: they have an asynchronous reset or sample one without a mux.
set stray [lmap inst $unscanned {
  set name [$inst getName]
  expr {[string match {u_rst_sync.*} $name] || [string match {u_csr.u_core.cfg_ack*} $name] ||
        [string match {u_csr.u_core.snap_ack*} $name] ? [continue] : $name}
}]
judge scan/unscanned [expr {[llength $unscanned] <= 7 && [llength $unscanned] >= 1 && ![llength $stray]}] \
  "[llength $unscanned] flops left unscanned (the rst_n synchroniser and the acknowledges): [join [lmap inst $unscanned {$inst getName}] {, }][expr {[llength $stray] ? "; outside them: [join $stray {, }]" : ""}]"

set stitched 0
set domains {}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  lassign [trace_chain "scan_in\[$chain\]"] flops end
  set ports [lsort -unique [lmap inst $flops { clock_port [$inst findITerm CLK] }]]
  incr stitched [llength $flops]
  dict lappend domains [join $ports +] $chain
  if {[lindex $ports 0] eq "clk"} { lappend lengths [llength $flops] }
  judge "scan/chain$chain" [expr {[llength $flops] > 0 && $end eq "scan_out\[$chain\]" && [llength $ports] == 1}] \
    "[llength $flops] flops on [join $ports +], ends at [expr {$end eq "" ? "nothing" : $end}]"
  if {[llength $flops]} {
    # The last flop must not capture from the other domain, as a first stage does.
    set last [lindex $flops end]
    set data [driver_of [[$last findITerm D] getNet]]
    set foreign 0
    if {$data ne "NULL" && [[[$data getInst] getMaster] isSequential]} {
      set foreign [expr {[clock_port [[$data getInst] findITerm CLK]] ne [lindex $ports 0]}]
    }
    judge "scan/chain$chain/end" [expr {!$foreign}] "ends on [$last getName]"
  }
}
judge scan/domains [expr {[llength [dict get [dict merge {clk {} hclk {}} $domains] clk]] == 7 && [llength [dict get [dict merge {clk {} hclk {}} $domains] hclk]] == 1}] "chains by clock: $domains"
judge scan/coverage [expr {$stitched == $all_scan}] "$stitched of $all_scan scan flops on a chain"
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : -1}]
judge scan/balance [expr {$spread >= 0 && $spread <= 2}] "core chains of $lengths flops"

# THRESHOLD VOLTAGE
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
}
judge vt/slvt [expr {$slvt <= 0.28 * $cells}] [format "%d of %d instances SLVT (%.1f%%), at most 28%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]

# SHAPES ABOVE M7
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} { dict set high [$layer getName] 1 }
    }
  }
}
judge routing/top_supply [expr {![dict size $high]}] "supply shapes above M7: [expr {[dict size $high] ? [dict keys $high] : "none"}]"

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
