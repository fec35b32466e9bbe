set out $::env(POWER_OUT)

# LIBRARIES AND DATABASE
source $::env(POWER_PLATFORM)/liberty_suppressions.tcl
foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_db $::env(POWER_ODB)

# CONSTRAINTS
set ::clock_tree_built $::env(POWER_CLOCK_TREE)
read_sdc constraints/func.sdc
set handle [open $out/clock.rpt w]
foreach clock [all_clocks] {
  puts $handle "clock [get_name $clock] period [expr {[get_property $clock period] / 1000.0}]"
}
close $handle

# PARASITICS
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  source $::env(POWER_PLATFORM)/setRC.tcl
  estimate_parasitics -placement
}

# ACTIVITY
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
report_activity_annotation > $out/annotation.rpt
report_activity_annotation -report_unannotated > $out/unannotated.rpt

# POWER
report_power -digits 6 > $out/power.rpt

# GROUPS
# Clock network: clock gates, and the buffers and inverters that drive a clock net.
set block [ord::get_db_block]
set clock_cells [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    dict set clock_cells [$inst getName] 1
    continue
  }
  if {![regexp {^(BUF|INV|CKINV|HB)} $master]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      dict set clock_cells [$inst getName] 1
    }
  }
}
set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}

array set no_keys {}
set scene [sta::parse_scene no_keys]
set handle [open $out/instances.tsv w]
puts $handle "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  if {[string match fakeram* $cell]} {
    set group sram
  } elseif {[string match hold* $name]} {
    set group hold
  } elseif {[dict exists $clock_cells $name]} {
    set group clock
  } elseif {[dict exists $registers $name]} {
    set group register
  } else {
    set group combinational
  }
  puts $handle [join [list $name $cell $group {*}[sta::instance_power $inst $scene]] "\t"]
}
close $handle
puts "power report written"
