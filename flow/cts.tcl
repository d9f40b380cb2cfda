read_db $::env(RESULTS)/3_scan.odb
source flow/libraries.tcl
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_dont_use $::env(DONT_USE_CELLS)

# Scan enable is free here so that shift links get hold repair, but its setup is a shift-mode matter (10 ns), not
# a 941 ps one. This stays in the flow's session and is not part of the constraints.
set_false_path -setup -from [get_ports scan_en]

set block [ord::get_db_block]
set db [ord::get_db]

# PARASITICS
# The platform's clock wire estimate is M2-like. The tree is routed on M4 to M7, so M5 is the better guess.
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(CTS_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)

# CLOCK GATE CLONES AND SIZES
# A gate that drives many registers is cloned near each group of them, so that every gated branch is one gate
# with no buffers below it and lands close to the ungated registers. Without this the tree builder hung up to
# 64 registers under a gate behind its own buffers, and skew reached 195 ps. Groups come from halving the
# registers' bounding box along its longer side. A gate that drives an SRAM clock pin alone gets the SRAM size.
set sram_gate [$db findMaster $::env(CTS_SRAM_GATE)]
set register_gate [$db findMaster $::env(CTS_REGISTER_GATE)]
set gate_fanout $::env(CTS_GATE_FANOUT)

proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index 0 [lmap iterm $sinks {
    list [lindex [[$iterm getInst] getLocation] $axis] $iterm
  }]]
  set half [expr {[llength $sorted] / 2}]
  set low [lmap pair [lrange $sorted 0 [expr {$half - 1}]] {lindex $pair 1}]
  set high [lmap pair [lrange $sorted $half end] {lindex $pair 1}]
  return [concat [split_sinks $low $limit] [split_sinks $high $limit]]
}

proc add_clones {gate groups tag} {
  global block register_gate
  set gated_net [[$gate findITerm GCLK] getNet]
  for {set index 1} {$index < [llength $groups]} {incr index} {
    set clone [odb::dbInst_create $block $register_gate "[$gate getName]_$tag$index"]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated_net getName]_$tag$index"]
    [$clone findITerm GCLK] connect $net
    set x 0
    set y 0
    set group [lindex $groups $index]
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $clone setPlacementStatus PLACED
  }
  return [expr {[llength $groups] - 1}]
}

proc gated_sinks {gate} {
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set clones 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  set drives_sram 0
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
      if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
        set drives_sram 1
      }
    }
  }
  if {$drives_sram} {
    $gate swapMaster $sram_gate
    continue
  }
  $gate swapMaster $register_gate

  incr clones [add_clones $gate [split_sinks $sinks $gate_fanout] clone]
}
puts "Clock gates: [llength $gates], clones added: $clones"
detailed_placement

# CLOCK TREE
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -macro_clustering_size $::env(CTS_MACRO_CLUSTER_SIZE) \
  -macro_clustering_max_diameter $::env(CTS_MACRO_CLUSTER_DIAMETER) \
  -clk_nets {clk ring_clk} \
  -dont_use_dummy_load \
  -repair_clock_nets

# UNGATED REGISTERS
# The tree builder puts the clock gates and the few ungated registers on two trees and balances them coarsely
# (ungated registers came out 170 ps early). Each ungated register is moved to the nearest leaf of the gates'
# tree of its own clock, and the emptied buffers are removed.
proc first_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set input [first_input $inst]
      set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
  }
  return ""
}

set leaves [dict create]
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" &&
        [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      dict lappend leaves [clock_port $net] [list $net {*}[[$driver getInst] getLocation]]
      break
    }
  }
}

set moved 0
set ungated [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set driver [[$clock_pin getNet] getFirstOutput]
  if {$driver eq "NULL" || [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set port [clock_port [$clock_pin getNet]]
  if {![dict exists $leaves $port]} {
    continue
  }
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e18
  foreach leaf [dict get $leaves $port] {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $clock_pin disconnect
  $clock_pin connect $best
  dict lappend ungated [$best getName] $clock_pin
  incr moved
}

# Registers behind a gate see the gate's delay, so the ungated ones on each leaf get the same delay from a short
# buffer chain placed among them.
set chains 0
dict for {leaf_name pins} $ungated {
  set x 0
  set y 0
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]
  set net [$block findNet $leaf_name]
  set stage 0
  foreach master_name $::env(CTS_UNGATED_DELAY) {
    set delay [odb::dbInst_create $block [$db findMaster $master_name] "ungated_delay_${chains}_$stage"]
    [$delay findITerm A] connect $net
    set net [odb::dbNet_create $block "ungated_delay_net_${chains}_$stage"]
    [$delay findITerm Y] connect $net
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    incr stage
  }
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  incr chains
}

set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      incr loads [$iterm isInputSignal]
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set found 1
    }
  }
}
puts "Ungated registers moved to the gates' leaves: $moved, buffers removed: $removed"

# ROOT BUFFERS
# The tree builder puts each root at the centre of its sinks, so the port's driver saw 150 um of wire (136 ps at
# SS). Each root buffer is moved next to its clock port, where it drives that wire instead.
set core [$block getCoreArea]
foreach port {clk ring_clk} {
  set port_net [$block findNet $port]
  foreach iterm [$port_net getITerms] {
    set root [$iterm getInst]
    set box [[lindex [[lindex [$port_net getBTerms] 0] getBPins] 0] getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - 5000, [$box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - 1000, [$box yMin]))}]
    $root setLocation $x $y
    puts "Root [$root getName] moved next to $port"
  }
}

# Port budgets count from the mean arrival at the registers, so the SDC is read again now that the tree is built.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

detailed_placement
estimate_parasitics -placement

# SLOW GATED BRANCHES
# A gate whose registers see more than CTS_GATE_SLEW at SS with estimated wires is split in two, the new half on
# the same leaf. The outstanding table's estimate gates spread 16 registers over 25 to 35 um and gave 72 ps at
# typical (limit 60) after routing, where the estimate read about 5 ps above the routed slew at SS.
set split 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set sinks [gated_sinks $inst]
  if {[llength $sinks] < 2} {
    continue
  }
  set worst 0
  foreach iterm $sinks {
    set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
    set worst [expr {max($worst, $slew)}]
  }
  if {$worst > $::env(CTS_GATE_SLEW)} {
    incr split [add_clones $inst [split_sinks $sinks [expr {([llength $sinks] + 1) / 2}]] split]
  }
}
puts "Gates split for slew: $split"
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency

# TIMING REPAIR
# Hold is repaired at both corners with scan enable free, so the shift links between neighbouring flops get their
# delay here and not in an ECO.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  -max_iterations $::env(PLACE_REPAIR_ITERATIONS) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT) \
  -verbose

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set_case_analysis 0 [get_ports scan_en]
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} > $::env(REPORTS)/4_cts_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} > $::env(REPORTS)/4_cts_hold.rpt

write_db $::env(RESULTS)/4_cts.odb
