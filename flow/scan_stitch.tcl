read_db $::env(RESULTS)/3_place.odb
source flow/libraries.tcl
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# NETLIST TRACING
# Buffers and inverters are looked through, and a clock gate is looked through from GCLK to CLK.
proc single_input {inst} {
  set inputs {}
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  if {[llength $inputs] == 1 && $outputs == 1 && ![[$inst getMaster] isSequential]} {
    return [lindex $inputs 0]
  }
  return NULL
}

proc is_inverter {inst} {
  return [string match INV* [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [expr {[$inst findITerm GCLK] ne "NULL" && [$inst findITerm CLK] ne "NULL"}]
}

proc port_of {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  return ""
}

proc clock_source {net} {
  global clock_sources
  set name [$net getName]
  if {[dict exists $clock_sources $name]} {
    return [dict get $clock_sources $name]
  }
  set source [port_of $net]
  set driver [$net getFirstOutput]
  if {$source eq "" && $driver ne "NULL"} {
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
      set source [clock_source [[$inst findITerm CLK] getNet]]
    } elseif {[set input [single_input $inst]] ne "NULL"} {
      set source [clock_source [$input getNet]]
    }
  }
  dict set clock_sources $name $source
  return $source
}

proc driving_flop {net} {
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    set input [single_input $inst]
    if {$input eq "NULL"} {
      return NULL
    }
    set net [$input getNet]
  }
  return NULL
}

# SCAN FLOPS AND THEIR CLOCKS
set clock_sources {}
set flops {}
set excluded {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [is_clock_gate $inst] || [$master isBlock]} {
    continue
  }
  if {![string match SDFH* [$master getName]]} {
    lappend excluded [list [$inst getName] [$master getName] "no scan twin"]
    continue
  }
  set enable [[$inst findITerm SE] getNet]
  while {$enable ne "NULL" && [port_of $enable] eq ""} {
    set driver [$enable getFirstOutput]
    if {$driver eq "NULL" || [set input [single_input [$driver getInst]]] eq "NULL"} {
      set enable NULL
      break
    }
    set enable [$input getNet]
  }
  if {$enable eq "NULL" || [port_of $enable] ne "scan_en"} {
    utl::error FLW 201 "[$inst getName]/SE is not driven from scan_en"
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {$clock ni {clk ring_clk}} {
    utl::error FLW 202 "[$inst getName]/CLK traces to '$clock', not to clk or ring_clk"
  }
  dict set flops [$inst getName] $clock
}

# CROSSINGS
# A flop whose D comes straight from a flop of the other clock captures a crossing, and no chain may end on one. A
# capture flop that feeds only one flop of its own clock is a synchronizer first stage. It is chained directly
# ahead of that second stage, so that its output still reaches no other flop in shift.
proc next_flop {inst} {
  set net [[$inst findITerm QN] getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return NULL
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[[$inst getMaster] isSequential]} {
      if {[[$load getMTerm] getName] eq "D"} {
        return $inst
      }
      return NULL
    }
    if {[single_input $inst] eq "NULL"} {
      return NULL
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

set captures {}
set second_stage {}
dict for {name clock} $flops {
  set inst [$block findInst $name]
  set source [driving_flop [[$inst findITerm D] getNet]]
  if {$source eq "NULL" || ![dict exists $flops [$source getName]] || [dict get $flops [$source getName]] eq $clock} {
    continue
  }
  dict set captures $name 1
  set next [next_flop $inst]
  if {$next ne "NULL" && [dict exists $flops [$next getName]] && [dict get $flops [$next getName]] eq $clock} {
    dict set second_stage $name [$next getName]
    puts "Synchronizer first stage $name chained ahead of [$next getName]"
  }
}

# GATE GROUPS
# A gate's registers are read from its output net in the same order as the clock-tree stage reads them, and are
# chained in the order of the shared bisection, so that every clone group of that stage is one run of a chain and
# only the hops from one group to the next join two leaves. Spare flops hang one a group on a region's clock net and
# are chained like ungated registers, each where it adds the least wire, or its region's run would cross the die.
source flow/sink_order.tcl

proc is_spare {name} {
  return [regexp {^spare_[0-9]+_flop$} $name]
}

set groups {}
set gated {}
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst] || [set gated_net [[$inst findITerm GCLK] getNet]] eq "NULL"} {
    continue
  }
  set sinks {}
  set members {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
      set name [[$iterm getInst] getName]
      if {[dict exists $flops $name] && ![dict exists $second_stage $name] && ![is_spare $name]} {
        lappend members $name
      }
    }
  }
  if {[llength $members] == 0} {
    continue
  }
  set clocks [lsort -unique [lmap name $members {dict get $flops $name}]]
  if {[llength $clocks] != 1} {
    utl::error FLW 210 "gate [$inst getName] clocks registers of $clocks"
  }
  set x 0
  set y 0
  foreach name $members {
    lassign [[$block findInst $name] getLocation] member_x member_y
    incr x $member_x
    incr y $member_y
    dict set gated $name [$inst getName]
  }
  dict set groups [$inst getName] [list $clocks [expr {$x / [llength $members]}] [expr {$y / [llength $members]}] \
    [llength $members] $sinks]
}

