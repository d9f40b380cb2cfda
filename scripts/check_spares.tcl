foreach name {SPARES_REPORT SPARE_CELLS SPARE_TIE_PIN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "ERROR: $name is not set"
    exit 2
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir [file dirname $::env(SPARES_REPORT)]
set report [open $::env(SPARES_REPORT) w]
set failures 0

proc say {line} {
  puts $line
  puts $::report $line
}

proc result {ok message} {
  global failures
  set message [string trim $message]
  if {$ok} {
    say "PASS $message"
  } else {
    say "FAIL $message"
    incr failures
  }
}

proc first_few {items} {
  return [join [lrange $items 0 4] ", "]
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# LIMITS
set tile_size 10.0
set tile_cells 20
set reach 20.0
set nand_masters {NAND2x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R}
set nor_masters {NOR2x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R}

# NET QUERIES
# Drivers and loads are counted once for each net, because the clock and scan nets have thousands of pins.
set net_pins [dict create]
proc net_counts {net} {
  global net_pins
  if {![dict exists $net_pins $net]} {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
      }
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    foreach bterm [$net getBTerms] {
      switch [$bterm getIoType] {
        INPUT {incr drivers}
        OUTPUT {incr loads}
        INOUT {incr drivers; incr loads}
      }
    }
    dict set net_pins $net [list $drivers $loads]
  }
  return [dict get $net_pins $net]
}

proc has_driver {net} {
  return [expr {$net ne "NULL" && [lindex [net_counts $net] 0] > 0}]
}

proc has_load {net} {
  return [expr {$net ne "NULL" && [lindex [net_counts $net] 1] > 0}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_name {net} {
  return [expr {$net eq "NULL" ? "(open)" : [$net getName]}]
}

proc supply_faults {inst} {
  set faults {}
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend faults "[pin_name $iterm] is on no $type net"
    }
  }
  return $faults
}

# SPARE GROUPS
set groups [dict create]
set ties [dict create]
set flops [dict create]
set logic_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_([0-9]+)_tie$} $name -> group]} {
    dict set ties $group $inst
  } elseif {[regexp {^spare_([0-9]+)_[0-9]+$} $name -> group]} {
    dict lappend groups $group $inst
  } elseif {[regexp {^spare_([0-9]+)_flop$} $name -> group]} {
    dict set flops $group $inst
  } elseif {[[$inst getMaster] getType] eq "CORE"} {
    lappend logic_cells [$inst getLocation]
  }
}
set group_list [lsort -integer [dict keys $groups]]

set tie_nets [dict create]
set group_faults {}
foreach group $group_list {
  if {![dict exists $ties $group]} {
    lappend group_faults "group $group has no tie cell"
    continue
  }
  set net [[dict get $ties $group] findITerm $::env(SPARE_TIE_PIN)]
  if {$net ne "NULL"} {
    set net [$net getNet]
  }
  if {$net eq "NULL"} {
    lappend group_faults "group $group has no tie net"
    continue
  }
  dict set tie_nets $group $net
}
foreach group [dict keys $ties] {
  if {![dict exists $groups $group]} {
    lappend group_faults "tie cell spare_${group}_tie has no group"
  }
}
foreach group $group_list {
  if {![dict exists $flops $group]} {
    lappend group_faults "group $group has no flop"
  }
}
foreach group [dict keys $flops] {
  if {![dict exists $groups $group]} {
    lappend group_faults "flop spare_${group}_flop has no group"
  }
}
result [expr {[llength $group_list] > 0 && [llength $group_faults] == 0}] \
  "[llength $group_list] spare groups, each with a tie cell, tie net and flop [first_few $group_faults]"

# CLASSIFICATION
# A spare is used when its output reaches a load. An output on a net without a load counts as free, so the free
# rules catch it.
set used [dict create]
set free [dict create]
set used_flops [dict create]
set free_flops [dict create]
set master_counts [dict create]
foreach master [lsort -unique $::env(SPARE_CELLS)] {
  dict set master_counts $master {0 0}
}
foreach group $group_list {
  foreach inst [dict get $groups $group] {
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [has_load [$iterm getNet]]} {
        set loaded 1
      }
    }
    set master [[$inst getMaster] getName]
    if {![dict exists $master_counts $master]} {
      dict set master_counts $master {0 0}
    }
    lassign [dict get $master_counts $master] used_count free_count
    if {$loaded} {
      dict lappend used $group $inst
      dict set master_counts $master [list [expr {$used_count + 1}] $free_count]
    } else {
      dict lappend free $group $inst
      dict set master_counts $master [list $used_count [expr {$free_count + 1}]]
    }
  }
}

