# CORE CLOCK
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# FABRIC CLOCK
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The fakeram has a single typical view, so its own delays carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
# As above, late.
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# TEST MODE
# The mode file sets scan_level to 0 (func) or 1 (shift). The flow leaves it empty,
# and scan_en and scan_mode free, so that repair sees the shift paths too.
if {$scan_level ne ""} {
  # Scan enable selects shift (1) or capture and functional timing (0).
  set_case_analysis $scan_level [get_ports scan_en]
  # Scan mode opens the clock gates and bypasses the reset synchroniser in test.
  set_case_analysis $scan_level [get_ports scan_mode]
}

# PORT ELECTRICALS
# The views SDC sets timing_model, because write_timing_model would count the driving
# cell into every arc of the model.
if {![info exists timing_model] || !$timing_model} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set fabric_reference [at_mean_arrival hclk]

# SOFT SYMBOLS
set_input_delay {*}$core_reference -max 500 [get_ports sym_*]
set_input_delay {*}$core_reference -min 0 [get_ports sym_*]

# SOFT BITS
set_output_delay {*}$core_reference -max 560 [get_ports dec_*]
set_output_delay {*}$core_reference -min 0 [get_ports dec_*]

# AHB-LITE
set_input_delay {*}$fabric_reference -max 1250 [get_ports ahb_h* -filter "direction == input"]
set_input_delay {*}$fabric_reference -min 0 [get_ports ahb_h* -filter "direction == input"]
set_output_delay {*}$fabric_reference -max 1250 [get_ports ahb_h* -filter "direction == output"]
set_output_delay {*}$fabric_reference -min 0 [get_ports ahb_h* -filter "direction == output"]

# SCAN
# Chains 0 to 6 shift on clk and chain 7 on hclk. Scan enable and scan mode reach
# both domains, so they carry a delay on each clock.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_reference -max 1250 [concat $core_scan_inputs $scan_controls]
set_input_delay {*}$core_reference -min 0 [concat $core_scan_inputs $scan_controls]
set_input_delay {*}$fabric_reference -max 1250 -add_delay $scan_controls
set_input_delay {*}$fabric_reference -min 0 -add_delay $scan_controls
set_input_delay {*}$fabric_reference -max 1250 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_reference -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$core_reference -max 1250 $core_scan_outputs
set_output_delay {*}$core_reference -min 0 $core_scan_outputs
set_output_delay {*}$fabric_reference -max 1250 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_reference -min 0 [get_ports {scan_out[7]}]

# CORE RESET
# rst_n is asynchronous and has no input delay. Its timed paths end on the flops with
# an asynchronous reset (the reset synchroniser's first stage and acknowledge chain, and in test
# the acknowledges), and assertion must reach them within one core cycle.
set reset_synchroniser [get_cells -hierarchical -filter "ref_name =~ DFFASRHQN*"]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n] -to $reset_synchroniser
# Release is resynchronised, so the asynchronous input has no hold check.
set_false_path -hold -from [get_ports rst_n]

# CLOCK CROSSINGS
# clk and hclk are asynchronous. Configuration and counters cross by a request and
# acknowledge handshake with the data held, and each crossing is bounded to one core
# period so that the data settles before the synchronised request is seen.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# The same bound from the fabric side, for configuration and the acknowledge.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# No hold check across the asynchronous boundary, the synchronisers resolve it.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# As above, in the other direction.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
