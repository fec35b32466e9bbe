# PORT REGISTERS
# The tree builder balances each gated tree on its own, so the registers at the sym_
# and dec_ pins can sit 50 ps apart, while the port budgets count from the mean arrival
# and the specification wants them within 30 ps of each other. Each round measures at
# the slow corner and puts a buffer in front of the clock pin of every port register
# that arrives more than 20 ps before the latest one, counted at most 30 ps after the
# mean. A buffer adds 15 to 40 ps, so the group drifts later, up to that bound. Moving
# late registers up the tree instead swung one of them to 55 ps early.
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
utl::info FLW 70 [format "port registers: %d, %d clock buffers added, offsets %.1f to %.1f ps at the slow corner" \
  [dict size $offsets] $inserted [expr {[tcl::mathfunc::min {*}$values] * 1e12}] [expr {[tcl::mathfunc::max {*}$values] * 1e12}]]
