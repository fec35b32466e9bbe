# PORT REGISTERS
# The tree builder balances each gated tree on its own, so the registers at the sym_
# and dec_ pins can sit 50 ps apart, while the port budgets count from the mean arrival
# and the specification wants them within 30 ps of each other.
#
# Late registers come first. The tree builder delays the ungated register tree, which
# holds every port register, to the latest of the gated trees: in run candidate_1.2 a
# chain of 14 BUFx12 led to it, its port registers lay 44 to 54 ps after the mean before
# routing, and sign-off read 68.6 ps against 62.5 ps. While a port register lies more
# than 30 ps after the mean, the leaf buffer that drives it takes its input from the net
# one buffer further up the tree, and the other registers of that leaf move with it.
# Only a buffer is passed, never a clock gate or an inverter, and no register pin moves
# onto an upper net: registers hung on the input net of their leaf buffer got a 140 ps
# edge at TT (run signoff_m4).
#
# Early registers follow. Each round measures at the slow corner and puts a buffer in
# front of the clock pin of every port register that arrives more than 20 ps before the
# latest one, counted at most 30 ps after the mean. A buffer adds 15 to 40 ps, so the
# group drifts later, up to that bound.
set port_window 20e-12
set port_ceiling 30e-12
set port_buffer BUFx2_ASAP7_75t_L

set port_inputs [get_ports {sym_*} -filter "direction == input"]
set port_outputs [get_ports {dec_*} -filter "direction == output"]
set port_registers {}
foreach inst [get_fanout -flat -from $port_inputs -endpoints_only -only_cells] { lappend port_registers [get_full_name $inst] }
foreach inst [get_fanin -flat -to $port_outputs -startpoints_only -only_cells] { lappend port_registers [get_full_name $inst] }
set port_registers [lsort -unique $port_registers]

proc port_offsets {registers} {
  lassign [::clock_arrival::measure clk] name pins means
  set corner [expr {[dict exists $means slow] ? "slow" : [lindex [dict keys $means] 0]}]
  set mean [dict get $means $corner]
  set offsets {}
  dict for {pin corners} $pins {
    set inst [sta::get_full_name [$pin instance]]
    if {$inst in $registers} { dict set offsets $inst [list $pin [expr {[dict get $corners $corner] - $mean}]] }
  }
  return $offsets
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return NULL
}
proc is_buffer {inst} {
  set master [$inst getMaster]
  return [expr {[string match BUF* [$master getName]] && ![$master isBlock]}]
}

set lifted {}
for {set round 0} {$round < 4} {incr round} {
  set offsets [port_offsets $port_registers]
  set leaves [dict create]
  dict for {name entry} $offsets {
    lassign $entry pin offset
    if {$offset <= $port_ceiling} continue
    set driver [clock_driver [[sta::sta_to_db_pin $pin] getNet]]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      utl::warn FLW 74 "$name lies [format %.1f [expr {$offset * 1e12}]] ps after the mean, and no buffer drives its clock pin"
      continue
    }
    dict set leaves [[$driver getInst] getName] [$driver getInst]
  }
  set changed 0
  dict for {name leaf} $leaves {
    set input [buffer_input $leaf]
    set parent [clock_driver [$input getNet]]
    if {$parent eq "NULL" || ![is_buffer [$parent getInst]]} {
      utl::warn FLW 75 "leaf buffer $name has no buffer above it to pass"
      continue
    }
    set upper [[buffer_input [$parent getInst]] getNet]
    $input disconnect
    $input connect $upper
    lappend lifted "$name onto [$upper getName]"
    set changed 1
  }
  if {!$changed} break
  estimate_parasitics -placement
}
foreach move $lifted { utl::info FLW 76 "port registers: leaf buffer $move" }

set inserted 0
for {set round 0} {$round < 8} {incr round} {
  set offsets [port_offsets $port_registers]
  set latest [tcl::mathfunc::min $port_ceiling [tcl::mathfunc::max {*}[lmap entry [dict values $offsets] { lindex $entry 1 }]]]
  set changed 0
  dict for {name entry} $offsets {
    lassign $entry pin offset
    if {$offset >= $latest - $port_window} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -load_pins [list $pin] \
      -buffer_name port_clock_buf_${inserted}
    incr inserted
    set changed 1
  }
  if {!$changed} break
  estimate_parasitics -placement
}

set offsets [port_offsets $port_registers]
set values [lmap entry [dict values $offsets] { lindex $entry 1 }]
utl::info FLW 70 [format "port registers: %d, %d leaf buffers lifted, %d clock buffers added, offsets %.1f to %.1f ps at the slow corner" \
  [dict size $offsets] [llength $lifted] $inserted [expr {[tcl::mathfunc::min {*}$values] * 1e12}] [expr {[tcl::mathfunc::max {*}$values] * 1e12}]]
