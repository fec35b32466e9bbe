# Writes the signal connectivity of a database, one line a net:
# net name, then its driver and load terminals (instance.pin, or port name), tab-separated.
read_db $::env(FANOUT_ODB)
set block [ord::get_db_block]
set out [open $::env(FANOUT_OUT) w]

# INSTANCES
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $out "I\t[string map {\\ {}} [$inst getName]]\t[$master getName]"
}

# NETS
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name "[string map {\\ {}} [[$iterm getInst] getName]].[$mterm getName]"
    if {[$mterm getIoType] eq "OUTPUT"} {
      lappend drivers $name
    } else {
      lappend loads $name
    }
  }
  foreach bterm [$net getBTerms] {
    set name "port:[string map {\\ {}} [$bterm getName]]"
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers $name
    } else {
      lappend loads $name
    }
  }
  puts $out "N\t[string map {\\ {}} [$net getName]]\t[join $drivers " "]\t[join $loads " "]"
}
close $out
puts "FANOUT DONE"
