read_db $::env(RESULTS)/3_1_global_place.odb
source flow/libraries.tcl
read_sdc constraints/func.sdc

# Scan enable is left free in the flow, so that its net is buffered like any other and shift paths are repaired.
unset_case_analysis [get_ports scan_en]
set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design -verbose

# SETUP REPAIR
# Clocks are still ideal here, so hold is left to the stage after the clock tree. The effort is bounded because a
# path that misses by more than a few gates needs an RTL change, and the search would only grind on it.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT) -max_iterations $::env(PLACE_REPAIR_ITERATIONS) -verbose

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# SUPPLY CHECK
check_power_grid -net VDD
check_power_grid -net VSS

# REPORTS
# Timing is reported with the constraints as written, scan enable held low.
set_case_analysis 0 [get_ports scan_en]
report_design_area
report_cell_usage
report_worst_slack -max
report_tns
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} > $::env(REPORTS)/3_place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/3_place_electrical.rpt

write_db $::env(RESULTS)/3_place.odb
