include = ["signoff/sova_dec.limits.toml", "signoff/sova_dec.power.toml"]
design = "design.json"

[files]
synth = "build/flow/results/asap7/sova_dec/main/1_2_yosys.v"
odb = "build/flow/results/asap7/sova_dec/main/6_final.odb"
gds = "build/flow/results/asap7/sova_dec/main/6_final.gds"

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
reason = "rst_n is asserted asynchronously and released through the three-flop sova_reset_sync"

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
