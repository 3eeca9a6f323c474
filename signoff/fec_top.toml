include = ["signoff/fec_top.limits.toml", "signoff/function.toml", "signoff/fec_top.power.toml"]
design = "designs/fec_top.json"

[files]
synth = "build/fec_top/results/1_2_yosys.v"
odb = "build/fec_top/final.odb"
gds = "build/fec_top/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/fec_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fec_top_shift.sdc"]

# Memories
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.v"]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after placement by the flow"

# The hardened partition, its views written from the routed layout in one
# session a corner
[[macro]]
name = "fec_port"
lef = "build/fec_port/fec_port.lef"
gds = "build/fec_port/final.gds"
lib = { slow = "build/fec_port/fec_port_slow.lib", typical = "build/fec_port/fec_port_typical.lib", fast = "build/fec_port/fec_port_fast.lib" }

# Functional outputs in shift mode
[[timing.port]]
name = ["lane_data*", "lane_valid*", "s_axi_*"]
modes = ["shift"]
output_pct = [0.0, 50.0]

# Lockup latches that the flow puts where a scan chain changes clock
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches, transparent while the launching clock is low, so that the next domain captures half a cycle after the launch in shift mode"