# GATE ORDER
# Chains 0 to 2 split the clk gates into three strips of equal register count from west to east. Chain 3 takes the
# ring_clk gates. Each chain runs north through its strip's west half and back south through the east half, so that
# both of its ends lie near the scan pins on the south edge.
set core_gates {}
set ring_gates {}
set core_total 0
dict for {name group} $groups {
  lassign $group clock x y count
  if {$clock eq "clk"} {
    lappend core_gates [list $name $x $y $count]
    incr core_total $count
  } else {
    lappend ring_gates [list $name $x $y $count]
  }
}

# A half is swept in horizontal bands, east and west by turns. The band height of sqrt(3 A / n) is the usual choice
# for a strip tour of n points spread over an area A.
proc serpentine {members north} {
  global row_height
  set xs [lsort -integer [lmap member $members {lindex $member 1}]]
  set ys [lsort -integer [lmap member $members {lindex $member 2}]]
  set area [expr {double([lindex $xs end] - [lindex $xs 0] + 1) * ([lindex $ys end] - [lindex $ys 0] + 1)}]
  set band [expr {max($row_height, int(sqrt(3.0 * $area / [llength $members])))}]

  set bands {}
  foreach member $members {
    dict lappend bands [expr {([lindex $member 2] - [lindex $ys 0]) / $band}] $member
  }
  set order {}
  set eastward 1
  foreach index [lsort -integer [expr {$north ? "-increasing" : "-decreasing"}] [dict keys $bands]] {
    set sweep [lsort -integer -index 1 [dict get $bands $index]]
    if {!$eastward} {
      set sweep [lreverse $sweep]
    }
    foreach member $sweep {
      lappend order [lindex $member 0]
    }
    set eastward [expr {!$eastward}]
  }
  return $order
}

proc chain_order {members} {
  if {[llength $members] < 2} {
    return [lmap member $members {lindex $member 0}]
  }
  set members [lsort -integer -index 1 $members]
  set half [expr {[llength $members] / 2}]
  return [concat \
    [serpentine [lrange $members 0 [expr {$half - 1}]] 1] \
    [serpentine [lrange $members $half end] 0]]
}

set strips {{} {} {}}
set before 0
foreach member [lsort -integer -index 1 $core_gates] {
  set count [lindex $member 3]
  set strip [expr {min(2, int(3.0 * ($before + $count / 2.0) / $core_total))}]
  lset strips $strip [concat [lindex $strips $strip] [list $member]]
  incr before $count
}
set core_order [concat {*}[lmap strip $strips {chain_order $strip}]]
set ring_order [chain_order $ring_gates]

# REGISTER ORDER
# Within a gate, either half of every bisection node may come first, so the run is the shortest path that keeps each
# node contiguous. For a node, the table holds the shortest path from each sink of one half to each sink of the
# other, built from its halves' tables at cubic cost. Nodes above exact_limit sinks are ordered by their halves'
# centres instead, to bound that cost.
set exact_limit 128

proc sink_point {sink} {
  global sink_x sink_y
  return [list $sink_x($sink) $sink_y($sink)]
}

proc distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

