if {![info exists ::env(VT_ODB)] || ![file isfile $::env(VT_ODB)]} {
  puts "ERROR: no database at [expr {[info exists ::env(VT_ODB)] ? $::env(VT_ODB) : {VT_ODB (unset)}}]"
  exit 2
}
read_db $::env(VT_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# COUNT BY GROUP
# Taps, fill and decap carry a flavour suffix too, so they are sorted out by name
# before the flavour is read.
set groups {LVT SLVT RVT other macro tap fill decap}
foreach group $groups {
  set count($group) 0
  set area($group) 0.0
}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set group macro
  } elseif {[string match TAPCELL* $name]} {
    set group tap
  } elseif {[string match FILLER* $name]} {
    set group fill
  } elseif {[string match DECAP* $name]} {
    set group decap
  } elseif {[string match *_ASAP7_75t_L $name]} {
    set group LVT
  } elseif {[string match *_ASAP7_75t_SL $name]} {
    set group SLVT
  } elseif {[string match *_ASAP7_75t_R $name]} {
    set group RVT
  } else {
    set group other
    dict incr unknown $name
  }
  incr count($group)
  set area($group) [expr {$area($group) + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

puts [format "%-8s %10s %12s" group instances "area um2"]
foreach group $groups {
  puts [format "%-8s %10d %12.1f" $group $count($group) $area($group)]
}

# UTILIZATION
# Standard cells here are the logic cells of every flavour, without taps, fill and
# decap, the same count that the SLVT share is taken of.
set cells [expr {$count(LVT) + $count(SLVT) + $count(RVT) + $count(other)}]
set cell_area [expr {$area(LVT) + $area(SLVT) + $area(RVT) + $area(other)}]
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $micron}]
set core_height [expr {double([$core dy]) / $micron}]
set core_area [expr {$core_width * $core_height}]
puts [format "standard cells %d instances, %.1f um2 (taps, fill and decap excluded)" $cells $cell_area]
puts [format "macros %d, %.1f um2" $count(macro) $area(macro)]
puts [format "core %.3f x %.3f um, %.1f um2" $core_width $core_height $core_area]
puts [format "utilization %.1f %% (standard cells and macros over the core), %.1f %% with taps and decap" \
  [expr {100.0 * ($cell_area + $area(macro)) / $core_area}] \
  [expr {100.0 * ($cell_area + $area(macro) + $area(tap) + $area(decap)) / $core_area}]]

# SLVT SHARE
set limit_pct 28.0
set failed 0
if {$cells == 0} {
  puts "FAIL vt/cells: no standard cells in $::env(VT_ODB)"
  incr failed
} else {
  set share [expr {100.0 * $count(SLVT) / $cells}]
  set ok [expr {$share <= $limit_pct}]
  puts [format "%s vt/slvt: %d of %d standard-cell instances SLVT (%.2f %%), at most %.1f %%" \
    [expr {$ok ? "PASS" : "FAIL"}] $count(SLVT) $cells $share $limit_pct]
  if {!$ok} { incr failed }
}
if {[dict size $unknown]} {
  puts "FAIL vt/flavour: no threshold flavour in the names of [dict keys $unknown]"
  incr failed
}
puts "vt mix: [expr {$failed ? "FAIL" : "PASS"}] ($::env(VT_ODB))"
exit [expr {$failed ? 1 : 0}]
