set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $micron}]
set core_y [expr {double([$core yMin]) / $micron}]
set core_width [expr {double([$core dx]) / $micron}]
set core_height [expr {double([$core dy]) / $micron}]

# MACROS BY ROLE
set survivors {}
set competitors {}
set delays {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram7_128x64" && [string match -nocase *surv* $name]} {
    lappend survivors $name
  } elseif {$master eq "fakeram7_128x64"} {
    lappend competitors $name
  } elseif {$master eq "fakeram7_256x32"} {
    lappend delays $name
  } elseif {[[$inst getMaster] isBlock]} {
    utl::error FLW 20 "macro $name ($master) has no place in the floorplan"
  }
}
foreach {role list count} [list survivor $survivors 4 competitor $competitors 2 delay $delays 2] {
  if {[llength $list] != $count} {
    utl::error FLW 21 "expected $count $role macros, found [llength $list]: $list"
  }
}
set survivors [lsort -dictionary $survivors]
set competitors [lsort -dictionary $competitors]
set delays [lsort -dictionary $delays]

proc macro_size {name} {
  upvar micron micron
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [list [expr {double([$master getWidth]) / $micron}] [expr {double([$master getHeight]) / $micron}]]
}

proc put_macro {name x y orientation} {
  upvar core_x core_x core_y core_y
  set x [expr {$core_x + round($x * 1000) / 1000.0}]
  set y [expr {$core_y + round($y * 1000) / 1000.0}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
  utl::info FLW 22 "macro $name at ($x, $y) $orientation"
}

# SURVIVOR BANKS
# fakeram pins are all on the macro's west edge. The banks form a 2 x 2 block at the
# south, the west pair mirrored so that all four pin edges face the trace-back
# channel. The channel is 14 um wide, which leaves 5 um in front of each pin edge
# after the 2 um halos, and room for the trace-back logic between.
lassign [macro_size [lindex $survivors 0]] bank_width bank_height
set channel 14.0
set centre [expr {round(0.445 * $core_width / 0.054) * 0.054}]
set west_x [expr {$centre - $channel / 2 - $bank_width}]
set east_x [expr {$centre + $channel / 2}]
# The upper bank stands 0.288 um (six M4 tracks) above the lower one. Abutted, the
# route to the upper bank's lowest pin broke M4 spacing to the lower bank's obstruction
# in variant main.
set stack_gap 0.288
put_macro [lindex $survivors 0] $west_x 0 MY
put_macro [lindex $survivors 1] $west_x [expr {$bank_height + $stack_gap}] MY
put_macro [lindex $survivors 2] $east_x 0 R0
put_macro [lindex $survivors 3] $east_x [expr {$bank_height + $stack_gap}] R0

# DELAY MACROS
# Both are mirrored so that their pins face east into array B, each with a channel
# of 6 um in front.
lassign [macro_size [lindex $delays 0]] delay_width delay_height
set delay_channel 6.0
set delay_x [expr {max(0.60 * $core_width, $east_x + $bank_width + $delay_channel)}]
put_macro [lindex $delays 0] $delay_x 0 MY
put_macro [lindex $delays 1] [expr {$delay_x + $delay_width + $delay_channel}] 0 MY

# COMPETITOR BANKS
# Flush with the east edge, mirrored about x at the top so that both address groups
# sit towards the soft-bit pins between them.
lassign [macro_size [lindex $competitors 0]] bank_width bank_height
put_macro [lindex $competitors 0] [expr {$core_width - $bank_width}] 0 R0
put_macro [lindex $competitors 1] [expr {$core_width - $bank_width}] [expr {$core_height - $bank_height}] MX

# PIN ACCESS
# Every macro signal pin must lie on an M4 track (see flow/pins.tcl). A macro whose
# pins miss the tracks, as the mirrored bank under the north edge does when the core
# height is no multiple of the pitch, moves down onto them, or up at the south edge.
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set tracks [$grid getGridY]
set pitch [expr {round(0.048 * $micron)}]
set first_track [lindex $tracks 0]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} break
  }
  set box [$iterm getBBox]
  set miss [expr {((([$box yMin] + [$box yMax]) / 2 - $first_track) % $pitch + $pitch) % $pitch}]
  if {$miss == 0} continue
  lassign [$inst getOrigin] x y
  set shift [expr {$y - $miss >= [$core yMin] ? -$miss : $pitch - $miss}]
  $inst setPlacementStatus PLACED
  $inst setOrigin $x [expr {$y + $shift}]
  $inst setPlacementStatus FIRM
  utl::info FLW 24 "macro [$inst getName] moved by [expr {double($shift) / $micron}] um onto the M4 tracks"
}

set off_track 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set box [$iterm getBBox]
    if {[expr {([$box yMin] + [$box yMax]) / 2}] ni $tracks} { incr off_track }
  }
}
if {$off_track} { utl::error FLW 23 "$off_track macro pins lie off the M4 tracks" }