proc centre {sinks} {
  global sink_x sink_y
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    set x [expr {$x + $sink_x($sink)}]
    set y [expr {$y + $sink_y($sink)}]
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

# A node is {sinks low high table}. The table maps "a b" to {length u w}, where u ends the half that holds a and w
# starts the half that holds b. A single sink has length 0 to itself.
proc path_node {sinks} {
  global sink_x sink_y
  if {[llength $sinks] == 1} {
    return [list $sinks {} {} [dict create "$sinks $sinks" {0 {} {}}]]
  }
  lassign [bisect_sinks $sinks] low_sinks high_sinks
  set low [path_node $low_sinks]
  set high [path_node $high_sinks]
  dict for {key value} [lindex $low 3] {
    lappend from([lindex $key 0]) [lindex $key 1] [lindex $value 0]
  }
  dict for {key value} [lindex $high 3] {
    lappend into([lindex $key 1]) [lindex $key 0] [lindex $value 0]
  }

  set table [dict create]
  foreach a $low_sinks {
    foreach w $high_sinks {
      set best Inf
      foreach {u length} $from($a) {
        set length [expr {$length + abs($sink_x($u) - $sink_x($w)) + abs($sink_y($u) - $sink_y($w))}]
        if {$length < $best} {
          set best $length
          set best_u $u
        }
      }
      set reach($w) [list $best $best_u]
    }
    foreach b $high_sinks {
      set best Inf
      foreach {w length} $into($b) {
        set length [expr {[lindex $reach($w) 0] + $length}]
        if {$length < $best} {
          set best $length
          set best_w $w
        }
      }
      set best_u [lindex $reach($best_w) 1]
      dict set table "$a $b" [list $best $best_u $best_w]
      dict set table "$b $a" [list $best $best_w $best_u]
    }
  }
  return [list $sinks $low $high $table]
}

proc node_walk {node first last} {
  lassign $node sinks low high table
  if {[llength $sinks] == 1} {
    return $sinks
  }
  lassign [dict get $table "$first $last"] length u w
  if {$first in [lindex $low 0]} {
    return [concat [node_walk $low $first $u] [node_walk $high $w $last]]
  }
  return [concat [node_walk $high $first $u] [node_walk $low $w $last]]
}

proc gate_path {sinks entry target} {
  global exact_limit
  if {[llength $sinks] > $exact_limit} {
    lassign [bisect_sinks $sinks] first second
    if {[distance $entry [centre $second]] < [distance $entry [centre $first]]} {
      lassign [list $second $first] first second
    }
    set path [gate_path $first $entry [centre $second]]
    return [concat $path [gate_path $second [sink_point [lindex $path end]] $target]]
  }

  set node [path_node $sinks]
  set best Inf
  dict for {key value} [lindex $node 3] {
    lassign $key first last
    set length [expr {[distance $entry [sink_point $first]] + [lindex $value 0] +
      [distance [sink_point $last] $target]}]
    if {$length < $best} {
      set best $length
      set ends $key
    }
  }
  return [node_walk $node {*}$ends]
}

# Each gate's run is entered from the end of the run before it and leaves toward the next gate's centre.
proc gate_runs {gates entry finish} {
  global groups flops second_stage block sink_x sink_y
  set runs {}
  for {set index 0} {$index < [llength $gates]} {incr index} {
    set sinks [lindex [dict get $groups [lindex $gates $index]] 4]
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] sink_x($iterm) sink_y($iterm)
    }
    set target $finish
    if {$index + 1 < [llength $gates]} {
      set target [lrange [dict get $groups [lindex $gates [expr {$index + 1}]]] 1 2]
    }
    set run {}
    foreach iterm [gate_path $sinks $entry $target] {
      set name [[$iterm getInst] getName]
      if {[dict exists $flops $name] && ![dict exists $second_stage $name] && ![is_spare $name]} {
        lappend run $name
      }
    }
    set entry [[$block findInst [lindex $run end]] getLocation]
    lappend runs $run
  }
  return $runs
}

# Registers without a gate go onto the nearest leaf in the clock-tree stage. Each one is put at the boundary between
# two runs of its clock where it adds the least wire, so that no run is broken, and those that share a boundary are
# chained nearest first.
proc insert_ungated {runs ungated} {
  global block
  if {[llength $runs] == 0} {
    return [chain_order [lmap name $ungated {list $name {*}[[$block findInst $name] getLocation]}]]
  }
  set ends {}
  foreach run $runs {
    set first [[$block findInst [lindex $run 0]] getLocation]
    lappend ends [list $first [[$block findInst [lindex $run end]] getLocation]]
  }
  set waiting {}
  foreach name $ungated {
    set here [[$block findInst $name] getLocation]
    set best 0
    set best_cost [distance $here [lindex $ends 0 0]]
    for {set boundary 1} {$boundary <= [llength $runs]} {incr boundary} {
      set previous [lindex $ends [expr {$boundary - 1}] 1]
      set cost [distance $here $previous]
      if {$boundary < [llength $runs]} {
        set next [lindex $ends $boundary 0]
        set cost [expr {$cost + [distance $here $next] - [distance $previous $next]}]
      }
      if {$cost < $best_cost} {
        set best $boundary
        set best_cost $cost
      }
    }
    dict lappend waiting $best $name
  }

  set order {}
  for {set boundary 0} {$boundary <= [llength $runs]} {incr boundary} {
    if {[dict exists $waiting $boundary]} {
      set left [dict get $waiting $boundary]
      set here [expr {$boundary == 0 ? [lindex $ends 0 0] : [lindex $ends [expr {$boundary - 1}] 1]}]
      while {[llength $left] > 0} {
        set nearest [lindex [lsort -real -index 0 [lmap name $left {
          list [distance $here [[$block findInst $name] getLocation]] $name
        }]] 0 1]
        lappend order $nearest
        set left [lsearch -all -inline -exact -not $left $nearest]
        set here [[$block findInst $nearest] getLocation]
      }
    }
    if {$boundary < [llength $runs]} {
      lappend order {*}[lindex $runs $boundary]
    }
  }
  return $order
}

