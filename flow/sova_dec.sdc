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
