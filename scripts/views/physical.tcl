set out $::env(VIEWS_DIR)
set start [clock seconds]

source $::env(VIEWS_PLATFORM)/liberty_suppressions.tcl
foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

# WIRES TO EXTRACT
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { incr routed }
}
if {$::env(VIEWS_PARASITICS) eq "extract" && $routed == 0} {
  error "$::env(VIEWS_ODB) has no signal wires to extract"
}

# ABSTRACT
# The grid made the M7 straps supply pins, so the abstract carries VDD and VSS.
write_abstract_lef -bloat_occupied_layers $out/sova_dec.lef

# NETLISTS
# Taps, fillers and decaps have supply pins only. They leave the logical netlist and
# stay in the one with supplies, which LVS at the top needs.
set physical_only {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name in $physical_only || [$master isBlock]} continue
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1; break }
  }
  if {!$signal} { lappend physical_only $name }
}
puts "physical-only masters: $physical_only"
write_verilog -remove_cells $physical_only $out/sova_dec.v
write_verilog -include_pwr_gnd $out/sova_dec_pg.v

# PARASITICS
if {$::env(VIEWS_PARASITICS) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
  write_spef $out/sova_dec.spef
} else {
  # A placed database has no wires, so a development run takes the placement
  # estimate. That SPEF is no hand-off view.
  source $::env(VIEWS_PLATFORM)/setRC.tcl
  estimate_parasitics -placement -spef_file $out/sova_dec.spef
}

# FUNCTIONAL SDC
# Written from the database, so that the reference pins of the port delays and the
# reset synchronizer are resolved and the file stands alone.
read_spef $out/sova_dec.spef
set ::clock_tree_built $::env(VIEWS_CLOCK_TREE)
read_sdc constraints/func.sdc
write_sdc -no_timestamp $out/sova_dec.sdc

puts "physical views: [expr {[clock seconds] - $start}] s"