set core_ungated {}
set ring_ungated {}
dict for {name clock} $flops {
  if {[dict exists $gated $name] || [dict exists $second_stage $name]} {
    continue
  }
  if {$clock eq "clk"} {
    lappend core_ungated $name
  } else {
    lappend ring_ungated $name
  }
}

proc pin_location {port} {
  global block
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

set core_runs [gate_runs $core_order [pin_location "scan_in\[0\]"] [pin_location "scan_out\[2\]"]]
set ring_runs [gate_runs $ring_order [pin_location "scan_in\[3\]"] [pin_location "scan_out\[3\]"]]
set core_flops [insert_ungated $core_runs $core_ungated]
set ring_flops [insert_ungated $ring_runs $ring_ungated]

# CHAIN ASSIGNMENT
# The clk order is cut into three chains of equal length, and a cut inside a run costs no hop between leaves.
# Synchronizer first stages go directly ahead of their second stages, and a chain that would end on a capture flop
# ends on its last other flop instead.
foreach variable {core_flops ring_flops} {
  dict for {first second} $second_stage {
    set position [lsearch -exact [set $variable] $second]
    if {$position >= 0} {
      set $variable [linsert [set $variable] $position $first]
    }
  }
}

set total [llength $core_flops]
set chains {}
for {set chain 0} {$chain < 3} {incr chain} {
  lappend chains [lrange $core_flops [expr {$chain * $total / 3}] [expr {($chain + 1) * $total / 3 - 1}]]
}
lappend chains $ring_flops

for {set chain 0} {$chain < 4} {incr chain} {
  set order [lindex $chains $chain]
  set position [expr {[llength $order] - 1}]
  while {[dict exists $captures [lindex $order $position]]} {
    incr position -1
  }
  lset chains $chain [concat [lreplace $order $position $position] [list [lindex $order $position]]]
}

# STITCHING
# The floorplan tied every scan input low. Those ties and the RTL's ties on scan_out are removed once unused.
# No lockup latch is needed. Every link joins two flops of one clock, and at the 10 ns shift period any skew
# between them is far below half a period, so hold repair after the clock tree covers the links.
lassign $::env(MIN_BUF_CELL_AND_PORTS) buffer_name buffer_input buffer_output
set buffer_master [$db findMaster $buffer_name]
set old_ties {}

# A spare flop's scan input leaves its group's tie net, which is dont_touch for as long as the pin is taken off.
proc connect_scan_input {inst net} {
  global old_ties
  set pin [$inst findITerm SI]
  set old [$pin getNet]
  if {$old ne "NULL"} {
    dict set old_ties [$old getName] 1
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $pin disconnect
    $old setDoNotTouch $kept
  }
  $pin connect $net
}

proc port_buffer {name port_net} {
  global block core buffer_master buffer_input buffer_output
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set bterm [lindex [$port_net getBTerms] 0]
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm $buffer_input] connect $port_net
    [$buffer findITerm $buffer_output] connect [odb::dbNet_create $block ${name}_net]
  } else {
    [$buffer findITerm $buffer_output] connect $port_net
  }

  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - 1000, [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - 1000, [$box yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

for {set chain 0} {$chain < 4} {incr chain} {
  set in_net [$block findNet "scan_in\[$chain\]"]
  set out_net [$block findNet "scan_out\[$chain\]"]
  foreach iterm [$in_net getITerms] {
    utl::error FLW 203 "scan_in\[$chain\] already drives [[$iterm getInst] getName]"
  }
  foreach iterm [$out_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne [lindex $::env(TIELO_CELL_AND_PORT) 0]} {
      utl::error FLW 204 "scan_out\[$chain\] is driven by [$inst getName], not by a tie cell"
    }
    odb::dbInst_destroy $inst
  }

  set previous [[[port_buffer scan_in_buffer_$chain $in_net] findITerm $buffer_output] getNet]
  foreach name [lindex $chains $chain] {
    set inst [$block findInst $name]
    connect_scan_input $inst $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block ${name}_scan]
    }
    set previous [$output getNet]
  }
  [[port_buffer scan_out_buffer_$chain $out_net] findITerm $buffer_input] connect $previous
}

