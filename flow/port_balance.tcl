# PORT REGISTERS
# The tree builder balances each gated tree on its own, so the registers at the sym_
# and dec_ pins can sit 50 ps apart, while the port budgets count from the mean arrival
# and the specification wants them within 30 ps of each other. A register that arrives
# early gets a buffer in front of its clock pin. A late one moves to the input of its
# leaf buffer. Each round measures again at the slow corner.
set port_window 12e-12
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
set moved 0
for {set round 0} {$round < 4} {incr round} {
  set offsets [port_offsets $port_registers]
  set changed 0
  dict for {name entry} $offsets {
    lassign $entry pin offset
    set clock_pin [sta::sta_to_db_pin $pin]
    set net [$clock_pin getNet]
    if {$offset < -$port_window} {
      insert_buffer -buffer_cell $port_buffer -net [$net getName] -load_pins [list $pin] \
        -buffer_name port_clock_buf_${inserted}
      incr inserted
      set changed 1
    } elseif {$offset > $port_window} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
      set upper NULL
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} { set upper [$iterm getNet] }
      }
      if {$upper eq "NULL"} continue
      $clock_pin disconnect
      $clock_pin connect $upper
      incr moved
      set changed 1
    }
  }
  if {!$changed} break
  estimate_parasitics -placement
}

set offsets [port_offsets $port_registers]
set values [lmap entry [dict values $offsets] { lindex $entry 1 }]
utl::info FLW 70 [format "port registers: %d, %d clock buffers added, %d moved up a level, offsets %.1f to %.1f ps at the slow corner" \
  [dict size $offsets] $inserted $moved [expr {[tcl::mathfunc::min {*}$values] * 1e12}] [expr {[tcl::mathfunc::max {*}$values] * 1e12}]]
