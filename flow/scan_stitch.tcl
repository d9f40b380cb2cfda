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

# CHAIN ASSIGNMENT
# Chains 0 to 2 split the clk flops into three strips of equal count from west to east. Chain 3 takes the ring_clk
# flops. Each chain runs north through its strip's west half and back south through the east half, so that both of
# its ends lie near the scan pins on the south edge.
set core_flops {}
set ring_flops {}
dict for {name clock} $flops {
  if {[dict exists $second_stage $name]} {
    continue
  }
  lassign [[$block findInst $name] getLocation] x y
  if {$clock eq "clk"} {
    lappend core_flops [list $name $x $y]
  } else {
    lappend ring_flops [list $name $x $y]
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
  set members [lsort -integer -index 1 $members]
  set half [expr {[llength $members] / 2}]
  return [concat \
    [serpentine [lrange $members 0 [expr {$half - 1}]] 1] \
    [serpentine [lrange $members $half end] 0]]
}

set core_flops [lsort -integer -index 1 $core_flops]
set total [llength $core_flops]
set chains {}
for {set chain 0} {$chain < 3} {incr chain} {
  set first [expr {$chain * $total / 3}]
  set last [expr {($chain + 1) * $total / 3 - 1}]
  lappend chains [chain_order [lrange $core_flops $first $last]]
}
lappend chains [chain_order $ring_flops]

for {set chain 0} {$chain < 4} {incr chain} {
  dict for {first second} $second_stage {
    set position [lsearch -exact [lindex $chains $chain] $second]
    if {$position >= 0} {
      lset chains $chain [linsert [lindex $chains $chain] $position $first]
    }
  }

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

proc connect_scan_input {inst net} {
  global old_ties
  set pin [$inst findITerm SI]
  set old [$pin getNet]
  if {$old ne "NULL"} {
    dict set old_ties [$old getName] 1
    $pin disconnect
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
    set previous [[$inst findITerm QN] getNet]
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
detailed_placement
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
  foreach name $traced {
    puts $record $name
    set here [[$block findInst $name] getLocation]
    if {$previous ne ""} {
      set link [expr {abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
      set wire [expr {$wire + $link}]
      set longest [expr {max($longest, $link)}]
    }
    set previous $here
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "Chain %d on %s: %d flops, %d inversions, %.0f um between flops, longest link %.1f um" \
    $chain $clocks [llength $traced] $inversions [expr {double($wire) / $dbu}] [expr {double($longest) / $dbu}]]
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
