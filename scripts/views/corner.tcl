set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_DIR)
set start [clock seconds]

# ONE CORNER
# Each corner has a session of its own. With both loaded, the fast model takes the
# slow corner's clock-to-output.
source $::env(VIEWS_PLATFORM)/liberty_suppressions.tcl
foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
read_db $::env(VIEWS_ODB)
read_spef $out/sova_dec.spef

set ::clock_tree_built $::env(VIEWS_CLOCK_TREE)
read_sdc constraints/views.sdc

# TIMING MODEL
# The model takes the insertion delay of the tree from the clock pin onward, so no
# source latency may remain.
set_clock_latency -source 0 [all_clocks]
set model $out/sova_dec_$corner.lib
write_timing_model -library_name sova_dec_$corner -cell_name sova_dec $model

# SUPPLY PINS
# write_timing_model gives the supply ports as plain inputs. They become pg_pins, so
# that the top does not see two undriven signal inputs.
set handle [open $model]
set text [read $handle]
close $handle
regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
  switch [$bterm getSigType] {
    POWER { lappend supplies [$bterm getName] primary_power $voltage }
    GROUND { lappend supplies [$bterm getName] primary_ground 0.0 }
  }
}
set voltage_maps ""
foreach {name type level} $supplies {
  append voltage_maps "  voltage_map ($name, $level);\n"
  set plain [string map [list NAME $name] {pin\("NAME"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}}]
  set supply "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $type;\n    }"
  if {![regsub $plain $text $supply text]} { error "no plain pin $name in $model" }
}
regsub {(nom_voltage\s*:\s*[0-9.]+;\n)} $text "\\1$voltage_maps" text
set handle [open $model w]
puts -nonewline $handle $text
close $handle

# SUMMARY
report_clock_min_period
report_checks -path_delay max -group_path_count 1 -format summary
report_checks -path_delay min -group_path_count 1 -format summary
puts "$corner corner: [expr {[clock seconds] - $start}] s"
