# CLOCK GATES
# Each set of at least SOVA_CG_MIN_FLOPS flops with one clock and one load enable goes
# behind a clock gate just ahead of flop mapping, in place of its hold multiplexers. Yosys
# leaves the gate's SE open, so it is tied to scan_en here, as in sova_clock_gate, so that
# every chain shifts.
proc sova_insert_clock_gates {} {
  set cell $::env(SOVA_CG_CELL)
  yosys clockgate -pos $cell ENA:CLK:GCLK -min_net_size $::env(SOVA_CG_MIN_FLOPS)

  set count 0
  yosys cd $::env(DESIGN_NAME)
  foreach path [split [string trim [tee -q -s result.string select -list t:$cell]] "\n"] {
    set inst [string range $path [expr {[string first / $path] + 1}] end]
    if {[string match {*clockgate*} $inst]} {
      yosys connect -port $inst SE scan_en
      incr count
    }
  }
  yosys cd
  puts "clock gates inserted: $count"
}

# The stock script imports the Yosys commands after this, and keeps a procedure that
# already has a command's name.
proc dfflibmap {args} {
  sova_insert_clock_gates
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