# A spare flop is used once its D leaves the group's tie net.
foreach group [lsort -integer [dict keys $flops]] {
  set inst [dict get $flops $group]
  set master [[$inst getMaster] getName]
  if {![dict exists $master_counts $master]} {
    dict set master_counts $master {0 0}
  }
  lassign [dict get $master_counts $master] used_count free_count
  set low [expr {[dict exists $tie_nets $group] ? [dict get $tie_nets $group] : "NULL"}]
  if {$low ne "NULL" && [[$inst findITerm D] getNet] eq $low} {
    dict lappend free_flops $group $inst
    dict set master_counts $master [list $used_count [expr {$free_count + 1}]]
  } else {
    dict lappend used_flops $group $inst
    dict set master_counts $master [list [expr {$used_count + 1}] $free_count]
  }
}

proc members {table group} {
  return [expr {[dict exists $table $group] ? [dict get $table $group] : {}}]
}

say ""
say "USED SPARES"
say [format "%5s  %-12s %-22s %-24s %s" group cell master output inputs]
foreach group $group_list {
  set names [lmap inst [concat [members $used $group] [members $used_flops $group]] {$inst getName}]
  foreach name [lsort -dictionary $names] {
    set inst [$block findInst $name]
    set outputs {}
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend outputs [net_name [$iterm getNet]]
      } elseif {[$iterm isInputSignal]} {
        lappend inputs "[[$iterm getMTerm] getName]=[net_name [$iterm getNet]]"
      }
    }
    say [format "%5s  %-12s %-22s %-24s %s" $group [$inst getName] [[$inst getMaster] getName] [join $outputs] \
      [join $inputs]]
  }
}

say ""
say [format "%-22s %6s %6s" master used free]
set used_total 0
set free_total 0
dict for {master counts} $master_counts {
  say [format "%-22s %6d %6d" $master {*}$counts]
  incr used_total [lindex $counts 0]
  incr free_total [lindex $counts 1]
}
say [format "%-22s %6d %6d" total $used_total $free_total]
set whole 0
foreach group $group_list {
  if {[llength [members $used $group]] == 0 && [llength [members $used_flops $group]] == 0} {
    incr whole
  }
}
say ""
say "NOTE $used_total spare cells used in [dict size $used] groups, $free_total free, $whole of\
  [llength $group_list] groups left whole"

# FREE SPARES
set faults {}
dict for {group insts} $free {
  set low [expr {[dict exists $tie_nets $group] ? [dict get $tie_nets $group] : "NULL"}]
  foreach inst $insts {
    if {![$inst isDoNotTouch]} {
      lappend faults "[$inst getName] is not dont_touch"
    }
    if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM FIXED}} {
      lappend faults "[$inst getName] is not placed"
    }
    lappend faults {*}[supply_faults $inst]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ($low eq "NULL" || [$iterm getNet] ne $low)} {
        lappend faults "[pin_name $iterm] is on [net_name [$iterm getNet]], not spare_${group}_low"
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend faults "[pin_name $iterm] is connected to [net_name [$iterm getNet]]"
      }
    }
  }
}
result [expr {[llength $faults] == 0}] "[llength [concat {*}[dict values $free]]] free spare gates are placed and\
  dont_touch, inputs on their tie net, outputs open, supplies connected, [llength $faults] faults [first_few $faults]"

# USED SPARES
set floating {}
set faults {}
set tie_net_list [dict values $tie_nets]
dict for {group insts} $used {
  foreach inst $insts {
    if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM FIXED}} {
      lappend faults "[$inst getName] is not placed"
    }
    lappend faults {*}[supply_faults $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        if {$net eq "NULL"} {
          lappend floating "[pin_name $iterm] (open)"
        } elseif {![has_driver $net]} {
          lappend floating "[pin_name $iterm] ([$net getName] has no driver)"
        } elseif {$net in $tie_net_list} {
          lappend faults "[pin_name $iterm] is still on [$net getName]"
        }
      }
      if {[$iterm isOutputSignal] && ![has_load $net]} {
        lappend faults "[pin_name $iterm] has no load"
      }
    }
  }
}
dict for {group insts} $used_flops {
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net eq "NULL"} {
        lappend floating "[pin_name $iterm] (open)"
      } elseif {[$iterm isInputSignal] && ![has_driver $net]} {
        lappend floating "[pin_name $iterm] ([$net getName] has no driver)"
      }
    }
  }
}
result [expr {[llength $floating] == 0}] \
  "[llength $floating] inputs of used spares float or have no driver [first_few $floating]"
