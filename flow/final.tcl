read_db $::env(RESULTS)/5_4_eco.odb
source flow/libraries.tcl

# FINAL DATABASE
# The database and DEF are written ahead of extraction, because extraction drops the router's patches.
global_connect
check_placement -verbose
write_db $::env(RESULTS)/6_final.odb
write_def $::env(RESULTS)/6_final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $::env(RESULTS)/6_final.v

# EXTRACTION
set ::clock_tree_built 1
read_sdc constraints/func.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS)/6_final.spef
}

# REPORTS
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} > $::env(REPORTS)/6_final_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} > $::env(REPORTS)/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/6_final_electrical.rpt
