read_db $::env(RESULTS)/5_3_vt.odb
source flow/libraries.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_dont_use $::env(DONT_USE_CELLS)

source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(CTS_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUSTMENT_M2)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# PARASITICS
# Extracted in the make rule's own session, which keeps the router's patches in this one. The kit has one set of
# extraction rules, so both corners read the same parasitics.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS)/5_4_eco_before.spef
}

proc worst_path_slack {delay args} {
  set path_end [lindex [find_timing_paths -path_delay $delay {*}$args -sort_by_slack -group_path_count 1 \
    -endpoint_path_count 1] 0]
  if {$path_end eq ""} {
    return 1e9
  }
  return [sta::time_sta_ui [$path_end slack]]
}

# The crossings between clk and ring_clk have no common period, and every path search would say so.
suppress_message STA 1010

set setup_before [worst_path_slack max]
set hold_before [worst_path_slack min]
puts "ECO start: worst setup [format %.1f $setup_before] ps, worst hold [format %.1f $hold_before] ps"
if {$setup_before < 0} {
  utl::error FLW 402 "setup misses by [format %.1f [expr {-$setup_before}]] ps on the routed database, which the ECO does not mend"
}

# HOLD ENDPOINTS
# Each endpoint under the margin on extracted parasitics gets delay buffers in front of its own pin, one a pass,
# until it reaches the margin. The resizer's hold repair can't run on extracted parasitics, and on estimates it
# buffers other endpoints than those that miss.
proc hold_misses {margin} {
  set misses {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 \
                      -endpoint_path_count 1] {
    set pin [lindex [[$path_end path] pins] 0]
    lappend misses [list $pin [sta::time_sta_ui [$path_end slack]]]
  }
  return $misses
}

set margin $::env(ECO_HOLD_MARGIN)
set buffer_cell [lindex [get_lib_cells $::env(ECO_HOLD_BUFFER)] 0]
set added {}
set skipped {}
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus] \
    [[$inst getMaster] getName] [$inst getOrient]]
}
proc net_pins {} {
  global block
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      set pins {}
      foreach iterm [$net getITerms] {
        lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      foreach bterm [$net getBTerms] {
        lappend pins [list PIN [$bterm getName]]
      }
      dict set nets [$net getName] [lsort $pins]
    }
  }
  return $nets
}
set start_nets [net_pins]

set misses [hold_misses $margin]
puts "ECO: [llength $misses] endpoints under the hold margin of $margin ps"

# The fillers are put back where they were, and new ones go only into the gaps around the new buffers. A fresh
# fill would take the Vt of each filler's neighbours after the leakage swap, and every cell beside a changed filler
# gets new pin access points, which the router then could not find for the wires already there (DRT-1231).
set fillers {}
if {[llength $misses] > 0} {
  set placed [dict keys $start_cells]
  remove_fillers
  foreach name $placed {
    if {[$block findInst $name] eq "NULL"} {
      lassign [dict get $start_cells $name] location status master orient
      lappend fillers [list $name $master $location $orient]
    }
  }
  global_route -start_incremental
}

