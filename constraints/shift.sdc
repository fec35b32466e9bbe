set clk_period 10000
set hclk_period 10000
set scan_level 1
source constraints/common.sdc
