set label $::env(ECO_LABEL)
set spef $::env(ECO_SPEF)
set_thread_count $::env(ECO_THREADS)

# LIBRARIES AND DESIGN
source $::env(ECO_PLATFORM)/liberty_suppressions.tcl
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(ECO_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ECO_ODB)
source flow/eco_constraints.tcl
source $::env(ECO_PLATFORM)/setRC.tcl

# EXTRACTION
# Both corners read the one SPEF, as the platform has a single set of rules.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

# SLACK BY CORNER
# flow/eco.sh judges the hold floor from the file beside the SPEF.
set handle [open [file rootname $spef].slack w]
foreach corner {slow fast} {
  set setup [worst_slack -corner $corner -max]
  set hold [worst_slack -corner $corner -min]
  puts [format "eco %s %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $label $corner \
          $setup [total_negative_slack -corner $corner -max] \
          $hold [total_negative_slack -corner $corner -min]]
  puts $handle [format "%s %.2f %.2f" $corner $setup $hold]
}
close $handle
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay max -corner slow -group_path_count 5 -format end
