set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $micron}]
set die_height [expr {double([$die yMax]) / $micron}]

# PORT GROUPS
# Each group sits on the edge that faces its logic: symbols west, soft bits east
# between the competitor banks, AHB and scan north over the register block, and the
# clocks and core reset at the middle of the north edge.
set groups {west_symbols sym_* east_bits dec_* north_clocks {rst_n clk hclk} north_ahb ahb_* north_scan scan_*}
set placed {}
foreach {group patterns} $groups {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend names $name; break }
    }
  }
  if {$group eq "north_clocks"} {
    set names [lsort -command {apply {{a b} {expr {[lsearch {rst_n clk hclk} $a] - [lsearch {rst_n clk hclk} $b]}}}} $names]
  } else {
    set names [lsort -dictionary $names]
  }
  if {![llength $names]} { utl::error FLW 10 "no port matches $patterns" }
  dict set members $group $names
  lappend placed {*}$names
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed} { utl::error FLW 11 "port [$bterm getName] has no edge" }
}

# M4 TRACKS
# A fakeram pin's centre lies 12 nm above a multiple of 48 nm from the macro's lower
# edge, and the macros stand on rows that start 22.5 M4 pitches from the die's origin,
# so every macro pin falls between two of the platform's M4 tracks and the router
# cannot reach it (DRT-0418). The M4 tracks move up by half a pitch.
set m4 [[ord::get_db_tech] findLayer M4]
odb::dbTrackGrid_destroy [$block findTrackGrid $m4]
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.036 -y_pitch 0.048

# Each pin goes on the nearest track of its layer: M4 tracks run at 0.048 um from
# 0.036 um in y, and M5 tracks at 0.048 um from 0.012 um in x.
proc place_row {names layer edge start pitch} {
  upvar die_width die_width die_height die_height
  set offset [dict get {M4 0.036 M5 0.012} $layer]
  set position $start
  foreach name $names {
    set track [expr {$offset + round(($position - $offset) / 0.048) * 0.048}]
    switch $edge {
      west  { set location [list 0 $track]; set size {0.24 0.024} }
      east  { set location [list $die_width $track]; set size {0.24 0.024} }
      north { set location [list $track $die_height]; set size {0.024 0.24} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

# WEST AND EAST
set side_pitch 0.48
set names [dict get $members west_symbols]
place_row $names M4 west [expr {($die_height - ([llength $names] - 1) * $side_pitch) / 2}] $side_pitch
set names [dict get $members east_bits]
place_row $names M4 east [expr {($die_height - ([llength $names] - 1) * $side_pitch) / 2}] $side_pitch

# NORTH
set centre [expr {$die_width / 2}]
place_row [dict get $members north_clocks] M5 north [expr {$centre - 1.92}] 1.92
set top_pitch 0.384
set names [dict get $members north_ahb]
place_row $names M5 north [expr {$centre - 4.0 - ([llength $names] - 1) * $top_pitch}] $top_pitch
place_row [dict get $members north_scan] M5 north [expr {$centre + 4.0}] $top_pitch
