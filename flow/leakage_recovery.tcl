read_db $::env(RESULTS)/5_2_route.odb
source flow/libraries.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# PARASITICS
# The swap changes no wire, so the extraction of the routed database stands for the whole stage.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS)/5_3_vt_before.spef
}

# STARTING POINT
# The crossings between clk and ring_clk have no common period, and every path search would say so.
suppress_message STA 1010

# Worst slack comes from a path search. The incremental worst-slack figure went stale after replace_cell (-770 ps,
# where the search and a new session both found +10 ps).
proc worst_slack {delay corner} {
  set path_end [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack -group_path_count 1 \
                          -endpoint_path_count 1] 0]
  return [sta::time_sta_ui [$path_end slack]]
}

proc corner_report {when} {
  set power [sta::design_power [sta::find_scene slow]]
  set leakage [expr {1000.0 * ([lindex $power 2] - [lindex $power 18])}]
  puts [format "Vt swap %s: worst setup %.1f ps at SS, worst hold %.1f ps at FF, standard-cell leakage %.4f mW at SS" \
    $when [worst_slack max slow] [worst_slack min fast] $leakage]
  report_power -corner slow
  return $leakage
}

set leakage_before [corner_report before]

# SPEED SWAP
# Paths still under the margin on extracted parasitics take SLVT first, so that the floors below start from met
# timing where the budget allows.
source flow/speed_swap.tcl
speed_swap $::env(ECO_VT_SETUP_MARGIN) $::env(SLVT_BUDGET) $::env(SPEED_SWAP_PASSES)

set slew_violations [sta::max_slew_violation_count]
set capacitance_violations [sta::max_capacitance_violation_count]

# FLOORS
# A swap may use slack down to the margin, but never makes the worst slack worse than it was at the start.
set setup_floor [expr {min($::env(ECO_VT_SETUP_MARGIN), [worst_slack max slow], [worst_slack max fast])}]
set hold_floor [expr {min($::env(ECO_HOLD_MARGIN), [worst_slack min slow], [worst_slack min fast])}]

# A miss is kept as its endpoint and the pins of its path. The path objects are dropped at once, because a later
# arrival query can move them and the tool then crashes on them.
proc failing_paths {delay floor} {
  set failing {}
  foreach path_end [find_timing_paths -path_delay $delay -slack_max $floor -group_path_count 1000000 \
                      -endpoint_path_count 1] {
    if {[sta::time_sta_ui [$path_end slack]] < $floor} {
      lappend failing [list [$path_end pin] [[$path_end path] pins]]
    }
  }
  return $failing
}

# CANDIDATES
# Every SLVT cell with an LVT twin and every LVT cell with an RVT twin, except the clock tree (any cell whose output
# carries a clock) and the synchronizer stages, which keep LVT because a slower flop resolves metastability more
# slowly. A cell whose output slew is already above ECO_VT_SLEW keeps its Vt too, because RVT twins drove some nets
# past the slew limit.
proc instance_slack {inst} {
  set slack 1e9
  foreach pin [get_pins -of_objects $inst] {
    set pin_slack [get_property $pin slack_max]
    if {$pin_slack ne "INF" && $pin_slack < $slack} {
      set slack $pin_slack
    }
  }
  return $slack
}

set candidates {}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[string match *_SL $master]} {
    set twin [string range $master 0 end-2]L
  } elseif {[string match *_L $master]} {
    set twin [string range $master 0 end-1]R
  } else {
    continue
  }
  if {[get_lib_cells -quiet */$twin] eq ""} {
    continue
  }
  set name [get_full_name $inst]
  if {[string match *_sync/stage* $name] || [string match *_reset/stage* $name]} {
    continue
  }
  set db_inst [sta::sta_to_db_inst $inst]
  if {[$db_inst isDoNotTouch]} {
    continue
  }
  set clocked 0
  set slew 0.0
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if {[llength [get_property $pin clocks]] > 0} {
      set clocked 1
    }
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  if {$clocked || $slew > $::env(ECO_VT_SLEW)} {
    continue
  }
  lappend candidates [list [$db_inst getName] $inst $master $twin [instance_slack $inst]]
}
set candidates [lsort -real -decreasing -index 4 $candidates]
set candidate_count [llength $candidates]
puts "Vt swap: $candidate_count SLVT and LVT cells outside the clock tree, with an output slew up to $::env(ECO_VT_SLEW) ps,\
  have a twin of the next higher Vt"

# SWAP AND UNDO
# Swapped cells by database name, each with its instance and both masters.
set swapped [dict create]

proc undo {names} {
  foreach name $names {
    lassign [dict get $::swapped $name] inst master
    replace_cell $inst $master
    dict unset ::swapped $name
  }
}

