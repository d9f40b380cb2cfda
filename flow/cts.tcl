read_db $::env(RESULTS)/3_scan.odb
source flow/libraries.tcl
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_dont_use $::env(DONT_USE_CELLS)

# Scan flops may be sized up once the chains are stitched, because the worst paths start at SDFHx1 outputs.
unset_dont_use [get_lib_cells {SDFHx2_* SDFHx3_* SDFHx4_*}]

# Scan enable is free here so that shift links get hold repair, but its setup is a shift-mode matter (10 ns), not
# a core period one. This stays in the flow's session and is not part of the constraints.
set_false_path -setup -from [get_ports scan_en]

set block [ord::get_db_block]
set db [ord::get_db]

# PARASITICS
# The platform's clock wire estimate is M2-like. The tree is routed on M4 to M7, so M5 is the better guess.
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(CTS_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)

# CLOCK GATE ROLES
# A gate whose output clocks other gates is a region gate. It is never cloned, and the tree builder makes its
# region's subtree below it. A gate that drives an SRAM clock pin gets the SRAM size. Every other gate is a leaf
# gate, cloned below.
proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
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

set region_gates {}
set sram_gates {}
set leaf_gates {}
foreach inst [$block getInsts] {
  if {![is_gate $inst]} {
    continue
  }
  set role leaf
  foreach iterm [gated_sinks $inst] {
    if {[is_gate [$iterm getInst]]} {
      set role region
      break
    }
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      set role sram
    }
  }
  lappend ${role}_gates $inst
}

set register_gate [$db findMaster $::env(CTS_REGISTER_GATE)]
foreach gate $leaf_gates {
  $gate swapMaster $register_gate
}
foreach gate $sram_gates {
  $gate swapMaster [$db findMaster $::env(CTS_SRAM_GATE)]
}
foreach gate $region_gates {
  $gate swapMaster [$db findMaster $::env(CTS_REGION_GATE)]
}
puts "Clock gates: [llength $region_gates] region, [llength $sram_gates] SRAM, [llength $leaf_gates] leaf"

# SLEW-BOUNDED GROUPS
# A leaf gate is cloned near each group of its registers, so that every gated branch is one gate with no buffers
# below it. A group is halved along the longer side of its bounding box, one level a round, for as long as its
# slowest register sees more than CTS_GATE_SLEW at SS with estimated wires. The groups are fixed before the tree
# is built, so that the tree builder sizes its leaf buffers for the final gate pins.
source flow/sink_order.tcl

proc place_at_centre {inst iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  $inst setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
  $inst setPlacementStatus PLACED
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc worst_slew {iterms} {
  set worst 0
  foreach iterm $iterms {
    set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}]
  }
  return $worst
}

# The copy command makes a driver like the one given, with a new output net, and returns both.
proc split_slow_groups {groups copy_command} {
  set pending [dict keys $groups]
  set added 0
  while {[llength $pending] > 0} {
    estimate_parasitics -placement
    set next {}
    foreach driver $pending {
      set sinks [dict get $groups $driver]
      if {[llength $sinks] < 2 || [worst_slew $sinks] <= $::env(CTS_GATE_SLEW)} {
        continue
      }
      lassign [bisect_sinks $sinks] low high
      lassign [{*}$copy_command $driver] copy net
      foreach iterm $high {
        $iterm disconnect
        $iterm connect $net
      }
      place_at_centre $driver $low
      place_at_centre $copy $high
      dict set groups $driver $low
      dict set groups $copy $high
      lappend next $driver $copy
      incr added
    }
    set pending $next
  }
  return $added
}

# Until the tree exists a gate's clock input sees the whole clock net. It is given the slew limit instead, since
# the gate's output slew hardly depends on it. Clocks are propagated here, because an ideal clock has no slew at
# the registers.
proc assume_clock_slew {pin} {
  foreach scene $::env(CORNERS) {
    set_assigned_transition -scene $scene $::env(CTS_GATE_SLEW) [sta_pin $pin]
  }
}
set_propagated_clock [all_clocks]

