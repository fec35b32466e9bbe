read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# SRAM CLOCK PINS
# The flow SDC widens hold at the SRAM clock pins for the estimate ahead of routing. The
# ECO times the extracted wires, so those pins take their clock's own uncertainty, as in
# sign-off.
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram7_*"] \
                       -filter "direction == input && name == clk"]
if {[llength $sram_clock_pins] != 8} {
  utl::error FLW 84 "found [llength $sram_clock_pins] SRAM clock pins, not 8"
}
unset_clock_uncertainty -hold $sram_clock_pins