set removed 0
foreach name [dict keys $old_ties] {
  set net [$block findNet $name]
  set loads 0
  foreach iterm [$net getITerms] {
    incr loads [$iterm isInputSignal]
  }
  if {$loads > 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
    incr removed
  }
  odb::dbNet_destroy $net
}
puts "Removed $removed scan input tie cells"

# REPAIR AND LEGALIZATION
# Only the long links from the scan pins and between distant rows should need buffers here. Shift hold is repaired
# after the clock tree, with the rest of hold.
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
repair_design

# The flops are held in place while the new buffers are legalized, because the chains follow the bisection of their
# present locations and the clock-tree stage bisects them again.
set held {}
dict for {name clock} $flops {
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held [list $inst {*}[$inst getLocation]]
  }
}
detailed_placement
set moved 0
foreach flop $held {
  lassign $flop inst x y
  $inst setPlacementStatus PLACED
  if {[$inst getLocation] ne [list $x $y]} {
    incr moved
  }
}
if {$moved > 0} {
  utl::error FLW 211 "legalization moved $moved scan flops"
}
puts "Scan flops held in place during legalization: [llength $held]"
check_placement -verbose
estimate_parasitics -placement

# CHAIN RECORD
# The chains are traced back from each scan_out pin in the final netlist of this stage, and every inverter on the
# way is counted, so the record describes what was built rather than what was planned.
set record [open $::env(RESULTS)/3_scan_chains.txt w]
for {set chain 0} {$chain < 4} {incr chain} {
  set net [$block findNet "scan_out\[$chain\]"]
  set traced {}
  set inversions 0
  while {[port_of $net] ne "scan_in\[$chain\]"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 205 "chain $chain breaks at net [$net getName]"
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend traced [$inst getName]
      incr inversions
      set net [[$inst findITerm SI] getNet]
    } elseif {[set input [single_input $inst]] ne "NULL"} {
      incr inversions [is_inverter $inst]
      set net [$input getNet]
    } else {
      utl::error FLW 206 "chain $chain passes through [$inst getName] ([[$inst getMaster] getName])"
    }
  }
  set traced [lreverse $traced]
  if {$traced ne [lindex $chains $chain]} {
    utl::error FLW 207 "chain $chain as traced differs from the planned order"
  }
  set clocks [lsort -unique [lmap name $traced {dict get $flops $name}]]
  if {[llength $clocks] != 1} {
    utl::error FLW 208 "chain $chain mixes clocks $clocks"
  }
  if {[dict exists $captures [lindex $traced end]]} {
    utl::error FLW 209 "chain $chain ends on [lindex $traced end], which captures from the other clock"
  }
  puts $record "chain $chain clock $clocks length [llength $traced] inversions $inversions"
  set wire 0
  set longest 0
  set previous {}
  set changes 0
  set previous_gate ""
  foreach name $traced {
    puts $record $name
    set here [[$block findInst $name] getLocation]
    set gate [expr {[dict exists $gated $name] ? [dict get $gated $name] : $name}]
    if {$previous ne ""} {
      set link [expr {abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
      set wire [expr {$wire + $link}]
      set longest [expr {max($longest, $link)}]
      incr changes [expr {$gate ne $previous_gate}]
    }
    set previous $here
    set previous_gate $gate
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "Chain %d on %s: %d flops, %d inversions, %.0f um between flops, longest link %.1f um, %d gate changes" \
    $chain $clocks [llength $traced] $inversions [expr {double($wire) / $dbu}] [expr {double($longest) / $dbu}] \
    $changes]
}
foreach entry $excluded {
  puts $record "excluded [join $entry { }]"
  puts "Left off the chains: [join $entry { }]"
}
close $record

# REPORTS
set_case_analysis 0 [get_ports scan_en]
report_design_area
report_worst_slack -max
report_tns

write_db $::env(RESULTS)/3_scan.odb
write_verilog $::env(RESULTS)/3_scan.v
