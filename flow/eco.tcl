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

# HOLD BY VT SWAP
# A hold miss of a few ps is mended by moving the LVT cells of its path, launch flop included, to their RVT twins.
# This keeps placement and routing, since r11's buffer repair left an incremental route that would not close. Swaps
# that take setup below its floor go back.
proc worst_path_slack {delay} {
  set path_end [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path_end eq ""} {
    return 1e9
  }
  return [sta::time_sta_ui [$path_end slack]]
}

set hold_swaps {}
if {$hold_before < 0 && $hold_before > -$::env(ECO_VT_HOLD_RANGE) && $setup_before > 0} {
  set setup_floor [expr {min($setup_before, $::env(ECO_VT_SETUP_MARGIN))}]
  for {set pass 1} {$pass <= 8 && [worst_path_slack min] < 0} {incr pass} {
    set swaps {}
    foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
      foreach pin [[$path_end path] pins] {
        if {[sta::sta_to_db_pin $pin] eq "NULL"} {
          continue
        }
        set sta_inst [get_cells -of_objects $pin]
        set inst [sta::sta_to_db_inst $sta_inst]
        set master [[$inst getMaster] getName]
        set twin [string range $master 0 end-1]R
        if {![string match *_L $master] || [[ord::get_db] findMaster $twin] eq "NULL" ||
            [dict exists $swaps [$inst getName]]} {
          continue
        }
        set clocked 0
        foreach output [get_pins -of_objects $sta_inst -filter "direction == output"] {
          if {[llength [get_property $output clocks]] > 0} {
            set clocked 1
          }
        }
        if {!$clocked} {
          dict set swaps [$inst getName] [list $sta_inst $master $twin]
        }
      }
    }
    if {[dict size $swaps] == 0} {
      break
    }
    dict for {name swap} $swaps {
      replace_cell [lindex $swap 0] [lindex $swap 2]
    }
    if {[worst_path_slack max] < $setup_floor} {
      dict for {name swap} $swaps {
        replace_cell [lindex $swap 0] [lindex $swap 1]
      }
      puts "ECO hold swap pass $pass: [dict size $swaps] cells would take setup below [format %.1f $setup_floor] ps, undone"
      break
    }
    lappend hold_swaps {*}[dict keys $swaps]
    puts "ECO hold swap pass $pass: [dict size $swaps] cells to RVT, worst hold [format %.1f [worst_path_slack min]] ps"
  }
  set hold_before [worst_path_slack min]
  set setup_before [worst_path_slack max]
  puts "ECO after hold swaps: worst setup [format %.1f $setup_before] ps, worst hold [format %.1f $hold_before] ps"
}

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
