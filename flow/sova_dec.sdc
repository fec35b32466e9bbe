set clk_period 1250
set hclk_period 2500
set scan_level ""
source constraints/common.sdc

# FLOW ONLY
# The scan ports switch only in shift, at 10 ns, where the shift mode times them.
# Their 1.25 ns budgets cannot be met at the functional period, so the flow drops
# their setup checks and keeps hold, which the shift paths need.
set_false_path -setup -from [get_ports {scan_en scan_mode scan_in[*]}]
# As above, for the chain outputs.
set_false_path -setup -to [get_ports {scan_out[*]}]

# Hold at the SRAM data pins read 15 to 25 ps better in the flow's estimate than in
# sign-off's extraction, so the flow repairs those pins to 10 ps more than the clock's
# own hold uncertainty. Sign-off reads the uncertainty of the clock alone.
set_clock_uncertainty -hold 18 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram7_*"] -filter "direction == input && name == clk"]