result [expr {[llength $faults] == 0}] "[llength [concat {*}[dict values $used]]] used spare gates have loaded outputs,\
  connected supplies and no input on a tie net, [llength $faults] faults [first_few $faults]"

# SPARE FLOPS
# Free or used, a spare flop must stay a working scan flop: scan enable from scan_en, a clock from clk through a gate
# or from ring_clk, and a place on a chain of that clock. A free one is placed, and dont_touch once the database holds
# global-route guides or wires, since the flow sets the mark at the end of global routing.
proc has_routes {block} {
  foreach net [$block getNets] {
    if {[llength [$net getGuides]] > 0 || [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}
set globally_routed [has_routes $block]
say "NOTE global-route guides or wires: [expr {$globally_routed ? "present" : "none"}]"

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

proc is_clock_gate {inst} {
  return [expr {[$inst findITerm GCLK] ne "NULL" && [$inst findITerm CLK] ne "NULL"}]
}

# A clock is {port gated}, with an empty port where the net reaches none.
set clocks [dict create]
proc clock_of {net} {
  global clocks
  if {$net eq "NULL"} {
    return {"" 0}
  }
  set name [$net getName]
  if {![dict exists $clocks $name]} {
    set clock {"" 0}
    foreach bterm [$net getBTerms] {
      set clock [list [$bterm getName] 0]
    }
    set driver [$net getFirstOutput]
    if {[lindex $clock 0] eq "" && $driver ne "NULL"} {
      set inst [$driver getInst]
      if {[is_clock_gate $inst]} {
        set clock [list [lindex [clock_of [[$inst findITerm CLK] getNet]] 0] 1]
      } elseif {[set input [single_input $inst]] ne "NULL"} {
        set clock [clock_of [$input getNet]]
      }
    }
    dict set clocks $name $clock
  }
  return [dict get $clocks $name]
}

# Scan enable may pass buffers only.
proc enable_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set chained [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set net [$bterm getNet]
  set members {}
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend members $inst
      set net [[$inst findITerm SI] getNet]
    } elseif {[set input [single_input $inst]] ne "NULL"} {
      set net [$input getNet]
    } else {
      break
    }
  }
  # A flop with no clock is left to its own check, so that one cut clock pin fails one flop.
  set chain_clocks [lsort -unique [lmap inst $members {lindex [clock_of [[$inst findITerm CLK] getNet]] 0}]]
  set chain_clocks [lsearch -all -inline -not -exact $chain_clocks ""]
  foreach inst $members {
    dict set chained [$inst getName] [list $chain $chain_clocks]
  }
}

set faults {}
foreach {table state} [list $free_flops free $used_flops used] {
  dict for {group insts} $table {
    foreach inst $insts {
      set name [$inst getName]
      if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM FIXED}} {
        lappend faults "$name is not placed"
      }
      lappend faults {*}[supply_faults $inst]
      if {[enable_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
        lappend faults "[pin_name [$inst findITerm SE]] is on [net_name [[$inst findITerm SE] getNet]], not scan_en"
      }
      set clock_net [[$inst findITerm CLK] getNet]
      lassign [clock_of $clock_net] port gated
      set clock_ok [expr {($port eq "clk" && $gated) || $port eq "ring_clk"}]
      if {!$clock_ok} {
        lappend faults "[pin_name [$inst findITerm CLK]] is on [net_name $clock_net], not a gated clk or ring_clk"
      }
      if {![dict exists $chained $name]} {
        lappend faults "$name is on no scan chain"
      } elseif {$clock_ok && [lindex [dict get $chained $name] 1] ne [list $port]} {
        lappend faults "$name is on chain [lindex [dict get $chained $name] 0] with clocks\
          [lindex [dict get $chained $name] 1]"
      }
      if {$state eq "free" && $globally_routed && ![$inst isDoNotTouch]} {
        lappend faults "$name is not dont_touch after global routing"
      }
    }
  }
}
set flop_total [expr {[dict size $free_flops] + [dict size $used_flops]}]
result [expr {$flop_total > 0 && [llength $faults] == 0}] "$flop_total spare flops ([dict size $free_flops] free,\
  [dict size $used_flops] used) keep scan enable, clock and chain, [llength $faults] faults [first_few $faults]"

