set clk_period 1250
set hclk_period 2500
set scan_level 0
source constraints/common.sdc

# SCAN INPUTS
# scan_en is held at 0, so every scan flop takes D and no register samples a scan input.
# Sign-off's equivalence check proves the netlist equal to the unscanned one under this
# case analysis. The inputs' setup is timed in shift, and their hold is kept here.
set_false_path -setup -from [get_ports {scan_in[*]}]
