# Spindletree-CFR channel partition, as built by flow/cfr_channel
include = "signoff/cfr_channel.limits.toml"
design = "designs/cfr_channel.json"
patience = 3

# Flow work folders; a trial build is judged with -D channel_work=... -D top_work=...
[vars]
channel_work = "build/chflow"

[files]
synth = "$channel_work/results/asap7/cfr_channel/base/1_2_yosys.v"
odb = "$channel_work/results/asap7/cfr_channel/base/6_final.odb"
gds = "$channel_work/results/asap7/cfr_channel/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/cfr_channel.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/cfr_channel.sdc"]
vars = { SDC_MODE = "shift" }

# Port budgets at the partition's edge. The top keeps 45 ps of the link and
# interpolator budgets for its port buffers and the south strip, and every other
# path between the levels runs flop to flop, so each level takes half the cycle.
[[timing.port]]
name = ["coreclk", "rxclk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["rx_data", "rx_valid", "rx_somb"]
modes = ["func"]
input_ns = [0.040, 0.370]

[[timing.port]]
name = ["tx_data", "tx_valid", "tx_sat"]
modes = ["func"]
output_ns = [0.0, 0.455]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# In scan shift every port keeps 60% of its clock's period outside, as at the top
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Elastic buffer crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_buffer.u_write.wr_ptr_gray"]
reason = "Gray write pointer into the core clock, one bit changes per write"

[[crossing]]
scheme = "synchroniser"
from = ["u_buffer.u_read.rd_ptr_gray"]
reason = "Gray read pointer into the link clock, one bit changes per read"

[[crossing]]
scheme = "synchroniser"
from = ["u_buffer.u_read.hold"]
reason = "hold level from the read side, held until acknowledged"

[[crossing]]
scheme = "synchroniser"
from = ["u_buffer.u_write.hold_ack"]
reason = "hold acknowledge level from the write side"

[[crossing]]
scheme = "synchroniser"
from = ["u_buffer.u_write.overflow"]
reason = "sticky overflow flag, cleared only by the next hold"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_reset_sync.second"]
reason = "synchronized link reset forwarded to the read side as a level"

[[crossing]]
scheme = "qualified"
from = ["u_buffer.u_storage.g_entry*"]
reason = "buffer entries, read only once the synchronized write pointer has passed them"

# Raw link reset
[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
modes = ["func"]
reason = "the link receiver's reset, asynchronous to every clock"

# Scan flops are swapped in at the floorplan and stitched later
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis"

# The bench runs the partition where it stands in the top, beside the top's pulse SRAMs
[[macro]]
name = "fakeram7_64x21"
