set clk_period 1250
set hclk_period 2500
set scan_level 0
set timing_model 1
source constraints/common.sdc
