read_db $::env(RESULTS)/5_2_route.odb
source flow/libraries.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_dont_use $::env(DONT_USE_CELLS)

# Scan flops may be sized up once the chains are stitched, because the worst paths start at SDFHx1 outputs.
unset_dont_use [get_lib_cells {SDFHx2_* SDFHx3_* SDFHx4_*}]

source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(CTS_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUSTMENT_M2)

set block [ord::get_db_block]

# PARASITICS
# Extracted in the make rule's own session, which keeps the router's patches in this one. The kit has one set of
# extraction rules, so both corners read the same parasitics.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS)/5_3_eco_before.spef
}

set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "ECO start: worst setup [format %.1f $setup_before] ps, worst hold [format %.1f $hold_before] ps"

# NET SIGNATURES
# A net is rerouted when one of its pins has moved, changed master or joined or left it.
proc net_signatures {} {
  global block
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# REPAIR
if {$setup_before < 0 || $hold_before < 0} {
  set before [net_signatures]
  remove_fillers
  global_route -start_incremental

  # The resizer can't mix extracted and incremental global-route parasitics (EST-0104), so the repair itself
  # works on placement estimates, and the margin allows for the difference.
  estimate_parasitics -placement

  repair_timing -setup -setup_margin 0 -max_iterations $::env(PLACE_REPAIR_ITERATIONS) -verbose
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT) \
    -verbose
  detailed_placement

  set after [net_signatures]
  set touched 0
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr touched
    }
  }
  puts "ECO touched $touched nets"

  global_route -end_incremental -congestion_report_file $::env(REPORTS)/5_3_eco_congestion.rpt
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  # An incremental route can stop on a pin whose neighbours moved (DRT-1231), since the router keeps the old access
  # points of untouched cells. Rerouting only that pin's net left 77 shorts behind the aborted pass, so every signal
  # wire is destroyed instead and the whole design is routed again from the guides.
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -droute_end_iter $::env(DRT_END_ITERATION) \
      -output_drc $::env(REPORTS)/5_3_eco_drc.rpt \
      -verbose 1
  } message]
  set route_log [utl::teeStringEnd]
  if {$failed} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {[llength $pins] == 0} {
      error $message
    }
    set destroyed 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
      }
    }
    puts "ECO: [expr {[llength $pins] / 2}] pins without access, $destroyed wires destroyed, full detailed route"
    detailed_route \
      -droute_end_iter $::env(DRT_END_ITERATION) \
      -output_drc $::env(REPORTS)/5_3_eco_drc.rpt \
      -verbose 1
  }
  if {![design_is_routed]} {
    utl::error FLW 401 "the ECO left unrouted nets"
  }
} else {
  puts "ECO: no setup or hold miss, nothing to change"
}

write_db $::env(RESULTS)/5_3_eco.odb
