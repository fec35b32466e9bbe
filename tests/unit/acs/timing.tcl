set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach library [list \
    $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib] {
  read_liberty $library
}
read_verilog netlist.v
link_design sova_acs_array

# CORE CLOCK, in the Liberty units of ps and fF
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_timing_derate -late 1.05
set_timing_derate -early 0.95

# PARENT INTERFACE
# Inputs come from the parent's flops and outputs go to them. The fresh flop
# sits beside the array, so its path gets most of the cycle.
set_input_delay 600 -clock clk [delete_from_list [all_inputs] [get_ports {clk fresh}]]
set_input_delay 150 -clock clk [get_ports fresh]
set_output_delay 600 -clock clk [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
set_load 2 [all_outputs]

# RING
# The chain heads of the metric networks end the one-cycle ACS step.
set ring_ends {}
foreach net [get_nets -hierarchical "links*delay_line*"] {
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] == "output"} {
      lappend ring_ends [get_pins -of_objects [get_cells -of_objects $pin] -filter "name == D"]
    }
  }
}
puts "ACS ring, [llength $ring_ends] endpoints"
report_checks -path_delay max -to $ring_ends -format full -digits 1

# REPORTS
puts "All flop to flop paths"
report_checks -path_delay max -from [all_registers] -to [all_registers] -format full -digits 1
report_checks -path_delay max -from [all_inputs] -digits 1
report_checks -path_delay max -to [all_outputs] -digits 1
report_tns
report_wns
