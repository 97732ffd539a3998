# Spindletree-CFR top level, as built by flow/cfr_top
include = ["signoff/cfr_top.limits.toml", "signoff/cfr_top_feeds.toml"]
design = "design.json"
patience = 3

# Flow work folders; a trial build is judged with -D channel_work=... -D top_work=...
[vars]
channel_work = "build/chflow"
top_work = "build/topflow"

[files]
synth = "$top_work/results/asap7/cfr_top/base/1_2_yosys.v"
odb = "$top_work/results/asap7/cfr_top/base/6_final.odb"
gds = "$top_work/results/asap7/cfr_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/cfr_top.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/cfr_top.sdc"]
vars = { SDC_MODE = "shift" }

# Macros
[[macro]]
name = "fakeram7_64x21"

# The partition's abstract and timing views, written from its routed database by make top-abstract.
# One library a corner: the late model at SS and TT, for setup, and the early one at FF, for hold.
[[macro]]
name = "cfr_channel"
lef = "$top_work/channel_views/cfr_channel.lef"
gds = "$channel_work/results/asap7/cfr_channel/base/6_final.gds"
lib = { slow = "$top_work/channel_views/cfr_channel_slow.lib", typical = "$top_work/channel_views/cfr_channel_typical.lib", fast = "$top_work/channel_views/cfr_channel_fast_early.lib" }

[timing]
depth_derates = "the partition's late and early Liberty models are measured from its routed database with its own 5% derates in every arc, so the top's constraints set 1.0 on the cfr_channel cells to avoid derating them twice; every other cell and net keeps 5%, and the pulse SRAM 10%"

# Register bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.request"]
reason = "request level into the core clock, held until acknowledged"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.acknowledge"]
reason = "acknowledge level into the register clock, held until the request falls"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.access_write", "u_reg_port.access_addr", "u_reg_port.access_wdata"]
reason = "access bus held while the request is high, captured once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.response_data"]
reason = "read data held while the acknowledge is high, captured once the synchronized acknowledge is seen"

# Raw resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "core and register resets, asynchronous to every clock"

[[crossing]]
scheme = "other"
from = ["rx0_rst_n", "rx1_rst_n", "rx2_rst_n", "rx3_rst_n"]
reason = "link resets go straight to their partition, which synchronizes each on its own link clock"

# Scan chains are stitched later
[[allow]]
what = "unread_input"
names = ["reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register field lies above bit 20 (the pulse word is the widest), so written bits 31 to 21 are ignored as the register map says"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_ch*.scan_in"]
modes = ["func"]
reason = "scan data, read only while shifting; in func scan_en holds every scan flop on D and the testbench drives scan_in at random"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis"

# Coverage
[[coverage.exclude]]
module = "cfr_clip_counters"
text = ["else if (sum[32])"]
reason = "a 32-bit count saturates only after 2^32 - 1 clipped samples, over 2.1 billion core cycles even with both samples of every word clipped, which no bench run reaches"
