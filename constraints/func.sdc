# CLOCKS
# The speed grade sets the core period: 941 ps, or 870 ps for the fast grade. Port budgets are shares of it.
set period $::env(CORE_PERIOD)
create_clock -name clk -period $period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Scan enable is low in functional operation, so shift paths and the test enables of the clock gates are not timed here.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so its delays get 10% in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Coefficient stream, west edge
set coef_inputs [get_ports {s_coef_tvalid s_coef_tdata[*] s_coef_tuser[*] s_coef_tlast}]
set_input_delay {*}$core -max [expr {0.40 * $period}] $coef_inputs
set_input_delay {*}$core -min 0 $coef_inputs
set_output_delay {*}$core -max [expr {0.40 * $period}] [get_ports s_coef_tready]
set_output_delay {*}$core -min 0 [get_ports s_coef_tready]

# Frame commands, west edge
set cmd_inputs [get_ports {s_cmd_valid s_cmd_data[*]}]
set_input_delay {*}$core -max [expr {0.50 * $period}] $cmd_inputs
set_input_delay {*}$core -min 0 $cmd_inputs
set_output_delay {*}$core -max [expr {0.50 * $period}] [get_ports s_cmd_ready]
set_output_delay {*}$core -min 0 [get_ports s_cmd_ready]

# Entropy-coder links, east edge
set coder_inputs [get_ports {s_bits_valid s_bits_data[*] m_dec_ready}]
set coder_outputs [get_ports {s_bits_ready m_dec_valid m_dec_data[*]}]
set_input_delay {*}$core -max [expr {0.451 * $period}] $coder_inputs
set_input_delay {*}$core -min 0 $coder_inputs
set_output_delay {*}$core -max [expr {0.451 * $period}] $coder_outputs
set_output_delay {*}$core -min 0 $coder_outputs

# Register ring, north edge
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max 5000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 5000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Scan ports, south edge (chains 0 to 2 on clk, chain 3 on ring_clk)
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$core -max [expr {0.40 * $period}] $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max [expr {0.40 * $period}] $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[3]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[3]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[3]}]

# RESETS
# Both resets assert asynchronously at the pin and are released by their own synchronizers. Bound the pin to the
# synchronizer within one core period and drop the hold check, because release is retimed inside the block.
set_max_delay $period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CLOCK CROSSINGS
# Only the configuration handshake crosses, with synchronized request and acknowledge and held data. Bound each
# direction to one core period so the held data settles before the synchronized strobe, and drop hold because the
# clocks are asynchronous.
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
