read_db $::env(RESULTS)/4_cts.odb
source flow/libraries.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_dont_use $::env(DONT_USE_CELLS)

# Scan flops may be sized up once the chains are stitched, because the worst paths start at SDFHx1 outputs.
unset_dont_use [get_lib_cells {SDFHx2_* SDFHx3_* SDFHx4_*}]

# PARASITICS AND LAYERS
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(CTS_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUSTMENT_M2)

# GLOBAL ROUTE
pin_access
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS)/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR WITH ROUTED PARASITICS
repair_design -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/5_1_congestion_design.rpt
estimate_parasitics -global_routing

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  -max_iterations $::env(PLACE_REPAIR_ITERATIONS) -verbose

# No speed swap here: replace_cell on global-route parasitics leaves them inconsistent for the hold repair
# (EST-0104), even after an incremental route. The routed database gets its swap on extracted parasitics.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT) \
  -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/5_1_congestion_timing.rpt

# SPARE FLOPS
# The spare flops are made dont_touch only after the last repair. The tree builder stops on a dont_touch sink
# (ODB-0370), and hold repair skips the pins of a dont_touch cell, such as their scan inputs.
set spare_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^spare_[0-9]+_flop$} [$inst getName]]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "Spare flops made dont_touch: $spare_flops"

# FILL
# Fillers and decaps go in before detailed routing, so the router sees their shapes.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so this finds nothing today. It stays so that a rule set with
# antenna values is repaired without a flow change.
repair_antennas -iterations 5
check_antennas -report_file $::env(REPORTS)/5_1_antennas.rpt

# REPORTS
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} > $::env(REPORTS)/5_1_grt_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} > $::env(REPORTS)/5_1_grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/5_1_grt_electrical.rpt

write_guides $::env(RESULTS)/5_1_route.guide
write_db $::env(RESULTS)/5_1_grt.odb