# A hold miss at a swapped flop takes that flop back, and a setup miss every swapped cell on its path. Otherwise the
# miss comes from a change of pin load, so the swapped cells on the nets of the path's cells and of the endpoint go
# back. Swapped cells on a hold path slow it, so they go back last.
# The nets whose load can move an instance's timing: its clock net, and its signal nets of up to 16 pins. Wider
# nets, such as the scan enable and reset trees, hardly change with one cell's pin.
proc load_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [llength [$net getITerms]] <= 16} {
      lappend nets $net
    }
  }
  return $nets
}

proc undo_choice {endpoint_pin pins delay} {
  set endpoint [sta::sta_to_db_pin $endpoint_pin]
  if {$endpoint ne "NULL" && $delay eq "min" && [dict exists $::swapped [[$endpoint getInst] getName]]} {
    return [list [[$endpoint getInst] getName]]
  }

  set on_path {}
  set nets {}
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    lappend on_path [[$iterm getInst] getName]
    lappend nets {*}[load_nets [$iterm getInst]]
  }
  set swapped_on_path [lsearch -all -inline -exact -not [lmap name [lsort -unique $on_path] \
    {expr {[dict exists $::swapped $name] ? $name : ""}}] ""]
  if {$delay eq "max" && [llength $swapped_on_path] > 0} {
    return $swapped_on_path
  }

  if {$endpoint ne "NULL"} {
    lappend nets {*}[load_nets [$endpoint getInst]]
  }
  set neighbours {}
  foreach net [lsort -unique $nets] {
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {[dict exists $::swapped $name] && $name ni $on_path} {
        lappend neighbours $name
      }
    }
  }
  if {[llength $neighbours] > 0} {
    return $neighbours
  }
  return $swapped_on_path
}

set chunk_size 4000
set undo_count 0
set pass_count 0
for {set first 0} {$first < $candidate_count} {incr first $chunk_size} {
  set last [expr {min($first + $chunk_size, $candidate_count) - 1}]

  # Slack is read for the whole chunk before the first swap, because each read after a swap retimes the design.
  set chunk {}
  foreach entry [lrange $candidates $first $last] {
    if {[instance_slack [lindex $entry 1]] >= $setup_floor} {
      lappend chunk $entry
    }
  }
  set swapped_before [dict size $swapped]
  foreach entry $chunk {
    lassign $entry name inst master twin
    if {![replace_cell $inst $twin]} {
      utl::error FLW 402 "$name: $twin does not match the pins of $master"
    }
    dict set swapped $name [list $inst $master]
  }

  set passes 0
  set undone 0
  while {1} {
    set names {}
    set misses 0
    foreach delay {max min} floor [list $setup_floor $hold_floor] {
      foreach miss [failing_paths $delay $floor] {
        lappend names {*}[undo_choice {*}$miss $delay]
        incr misses
      }
    }
    if {$misses == 0} {
      break
    }
    if {[llength $names] == 0} {
      utl::error FLW 403 "$misses endpoints fell below the floor with no swapped cell near them"
    }
    # A chunk that has not settled after a few passes goes back whole, which restores the timing it started from.
    if {$passes >= $::env(ECO_VT_PASSES)} {
      set names {}
      foreach entry $chunk {
        if {[dict exists $swapped [lindex $entry 0]]} {
          lappend names [lindex $entry 0]
        }
      }
      undo $names
      incr undone [llength $names]
      puts "Vt swap: candidates [expr {$first + 1}] to [expr {$last + 1}] did not settle in $passes passes"
      break
    }
    set names [lsort -unique $names]
    puts "Vt swap: $misses endpoints below the floor, [llength $names] cells back"
    undo $names
    incr undone [llength $names]
    incr passes
  }

  # The RVT twins have the same slew and capacitance limits, so this is not expected to trip. A chunk that trips
  # it goes back whole.
  if {[sta::max_slew_violation_count] > $slew_violations ||
      [sta::max_capacitance_violation_count] > $capacitance_violations} {
    set names {}
    foreach entry $chunk {
      if {[dict exists $swapped [lindex $entry 0]]} {
        lappend names [lindex $entry 0]
      }
    }
    undo $names
    incr undone [llength $names]
    puts "Vt swap: candidates [expr {$first + 1}] to [expr {$last + 1}] raised slew or capacitance violations"
  }

  incr undo_count $undone
  incr pass_count $passes
  puts "Vt swap: candidates [expr {$first + 1}] to [expr {$last + 1}], [llength $chunk] swapped,\
    $undone undone in $passes passes, [expr {[dict size $swapped] - $swapped_before}] kept"
}

# RESULT
puts "Vt swap: [dict size $swapped] of $candidate_count cells to a higher Vt, $undo_count swaps undone in $pass_count passes"
puts [format "Vt swap: floors %.1f ps for setup and %.1f ps for hold" $setup_floor $hold_floor]
set leakage_after [corner_report after]
puts [format "Vt swap: standard-cell leakage at SS %.4f -> %.4f mW (%.1f%% less)" $leakage_before $leakage_after \
  [expr {100.0 * (1.0 - $leakage_after / $leakage_before)}]]
unsuppress_message STA 1010

write_db $::env(RESULTS)/5_3_vt.odb
