read_db $::env(HOLD_DB)
source flow/libraries.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
suppress_message STA 1010

# PARASITICS
# HOLD_PARASITICS is grt for a global route of the database, placement for placement estimates, or a SPEF file.
if {$::env(HOLD_PARASITICS) eq "grt"} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -clock $::env(CTS_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
  set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUSTMENT_M2)
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
} elseif {$::env(HOLD_PARASITICS) eq "placement"} {
  estimate_parasitics -placement
} elseif {[file exists $::env(HOLD_PARASITICS)]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(HOLD_PARASITICS)
  }
} else {
  error "no parasitics at $::env(HOLD_PARASITICS)"
}

# ENDPOINTS
# One line for each endpoint under 40 ps at FF: startpoint, endpoint and slack in ps.
set stream [open $::env(HOLD_ENDPOINTS) w]
set count 0
foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max 40 -group_path_count 1000000 \
                    -endpoint_path_count 1] {
  set pins [[$path_end path] pins]
  puts $stream "[get_full_name [lindex $pins end]] [get_full_name [lindex $pins 0]]\
    [format %.2f [sta::time_sta_ui [$path_end slack]]]"
  incr count
}
close $stream
if {$count == 0} {
  error "no endpoint under 40 ps, which a database with hold repair to a 10 ps margin cannot give"
}
puts "$count endpoints under 40 ps at FF written to $::env(HOLD_ENDPOINTS)"
