# Writes one line per instance, pin and macro of a database: kind, unit and box in um.
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set scale [$block getDefUnits]
set out [open $::env(PICTURE_BOXES) w]

set die [$block getDieArea]
puts $out "die - [expr {[$die xMin] / double($scale)}] [expr {[$die yMin] / double($scale)}] [expr {[$die xMax] / double($scale)}] [expr {[$die yMax] / double($scale)}]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  } else {
    set kind cell
  }
  set name [$inst getName]
  set unit [lindex [split $name "."] 0]
  if {![string match "u_*" $unit]} {
    set unit top
  }
  puts $out "$kind $unit [expr {[$box xMin] / double($scale)}] [expr {[$box yMin] / double($scale)}] [expr {[$box xMax] / double($scale)}] [expr {[$box yMax] / double($scale)}]"
}

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "pin [$bterm getName] [expr {[$box xMin] / double($scale)}] [expr {[$box yMin] / double($scale)}] [expr {[$box xMax] / double($scale)}] [expr {[$box yMax] / double($scale)}]"
    }
  }
}
close $out
