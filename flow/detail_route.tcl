read_db $::env(RESULTS)/5_1_grt.odb
source flow/libraries.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(CTS_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)

# DETAILED ROUTE
detailed_route \
  -droute_end_iter $::env(DRT_END_ITERATION) \
  -output_drc $::env(REPORTS)/5_2_route_drc.rpt \
  -output_maze $::env(RESULTS)/5_2_maze.log \
  -verbose 1

check_antennas -report_file $::env(REPORTS)/5_2_antennas.rpt
if {![design_is_routed]} {
  utl::error FLW 301 "the design has unrouted nets"
}
report_design_area

write_db $::env(RESULTS)/5_2_route.odb
