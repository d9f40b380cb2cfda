# maracaibo-rc, fast speed grade at 1.15 GHz: the specification's limits with the core clock at 870 ps
kind = "block"
kit = "asap7"
cells = 100000                      # ceiling: twice the 50,000-cell estimate

[limits]
ir_drop_pct = 3                     # per rail

[power]
corner = "SS"                       # targets stand at SS, 0.63 V, 100 C
macro_mw.fakeram_256x64 = 2.71      # 2.5 mW at 1.0625 GHz, scaled to 1.15 GHz; every SRAM taken as active

[routing]
top_layer = "M7"                    # signals on M1 to M7
top_supply_layer = "M9"             # power on M8 and M9

[timing]
max_delay_ns = 0.870                # crossings and asynchronous inputs: one core period

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.870
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["ring_clk"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# PORT BUDGETS
# Each keeps its share of the period at 941 ps: 376, 470 and 424 ps.
[[timing.port]]
name = ["s_coef_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["s_cmd_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["s_bits_*", "m_dec_*"]
modes = ["func"]
input_pct = [0.0, 45.1]
output_pct = [0.0, 45.1]

[[timing.port]]
name = ["ring_*"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# GOALS
[[goal]]
figure = "bench_coefficients_per_cycle"
min = 1.9

[[goal]]
figure = "bench_max_decision_latency_cycles"
max = 170

# OUTLINE (the block's slot in the chip, as for the 1.0625 GHz grade)
[[goal]]
figure = "die_area_um2"
max = 22460