for {set pass 1} {$pass <= $::env(ECO_HOLD_PASSES) && [llength $misses] > 0} {incr pass} {
  set inserted 0
  foreach miss $misses {
    lassign $miss pin slack
    set name [get_full_name $pin]
    if {[dict exists $skipped $name]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      dict set skipped $name "an output port"
      continue
    }
    if {[worst_path_slack max -to $pin] < $::env(ECO_HOLD_SETUP)} {
      dict set skipped $name "setup slack under $::env(ECO_HOLD_SETUP) ps"
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set index [llength $added]

    # A spare flop is dont_touch, and insert_buffer refuses its pins (RSZ-3017), so the mark is lifted around the
    # insertion only.
    set held [[$iterm getInst] isDoNotTouch]
    [$iterm getInst] setDoNotTouch 0
    insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    [$iterm getInst] setDoNotTouch $held
    lappend added $index
    incr inserted
  }
  set misses [hold_misses $margin]
  puts "ECO hold pass $pass: $inserted buffers, [llength $misses] endpoints still under $margin ps,\
    worst hold [format %.1f [worst_path_slack min]] ps, worst setup [format %.1f [worst_path_slack max]] ps"
  if {$inserted == 0} {
    break
  }
}
dict for {name reason} $skipped {
  puts "ECO: $name left under the margin, $reason"
}

# LEGALIZATION
# Only the new buffers may move. Every other cell is locked, so the routing around it and its pin access stand.
if {[llength $added] > 0} {
  set locked {}
  set new_cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
      lappend new_cells [$inst getName]
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -instances [lmap name $new_cells {sta::find_instance $name}] -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set moved 0
  dict for {name start} $start_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getLocation] ne [lindex $start 0]} {
      incr moved
    }
  }

  # REROUTE
  set touched {}
  dict for {name pins} [net_pins] {
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne $pins} {
      lappend touched [$block findNet $name]
    }
  }
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: [llength $added] buffers added, $moved start cells moved, [llength $touched] nets to reroute"

  global_route -end_incremental -congestion_report_file $::env(REPORTS)/5_4_eco_congestion.rpt

  # FILL
  # The gap that each new buffer landed in is filled afresh, and every other gap gets its old fillers back.
  set zones {}
  foreach name $new_cells {
    set box [[$block findInst $name] getBBox]
    set left [$core xMin]
    set right [$core xMax]
    foreach inst [$block getInsts] {
      set other [$inst getBBox]
      if {[$other yMin] != [$box yMin] || $inst eq [$block findInst $name]} {
        continue
      }
      if {[$other xMax] <= [$box xMin]} {
        set left [expr {max($left, [$other xMax])}]
      } elseif {[$other xMin] >= [$box xMax]} {
        set right [expr {min($right, [$other xMin])}]
      }
    }
    lappend zones [list $left [$box yMin] $right]
  }
  proc in_zone {x y} {
    global zones
    foreach zone $zones {
      lassign $zone left row right
      if {$y == $row && $x >= $left && $x < $right} {
        return 1
      }
    }
    return 0
  }

  set unfilled [dict create]
  foreach inst [$block getInsts] {
    dict set unfilled [$inst getName] 1
  }
  filler_placement $::env(FILL_CELLS)
  set refilled 0
  foreach inst [$block getInsts] {
    if {![dict exists $unfilled [$inst getName]]} {
      lassign [$inst getLocation] x y
      if {![in_zone $x $y]} {
        odb::dbInst_destroy $inst
      } else {
        $inst rename eco_fill_$refilled
        incr refilled
      }
    }
  }
  set restored 0
  foreach filler $fillers {
    lassign $filler name master_name location orient
    lassign $location x y
    if {[in_zone $x $y]} {
      continue
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
  puts "ECO: $restored of [llength $fillers] fillers put back, $refilled new ones in [llength $zones] gaps"
  global_connect
  check_placement -verbose

  # An incremental route can stop on a pin without an access point (DRT-1231), on a net that was not touched. That
  # net's wire is destroyed too and the route runs again.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route \
        -droute_end_iter $::env(DRT_END_ITERATION) \
        -output_drc $::env(REPORTS)/5_4_eco_drc.rpt \
        -verbose 1
    } message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {[llength $pins] == 0 || $attempt >= 3} {
      error $message
    }
    foreach {line pin} $pins {
      set iterm [$block findITerm [string map {\\ {}} $pin]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
        odb::dbWire_destroy [[$iterm getNet] getWire]
      }
    }
    puts "ECO route attempt $attempt stopped on [expr {[llength $pins] / 2}] pins without access, routing again"
  }
  if {![design_is_routed]} {
    utl::error FLW 401 "the ECO left unrouted nets"
  }
} else {
  puts "ECO: no endpoint under the hold margin, nothing to change"
}

write_db $::env(RESULTS)/5_4_eco.odb
