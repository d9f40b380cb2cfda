# maracaibo-rc, the specification's limits (statement of work, Targets)
kind = "block"
kit = "asap7"
cells = 100000                      # ceiling: twice the 50,000-cell estimate

[limits]
ir_drop_pct = 3                     # per rail

[power]
corner = "SS"                       # targets stand at SS, 0.63 V, 100 C
macro_mw.fakeram_256x64 = 2.5       # every SRAM taken as active

[routing]
top_layer = "M7"                    # signals on M1 to M7
top_supply_layer = "M9"             # power on M8 and M9

[timing]
max_delay_ns = 0.941                # crossings and asynchronous inputs: one core period

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941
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
[[timing.port]]
name = ["s_coef_*"]
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

[[timing.port]]
name = ["s_cmd_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["s_bits_*", "m_dec_*"]
modes = ["func"]
input_ns = [0.0, 0.424]
output_ns = [0.0, 0.424]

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

# OUTLINE (frozen with the RTL: 3:2 at 54% starting utilization)
[[goal]]
figure = "die_area_um2"
max = 22460
