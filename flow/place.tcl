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

# SPEED SWAP
# The target leaves room for what scan stitching and the clock tree take from the worst paths.
source flow/speed_swap.tcl
speed_swap $::env(SPEED_SWAP_SLACK_PLACE) $::env(SLVT_BUDGET) $::env(SPEED_SWAP_PASSES)

source flow/spares.tcl

# LANE REGIONS
# Repair buffers and spare cells join no group. One that lands inside a lane's fence is added to that lane, or the legalizer would
# push it out to the nearest channel.
set block [ord::get_db_block]
set adopted 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        [lindex [$region getGroups] 0] addInst $inst
        incr adopted
      }
    }
  }
}
puts "$adopted repair cells join the lane whose fence they lie in"

# DETAILED PLACEMENT
detailed_placement
connect_spare_flops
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

# LANE UTILIZATION
set dbu [$block getDbUnitsPerMicron]
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set area 0.0
  set outside 0
  set insts [[lindex [$region getGroups] 0] getInsts]
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    set cell [$inst getBBox]
    if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] || [$cell yMin] < [$box yMin] ||
        [$cell yMax] > [$box yMax]} {
      incr outside
    }
  }
  puts [format "Region %s: %d cells, %.1f um2 in %.1f um2, %.1f%% utilization, %d outside" [$region getName] \
    [llength $insts] [expr {$area / $dbu / $dbu}] [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}] \
    [expr {100.0 * $area / ([$box getDX] * [$box getDY])}] $outside]
}

# The fences end here. Clock, hold and scan buffers join no group, and the later legalizations would push each one
# out of the stripes.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

write_db $::env(RESULTS)/3_place.odb
