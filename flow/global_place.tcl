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

# LANE REGIONS
# Each lane is fenced in a stripe of its own, stacked north to south in index order across the middle of the core,
# so that the lanes' gated clock subtree stays compact. The spine column between the west SRAMs and the stripes is
# left to the broadcast registers, and the channels between stripes to buffers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [[$block getDataBase] getLibs] 0] findSite $::env(PLACE_SITE)]
set site_width [$site getWidth]
set row_height [$site getHeight]

set lanes {}
foreach inst [$block getInsts] {
  if {[regexp {^g_lane\\?\[([0-9]+)\\?\]\.u_lane/} [$inst getName] -> index]} {
    dict lappend lanes $index $inst
  }
}
if {[dict size $lanes] == 0} {
  utl::error FLW 103 "no instance matches g_lane\[*\].u_lane"
}

set lane_area 0
dict for {index insts} $lanes {
  set area 0
  foreach inst $insts {
    set master [$inst getMaster]
    incr area [expr {[$master getWidth] * [$master getHeight]}]
  }
  set lane_area [expr {max($lane_area, $area)}]
}

set spine_west [$core xMin]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box xMax] < ([$core xMin] + [$core xMax]) / 2} {
    set spine_west [expr {max($spine_west, [$box xMax] + round($::env(MACRO_HALO) * $dbu))}]
  }
}
set lane_west [expr {$spine_west + round($::env(SPINE_WIDTH) * $dbu)}]
set lane_west [expr {[$core xMin] + (($lane_west - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]

set lane_count [dict size $lanes]
set channel [expr {round($::env(LANE_CHANNEL) * $dbu / $row_height) * $row_height}]
set stripe_height [expr {(([$core dy] - ($lane_count - 1) * $channel) / $lane_count / $row_height) * $row_height}]
set stripe_width [expr {$lane_area / $::env(LANE_UTILIZATION) / $stripe_height}]
set stripe_width [expr {int(ceil($stripe_width / $site_width)) * $site_width}]
set lane_east [expr {$lane_west + $stripe_width}]
puts [format "Largest lane %.1f um2 at %.0f%% gives stripes of %.3f um" [expr {double($lane_area) / $dbu / $dbu}] \
  [expr {100 * $::env(LANE_UTILIZATION)}] [expr {double($stripe_width) / $dbu}]]

set east_macros [$core xMax]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box xMin] > ([$core xMin] + [$core xMax]) / 2} {
    set east_macros [expr {min($east_macros, [$box xMin] - round($::env(MACRO_HALO) * $dbu))}]
  }
}
if {$lane_east > $east_macros} {
  utl::error FLW 104 "the lane stripes reach the east SRAMs"
}

set north [expr {[$core yMin] + $lane_count * $stripe_height + ($lane_count - 1) * $channel}]
set position 0
foreach index [lsort -integer [dict keys $lanes]] {
  set top [expr {$north - $position * ($stripe_height + $channel)}]
  set region [odb::dbRegion_create $block lane_$index]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $lane_west [expr {$top - $stripe_height}] $lane_east $top
  set group [odb::dbGroup_create $region lane_$index]
  foreach inst [dict get $lanes $index] {
    $group addInst $inst
  }
  puts [format "Lane %d: %d cells in a stripe of %.3f x %.3f um at (%.3f %.3f)" $index \
    [llength [dict get $lanes $index]] [expr {double($stripe_width) / $dbu}] [expr {double($stripe_height) / $dbu}] \
    [expr {double($lane_west) / $dbu}] [expr {double($top - $stripe_height) / $dbu}]]
  incr position
}

# A cell that connects to one lane alone, such as a scan tie, joins that lane. Outside the fence it would be
# legalized into a channel, away from its loads. Each net is summed up once: the lanes on it, and the ports and
# cells of no lane.
set net_lanes {}
set net_outsiders {}
foreach net [$block getNets] {
  set groups {}
  set outsiders [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    set group [[$iterm getInst] getGroup]
    if {$group eq "NULL"} {
      incr outsiders
    } else {
      dict set groups $group 1
    }
  }
  dict set net_lanes $net [dict keys $groups]
  dict set net_outsiders $net $outsiders
}

set adopted 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [$inst isFixed]} {
    continue
  }
  set groups {}
  set alone 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[dict get $net_outsiders $net] > 1} {
      set alone 0
      break
    }
    foreach group [dict get $net_lanes $net] {
      dict set groups $group 1
    }
  }
  if {$alone && [dict size $groups] == 1} {
    [lindex [dict keys $groups] 0] addInst $inst
    incr adopted
  }
}
puts "$adopted cells join the lane that they alone connect to"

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
