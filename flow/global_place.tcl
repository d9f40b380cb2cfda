read_db $::env(RESULTS)/2_pdn.odb
source flow/libraries.tcl
set_dont_use $::env(DONT_USE_CELLS)

# CONSTRAINT CHECKS
# A name in the SDC that matches nothing, or an endpoint that no constraint reaches, stops the flow here.
tee -variable sdc_messages {read_sdc constraints/func.sdc}
if {[regexp {STA-\d+\] .* not found} $sdc_messages]} {
  utl::error FLW 101 "constraints/func.sdc names an object that the netlist lacks"
}

# Scan enable is left free in the flow, so that its net is buffered like any other and shift paths are repaired.
unset_case_analysis [get_ports scan_en]
tee -variable unconstrained {check_setup -unconstrained_endpoints}
if {[string match "*unconstrained*" $unconstrained]} {
  utl::error FLW 102 "the netlist has unconstrained endpoints"
}

# PARASITICS
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5

# ROUTING LAYERS
# Signals stay on M2 to M7. M8 and M9 carry only the supply mesh.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# NETLIST CLEAN-UP
# The synthesis buffers are taken out, so placement and repair size the real loads.
remove_buffers
buffer_ports

# GLOBAL PLACEMENT
global_placement \
  -density $::env(PLACE_DENSITY) \
  -timing_driven \
  -routability_driven \
  -force_center_initial_place

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(RESULTS)/3_1_global_place.odb