# TIE NETS
# Design pins that the ECO moved onto a tie net are allowed and listed. Any other load is a fault.
set faults {}
set tied {}
dict for {group net} $tie_nets {
  set tie [dict get $ties $group]
  set free_names [lmap inst [concat [members $free $group] [members $free_flops $group]] {$inst getName}]
  if {![$net isDoNotTouch]} {
    lappend faults "[$net getName] is not dont_touch"
  }
  if {[$tie getPlacementStatus] ni {PLACED LOCKED FIRM FIXED}} {
    lappend faults "[$tie getName] is not placed"
  }
  if {[llength [$net getBTerms]] > 0} {
    lappend faults "[$net getName] reaches a port"
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $tie} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend faults "[$net getName] is also driven by [pin_name $iterm]"
    } elseif {[$inst getName] in $free_names} {
      continue
    } elseif {[regexp {^spare_[0-9]+_} [$inst getName]]} {
      lappend faults "[$net getName] reaches [pin_name $iterm]"
    } else {
      lappend tied "[pin_name $iterm] on [$net getName]"
    }
  }
}
result [expr {[llength $faults] == 0}] "[dict size $tie_nets] tie nets reach only free spares of their group and\
  tied design pins, [llength $faults] faults [first_few $faults]"
say [string trim "NOTE [llength $tied] tied design pins [join $tied {, }]"]

# WHOLE BLOCK
# Every signal input of every cell has a driven net. Cells that drive nothing are listed but allowed, because the
# base already holds some and the ECO leaves the cells it replaced in place.
set floating {}
set unloaded {}
foreach inst [$block getInsts] {
  set outputs 0
  set loaded 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ![has_driver $net]} {
      lappend floating "[pin_name $iterm] ([expr {$net eq "NULL" ? "open" : "[$net getName] has no driver"}])"
    }
    if {[$iterm isOutputSignal]} {
      incr outputs
      if {[has_load $net]} {
        set loaded 1
      }
    }
  }
  if {$outputs > 0 && !$loaded && ![regexp {^spare_[0-9]+_[0-9]+$} [$inst getName]]} {
    lappend unloaded "[$inst getName] ([[$inst getMaster] getName])"
  }
}
result [expr {[llength $floating] == 0}] \
  "[llength $floating] signal inputs in the block float or have no driver [first_few $floating]"
say "NOTE [llength $unloaded] cells other than free spares drive no load"
foreach cell [lsort -dictionary $unloaded] {
  say "  $cell"
}

# REACH OF THE FREE SPARES
# A group counts when two different free cells can serve as a NAND2 and a NOR2. Tiles and distances follow the
# floorplan check, from the mean of a tile's cells to the group's tie cell.
set places {}
dict for {group insts} $free {
  set fits 0
  foreach first $insts {
    if {[[$first getMaster] getName] ni $nand_masters} {
      continue
    }
    foreach second $insts {
      if {$second ne $first && [[$second getMaster] getName] in $nor_masters} {
        set fits 1
      }
    }
  }
  if {$fits && [dict exists $ties $group]} {
    lappend places [[dict get $ties $group] getLocation]
  }
}

set core [$block getCoreArea]
set tile [expr {round($tile_size * $dbu)}]
set tiles [dict create]
foreach location $logic_cells {
  lassign $location x y
  dict lappend tiles [list [expr {($x - [$core xMin]) / $tile}] [expr {($y - [$core yMin]) / $tile}]] $location
}
set counted 0
set farthest 0.0
set farthest_tile {}
dict for {key cells} $tiles {
  if {[llength $cells] < $tile_cells} {
    continue
  }
  incr counted
  set x [expr {[tcl::mathop::+ {*}[lmap cell $cells {lindex $cell 0}]] / double([llength $cells])}]
  set y [expr {[tcl::mathop::+ {*}[lmap cell $cells {lindex $cell 1}]] / double([llength $cells])}]
  set nearest 1e12
  foreach place $places {
    set nearest [expr {min($nearest, hypot([lindex $place 0] - $x, [lindex $place 1] - $y))}]
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_tile [format "%.1f %.1f" [um $x] [um $y]]
  }
}
say "NOTE [llength $places] of [llength $group_list] groups keep a free NAND2 and a free NOR2"
result [expr {$counted > 0 && [um $farthest] <= $reach}] [format "every one of %d tiles of logic has a free NAND2\
  and NOR2 within %.1f um (farthest from the cells at %s), reach %.1f um" $counted [um $farthest] $farthest_tile \
  $reach]

if {$failures} {
  say "Spare check: $failures failures"
  close $report
  exit 1
}
say "Spare check: all passed"
close $report
