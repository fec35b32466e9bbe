include = ["signoff/sova_dec.limits.toml", "signoff/sova_dec.power.toml"]
design = "design.json"

[vars]
variant = "main"                # the flow's FLOW_VARIANT
stage = "6_final"               # database of files.odb; CI judges the die area on 3_place

[files]
synth = "build/flow/results/asap7/sova_dec/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/sova_dec/$variant/$stage.odb"
gds = "build/flow/results/asap7/sova_dec/$variant/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# TECHNOLOGY
# The seven-layer copy of the kit that make platform builds.
[platform]
lef = [
  "build/platform/asap7_7m/lef/asap7_tech_1x_201209.lef",
  "build/platform/asap7_7m/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "build/platform/asap7_7m/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

# EXTRA BENCH
# A core reset that meets a counter snapshot, at both sides of the acknowledge's arrival
# on hclk. It does not count at a release.
[[extra_bench]]
top = "sova_dec_reset_tb"
files = ["tests/bench/sova_dec_reset_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+offset_ps=7300 +phase_ps=113", "+offset_ps=7300 +phase_ps=313", "+offset_ps=7300 +phase_ps=713",
            "+offset_ps=7300 +phase_ps=1113", "+offset_ps=9000 +phase_ps=313"]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["ahb_hresp", "ahb_hreadyout"]
reason = "the slave has no wait states and no error response, so HREADYOUT is always high and HRESP always OKAY"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[7]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register has a writable bit at 7 or from 15 up (CTRL 2:0, RATE 2:0, PUNCT 14:8 and 6:0)"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and the chains are stitched after global placement; scan_out is tied low in the RTL"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n clears the first stage and the acknowledge chain of sova_reset_sync asynchronously, and both release on clk edges"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test, scan_mode bypasses the reset synchroniser and the tester drives the reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.cfg_req", "u_csr.snap_req", "u_csr.u_core.cfg_ack", "u_csr.u_core.snap_ack"]
reason = "request and acknowledge of the configuration and counter handshakes, each through a two-flop sova_sync"

[[crossing]]
scheme = "qualified"
from = ["u_csr.cfg_hold_*", "u_csr.u_core.snap_hold_*"]
reason = "held configuration and counter snapshot, captured once the synchronised request or acknowledge shows them stable"

# The views committed with the release must be those that the flow writes from this build.
[[rebuilt]]
committed = "views/sova_dec.lef"
built = "build/views/$variant/sova_dec.lef"

[[rebuilt]]
committed = "views/sova_dec_*.lib"
built = "build/views/$variant/sova_dec_*.lib"

[[rebuilt]]
committed = "views/sova_dec.sdc"
built = "build/views/$variant/sova_dec.sdc"
