include = ["signoff/fec_port.limits.toml", "signoff/function.toml"]
design = "designs/fec_port.json"

[files]
synth = "build/fec_port/results/1_2_yosys.v"
odb = "build/fec_port/final.odb"
gds = "build/fec_port/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/fec_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fec_port_shift.sdc"]

# Memories
[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after placement by the flow"

# Port budgets of the partition. The top's wire takes 5% of the rx period on
# top of the specification's 45%; configuration inputs split the core period
# evenly; outputs keep 40% inside the partition and leave 60% to the top.
[[timing.port]]
name = ["rx_data*", "rx_cw_start", "rx_valid", "scan_in*"]
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["out_data*", "out_valid", "stat_*", "scan_out*"]
modes = ["func"]
output_pct = [0.0, 60.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_pct = [0.0, 60.0]

[[timing.port]]
name = ["scan_out*", "out_data*", "out_valid", "stat_*"]
modes = ["shift"]
output_pct = [0.0, 60.0]

# Functional inputs are held during shift
[[timing.port]]
name = ["rx_data*", "rx_cw_start", "rx_valid", "rx_rst_n", "rst_n", "cfg_*"]
modes = ["shift"]
input_pct = [40.0, 60.0]

# The top abuts the partition
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "rx_rst_n"]
modes = ["func"]
reason = "chip and line resets, asserted asynchronously and released through reset_sync in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "rx_rst_n"]
modes = ["shift"]
reason = "in scan mode the tester drives the resets straight past the synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.write_gray*", "u_rx_fifo.read_gray*"]
reason = "Gray-coded FIFO pointers, one bit changes for each write or read"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.request*", "u_rx_fifo.acknowledge*", "u_rx_reset_sync.held*"]
reason = "four-phase reset handshake of the input FIFO and the rx side's reset state"

# Lockup latches that the flow puts where a scan chain changes clock
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches, transparent while the launching clock is low, so that the next domain captures half a cycle after the launch in shift mode"
