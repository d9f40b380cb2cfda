[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops at the floorplan and are chained at placement, so the synthesized netlist has neither"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_coef_tuser[0]", "s_coef_tuser[6]", "s_coef_tuser[7]"]
reason = "block_first follows from the block size and the beat count, and bits 7:6 are reserved (interface, TUSER)"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.req", "u_config_cdc.ack"]
reason = "four-phase request and acknowledge of the configuration and status transfer, two flops each way"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.g_config[*].config_hold"]
reason = "held on the ring side from the request until the acknowledge; the core loads it through a clock gate enabled by the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.g_status[*].status_hold"]
to = ["u_config_cdc.g_status[*].status_taken"]
reason = "held in the core while the request is high; the ring side takes it through a clock gate enabled by the synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes = ["func"]
reason = "asynchronous assertion, release through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage1", "u_ring_reset.stage2"]
modes = ["func"]
reason = "asynchronous assertion, release through the ring reset synchronizer"

# GOALS
# Hold inside a block read 4 to 6 ps worse in flat chip timing than alone, so the block keeps 10 ps at every corner
# and mode for the chip's clock-pin slew and edge parasitics.
[[goal]]
figure = "hold_slack_ns"
min = 0.010

# Setup keeps the same 10 ps, for the chip's clock-pin slew and for the hold buffers of a later metal ECO.
[[goal]]
figure = "setup_slack_ns"
min = 0.010