set original [dict create]
set clone_count [dict create]
proc clone_gate {gate} {
  global block register_gate original clone_count
  set first [dict get $original $gate]
  dict incr clone_count $first
  set suffix clone[dict get $clone_count $first]
  set clone [odb::dbInst_create $block $register_gate "[$first getName]_$suffix"]
  foreach pin {CLK ENA SE} {
    [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set net [odb::dbNet_create $block "[[[$first findITerm GCLK] getNet] getName]_$suffix"]
  [$clone findITerm GCLK] connect $net
  assume_clock_slew [$clone findITerm CLK]
  dict set original $clone $first
  return [list $clone $net]
}

set groups [dict create]
foreach gate $leaf_gates {
  set sinks [gated_sinks $gate]
  if {[llength $sinks] == 0} {
    continue
  }
  dict set groups $gate $sinks
  dict set original $gate $gate
  place_at_centre $gate $sinks
  assume_clock_slew [$gate findITerm CLK]
}
puts "Leaf gate clones added: [split_slow_groups $groups clone_gate]"

# REGION GATES AND ROOT BRANCHES
# Each region gate is placed at the first branch of its region's subtree, the centre of its loads moved
# CTS_REGION_PULL of the way toward the clock port. Where a clock has region gates, everything else on its
# root net (SRAM gates, leaf gates and ungated registers) moves behind one branch buffer placed the same way. The
# branch stands in for a region gate, so that those sinks get a subtree as deep as the regions' and stay
# balanced with their leaves. An enable flop beside its own gate would be clocked about 200 ps early.
proc place_toward {inst iterms port_box} {
  place_at_centre $inst $iterms
  lassign [$inst getLocation] x y
  set pull $::env(CTS_REGION_PULL)
  set x [expr {round($x + $pull * ([$port_box xMin] - $x))}]
  set y [expr {round($y + $pull * ([$port_box yMin] - $y))}]
  $inst setLocation $x $y
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

set ports {}
foreach clock [all_clocks] {
  lappend ports [get_full_name [get_property $clock sources]]
}

set tree_nets {}
set heads [dict create]
set branch_inputs {}
set stand_in_pins {}
foreach port $ports {
  set port_net [$block findNet $port]
  set port_box [[lindex [[lindex [$port_net getBTerms] 0] getBPins] 0] getBBox]
  set others {}
  set regions 0
  foreach iterm [net_loads $port_net] {
    set inst [$iterm getInst]
    if {[lsearch -exact $region_gates $inst] < 0} {
      lappend others $iterm
      continue
    }
    set region_net [[$inst findITerm GCLK] getNet]
    place_toward $inst [net_loads $region_net] $port_box
    lappend tree_nets [$region_net getName]
    dict lappend heads $port [$inst findITerm GCLK]
    incr regions
  }
  if {$regions == 0 || [llength $others] == 0} {
    lappend tree_nets $port
    continue
  }
  set head [odb::dbInst_create $block [$db findMaster $::env(CTS_BRANCH_BUFFER)] ${port}_branch_buffer]
  set branch_net [odb::dbNet_create $block ${port}_branch]
  [$head findITerm A] connect $port_net
  [$head findITerm Y] connect $branch_net
  foreach iterm $others {
    $iterm disconnect
    $iterm connect $branch_net
  }
  place_toward $head $others $port_box
  lappend stand_in_pins [$head findITerm A]
  lappend branch_inputs [$head findITerm A]
  lappend tree_nets $port ${port}_branch
  dict lappend heads $port [$head findITerm Y]
}
puts "Tree roots: [join $tree_nets { }]"

# UNGATED REGISTERS
# Registers with no gate of their own are grouped like a leaf gate's, and each group gets one buffer that stands
# in for the gate's delay. The tree builder then balances the buffers with the gates. Left to it, registers on a
# tree of their own came out 170 ps early.
set stand_ins 0
proc add_stand_in {input} {
  global block db stand_ins
  set buffer [odb::dbInst_create $block [$db findMaster $::env(CTS_UNGATED_BUFFER)] ungated_buffer_$stand_ins]
  set net [odb::dbNet_create $block ungated_clock_$stand_ins]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  assume_clock_slew [$buffer findITerm A]
  lappend ::stand_in_pins [$buffer findITerm A]
  incr stand_ins
  return [list $buffer $net]
}

proc copy_stand_in {buffer} {
  return [add_stand_in [[$buffer findITerm A] getNet]]
}

set groups [dict create]
foreach name $tree_nets {
  set net [$block findNet $name]
  set registers {}
  foreach iterm [net_loads $net] {
    if {[[[$iterm getInst] getMaster] isSequential] && ![is_gate [$iterm getInst]]} {
      lappend registers $iterm
    }
  }
  if {[llength $registers] == 0} {
    continue
  }
  lassign [add_stand_in $net] buffer buffer_net
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $buffer_net
  }
  place_at_centre $buffer $registers
  dict set groups $buffer $registers
}
split_slow_groups $groups copy_stand_in
puts "Ungated register buffers: $stand_ins"

sta::remove_delay_slew_annotations
unset_propagated_clock [all_clocks]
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
  -clk_nets $tree_nets \
  -dont_use_dummy_load \
  -repair_clock_nets

# ROOT BUFFERS
# The tree builder puts each root at the centre of its sinks, so the port's driver saw 150 um of wire (136 ps at
# SS). Each root buffer is moved next to its clock port, where it drives that wire instead.
set core [$block getCoreArea]
foreach port $ports {
  set port_net [$block findNet $port]
  set box [[lindex [[lindex [$port_net getBTerms] 0] getBPins] 0] getBBox]
  foreach iterm [$port_net getITerms] {
    set root [$iterm getInst]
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

# TREE LEAVES
# A leaf pin is a gate's clock input or a stand-in buffer's input, and a leaf net is a tree net that drives one.
proc is_leaf_pin {iterm} {
  return [expr {[is_gate [$iterm getInst]] || [lsearch -exact $::stand_in_pins $iterm] >= 0}]
}

proc leaf_loads {net} {
  set loads {}
  foreach iterm [net_loads $net] {
    if {[is_leaf_pin $iterm]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc leaf_nets {net} {
  set nets {}
  foreach iterm [net_loads $net] {
    set output [[$iterm getInst] findITerm Y]
    if {![is_leaf_pin $iterm] && $output ne "NULL"} {
      lappend nets {*}[leaf_nets [$output getNet]]
    }
  }
  if {[llength [leaf_loads $net]] > 0} {
    lappend nets $net
  }
  return $nets
}

proc mean_arrival {iterms} {
  set total 0
  foreach iterm $iterms {
    set total [expr {$total + [get_property [sta_pin $iterm] arrival_max_rise]}]
  }
  return [expr {$total / [llength $iterms]}]
}

proc subtree_leaf_pins {net} {
  set pins {}
  foreach leaf [leaf_nets $net] {
    lappend pins {*}[leaf_loads $leaf]
  }
  return $pins
}

# BUFFER SIZES
# The tree builder's leaf buffers carry from 3 to 20 gate pins, and its branches differ in length, so leaf pins
# of one tree arrived up to 40 ps apart. Each buffer of a tree, from the root down, is given the size from
# CTS_TREE_SIZES that brings the mean arrival of the leaf pins below it nearest the median leaf net of the tree,
# as long as the slew at its loads stays within CTS_GATE_SLEW. Where no size keeps the slew within it, the size
# with the least slew is taken.

# A new master drops the estimates of the cell's nets, so they are estimated again before the next query.
proc resize {inst master} {
  $inst swapMaster $master
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      est::estimate_parasitic_net [sta::find_net [$net getName]]
    }
  }
}

proc tree_buffers {net} {
  set buffers {}
  set below {}
  foreach iterm [net_loads $net] {
    set output [[$iterm getInst] findITerm Y]
    if {![is_leaf_pin $iterm] && $output ne "NULL"} {
      lappend buffers [$iterm getInst]
      lappend below {*}[tree_buffers [$output getNet]]
    }
  }
  return [concat $buffers $below]
}

# Each master is tried in turn. The one kept brings the mean arrival of the measured pins nearest the target and
# keeps the slew at the cell's loads within CTS_GATE_SLEW, or else has the least slew there.
proc choose_size {inst masters measured target} {
  set output [expr {[is_gate $inst] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
  set loads [net_loads [$output getNet]]
  set first [$inst getMaster]
  set best ""
  foreach master $masters {
    resize $inst $master
    set error [expr {abs([mean_arrival $measured] - $target)}]
    set slew [worst_slew $loads]
    set fits [expr {$slew <= $::env(CTS_GATE_SLEW)}]
    if {$best eq "" || $fits > $best_fits ||
        ($fits == $best_fits && ($fits ? $error < $best_error : $slew < $best_slew))} {
      lassign [list $master $fits $error $slew] best best_fits best_error best_slew
    }
  }
  resize $inst $best
  return [expr {$best ne $first}]
}

set tree_masters [lmap name $::env(CTS_TREE_SIZES) {$db findMaster $name}]
proc size_tree_buffers {} {
  global block tree_nets tree_masters
  set resized 0
  foreach name $tree_nets {
    set net [$block findNet $name]
    set leaves [leaf_nets $net]
    if {[llength $leaves] < 2} {
      continue
    }
    set means [lsort -real [lmap leaf $leaves {mean_arrival [leaf_loads $leaf]}]]
    set target [lindex $means [expr {[llength $means] / 2}]]
    foreach buffer [tree_buffers $net] {
      if {![string match BUF* [[$buffer getMaster] getName]]} {
        continue
      }
      set pins [subtree_leaf_pins [[$buffer findITerm Y] getNet]]
      incr resized [choose_size $buffer $tree_masters $pins $target]
    }
  }
  return $resized
}

puts "Tree buffers resized: [size_tree_buffers]"

# A buffer whose loads are spread too far for any size is split like a gate's registers, and the sizes are chosen
# again, which also corrects for the changed input loads. The tree builder left one buffer driving nine leaf
# buffers over 60 um in a region's subtree, and two leaf buffers for 17 sinks spread over the die on the branch.
# The roots stay where they are.
set split_count 0
proc copy_buffer {driver} {
  global block split_count
  incr split_count
  set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split$split_count"]
  set net [odb::dbNet_create $block "[[[$driver findITerm Y] getNet] getName]_split$split_count"]
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $net
  return [list $copy $net]
}

set groups [dict create]
foreach name $tree_nets {
  foreach buffer [tree_buffers [$block findNet $name]] {
    set input [[$buffer findITerm A] getNet]
    set loads [net_loads [[$buffer findITerm Y] getNet]]
    if {[lsearch -exact $tree_nets [$input getName]] < 0 && [string match BUF* [[$buffer getMaster] getName]] &&
        [worst_slew $loads] > $::env(CTS_GATE_SLEW)} {
      dict set groups $buffer $loads
    }
  }
}
puts "Tree buffers split for slew: [split_slow_groups $groups copy_buffer]"
puts "Tree buffers resized: [size_tree_buffers]"

# GATE SIZES
# A gate's delay follows its load, from 35 ps for a few registers to 60 ps at the slew limit, so the registers of
# one leaf still arrived 40 ps apart. Each gate and stand-in buffer is given the size that brings the mean arrival
# of its registers nearest the median gate of its tree, within CTS_GATE_SLEW. The gate sizes share one clock pin
# capacitance, so the tree above them does not change. ICGx8DC, with two and a half times that, loaded the leaf
# buffers: in the tree estimate of commit 663b10a it gave 63.3 ps of skew and 359.3 ps of insertion at SS, against
# 51.3 ps and 347.4 ps without it.
proc driven_pins {iterm} {
  set inst [$iterm getInst]
  set output [expr {[is_gate $inst] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
  return [net_loads [$output getNet]]
}

set gate_masters [lmap name $::env(CTS_GATE_SIZES) {$db findMaster $name}]
set resized 0
foreach name $tree_nets {
  set pins {}
  foreach leaf [leaf_nets [$block findNet $name]] {
    foreach iterm [leaf_loads $leaf] {
      if {[lsearch -exact $region_gates [$iterm getInst]] < 0 && [lsearch -exact $branch_inputs $iterm] < 0} {
        lappend pins $iterm
      }
    }
  }
  if {[llength $pins] < 2} {
    continue
  }
  set means [lsort -real [lmap iterm $pins {mean_arrival [driven_pins $iterm]}]]
  set target [lindex $means [expr {[llength $means] / 2}]]
  foreach iterm $pins {
    set inst [$iterm getInst]
    set masters [expr {[is_gate $inst] ? $gate_masters : $tree_masters}]
    incr resized [choose_size $inst $masters [driven_pins $iterm] $target]
  }
}
puts "Gates and stand-in buffers resized: $resized"

# SUBTREE BALANCE
# The tree builder makes each region's subtree and the branch on their own, and their depths differ (a small
# region came out 50 ps early). Buffers are added right after the head of each early subtree, each given the
# size that brings the mean arrival at SS of the subtree's registers nearest the latest subtree, until it is
# within CTS_BALANCE_TOLERANCE. Behind a region gate they stop with the region.
proc sink_pins {net} {
  set pins {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[is_gate $inst]} {
      lappend pins {*}[sink_pins [[$inst findITerm GCLK] getNet]]
    } elseif {[$inst findITerm Y] ne "NULL"} {
      lappend pins {*}[sink_pins [[$inst findITerm Y] getNet]]
    } else {
      lappend pins $iterm
    }
  }
  return $pins
}

set delay_master [$db findMaster $::env(CTS_BALANCE_BUFFER)]
set delays 0
dict for {port outputs} $heads {
  set means [dict create]
  foreach output $outputs {
    dict set means $output [mean_arrival [sink_pins [$output getNet]]]
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set pending $outputs
  while {[llength $pending] > 0} {
    set added {}
    foreach output $pending {
      if {$latest - [dict get $means $output] <= $::env(CTS_BALANCE_TOLERANCE)} {
        continue
      }
      set net [$output getNet]
      # The buffer and its net need different names, or the SPEF's nodes of the net read as the buffer's pins.
      set delay [odb::dbInst_create $block $delay_master "[$net getName]_delay${delays}_buffer"]
      set delay_net [odb::dbNet_create $block "[$net getName]_delay$delays"]
      $output disconnect
      $output connect $delay_net
      [$delay findITerm A] connect $delay_net
      [$delay findITerm Y] connect $net
      $delay setLocation {*}[[$output getInst] getLocation]
      $delay setPlacementStatus PLACED
      dict set added $output $delay
      incr delays
    }
    if {[dict size $added] == 0} {
      break
    }
    estimate_parasitics -placement
    dict for {output delay} $added {
      set sinks [sink_pins [$output getNet]]
      choose_size $delay $tree_masters $sinks $latest
      dict set means $output [mean_arrival $sinks]
    }
    set pending [dict keys $added]
  }
  dict for {output mean} $means {
    puts [format "Subtree %s: mean register arrival %.1f ps" [[$output getInst] getName] $mean]
  }
}
puts "Subtree delay buffers: $delays"
detailed_placement
estimate_parasitics -placement

# GATED BRANCH SLEW
set over 0
foreach gate [dict keys $original] {
  set slew [worst_slew [gated_sinks $gate]]
  if {$slew > $::env(CTS_GATE_SLEW)} {
    puts [format "Gate %s: %.1f ps at its registers" [$gate getName] $slew]
    incr over
  }
}
puts "Gated groups over $::env(CTS_GATE_SLEW) ps with the built tree: $over"
report_clock_skew
report_clock_latency -include_internal_latency

# TIMING REPAIR
# Hold is repaired at both corners with scan enable free, so the shift links between neighbouring flops get their
# delay here and not in an ECO.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  -max_iterations $::env(PLACE_REPAIR_ITERATIONS) -verbose
source flow/speed_swap.tcl
speed_swap $::env(CTS_SPEED_SWAP_SLACK) $::env(SLVT_BUDGET) $::env(SPEED_SWAP_PASSES)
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
