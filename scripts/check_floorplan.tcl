set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {ok message} {
  global failures
  if {$ok} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# TARGETS
# The outline is frozen, so the die and core are held to fixed figures and the utilization only to a ceiling.
set target_die {0 0 182.412 123.12}
set target_core {2.16 2.16 180.252 120.96}
set maximum_die_area 22460.0
set maximum_utilization 70.0
set target_aspect 1.5
set target_channel 20.0
set target_halo 2.0
set minimum_row 14.0
set clock_corner_distance 5.0
set signal_top_layer M7
set supply_layers {M8 M9}
set flush 0.1
set spare_share_min 1.0
set spare_share_max 2.0
set spare_tile 10.0
set spare_tile_cells 20
set spare_reach 20.0
set spare_density_ratio 2.0
set spare_flop_master SDFH*

# SETTINGS
lassign $target_core core_x0 core_y0 core_x1 core_y1
set target_width [expr {$core_x1 - $core_x0}]
set target_height [expr {$core_y1 - $core_y0}]
result [expr {abs($::env(CORE_WIDTH) - $target_width) < 0.001 && abs($::env(CORE_HEIGHT) - $target_height) < 0.001}] \
  "core size setting is $::env(CORE_WIDTH) x $::env(CORE_HEIGHT) um, target $target_width x $target_height um"
result [expr {abs($::env(CORE_MARGIN) - $core_x0) < 0.001}] \
  "core margin setting is $::env(CORE_MARGIN) um, target $core_x0 um"
result [expr {$::env(MACRO_CHANNEL) == $target_channel}] \
  "macro channel setting is $::env(MACRO_CHANNEL) um, target $target_channel um"
result [expr {$::env(MACRO_HALO) >= $target_halo}] \
  "macro halo setting is $::env(MACRO_HALO) um, at least $target_halo um"
result [expr {$::env(MAX_ROUTING_LAYER) eq $signal_top_layer}] \
  "top signal layer setting is $::env(MAX_ROUTING_LAYER), target $signal_top_layer"

# OUTLINE AND UTILIZATION
proc box_list {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc same_box {box target} {
  foreach value $box goal $target {
    if {abs($value - $goal) > 0.001} {
      return 0
    }
  }
  return 1
}

set die [box_list [$block getDieArea]]
lassign $die die_west die_south die_east die_north
set die_area [expr {($die_east - $die_west) * ($die_north - $die_south)}]
result [same_box $die $target_die] "die is $die, target $target_die"
result [expr {$die_area <= $maximum_die_area}] [format "die area %.1f um2, at most %.0f um2" $die_area $maximum_die_area]

set core [box_list [$block getCoreArea]]
lassign $core west south east north
result [same_box $core $target_core] "core is $core, target $target_core"
set core_area [expr {($east - $west) * ($north - $south)}]
set aspect [expr {($east - $west) / ($north - $south)}]
result [expr {abs($aspect - $target_aspect) < 0.01 * $target_aspect}] \
  [format "core is %.2f x %.2f um, %.3f:1 wide east-west" [expr {$east - $west}] [expr {$north - $south}] $aspect]

set macros {}
set cell_area 0.0
set macro_area 0.0
set flops {}
set taps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  # Fill and decap cells (CORE_SPACER) come after routing and take the rest of the rows, so a final database is
  # held to the same ceiling as a placed one.
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    lappend taps $inst
  }
  if {[regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]]} {
    lappend flops $inst
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result [expr {$utilization <= $maximum_utilization}] \
  [format "placed utilization %.1f%% of the core (cells %.0f um2, macros %.0f um2), at most %.0f%%" \
    $utilization $cell_area $macro_area $maximum_utilization]

# MACROS
# Each SRAM is found by its place in the hierarchy. Its pin side is taken from where its signal pins lie.
proc macro_box {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc pin_side {inst} {
  lassign [macro_box $inst] x0 y0 x1 y1
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set sum [expr {$sum + [um [[$iterm getBBox] xCenter]]}]
    incr count
  }
  return [expr {$sum / $count < ($x0 + $x1) / 2 ? "west" : "east"}]
}

set rams {}
foreach inst $macros {
  dict set rams [$inst getName] $inst
}
proc ram {pattern index} {
  global rams
  return [dict get $rams [lindex [lsort [dict keys $rams $pattern]] $index]]
}

result [expr {[llength $macros] == 6}] "[llength $macros] SRAMs in the layout, target 6"
set expected {
  {*u_buffer_a*u_ram 0 north west  MY east}
  {*u_buffer_a*u_ram 1 north channel R0 west}
  {*u_buffer_b*u_ram 0 south west  MY east}
  {*u_buffer_b*u_ram 1 south channel R0 west}
  {*u_history*u_ram  0 north east  R0 west}
  {*u_history*u_ram  1 south east  R0 west}
}
foreach entry $expected {
  lassign $entry pattern index edge column orientation side
  if {[catch {ram $pattern $index} inst]} {
    result 0 "no SRAM $index matches $pattern"
    continue
  }
  set name [$inst getName]
  lassign [macro_box $inst] x0 y0 x1 y1
  if {$edge eq "north"} {
    set on_edge [expr {abs($y1 - $north) < $flush}]
  } else {
    set on_edge [expr {abs($y0 - $south) < $flush}]
  }
  switch $column {
    west {set in_column [expr {abs($x0 - $west) < $flush}]}
    east {set in_column [expr {abs($x1 - $east) < $flush}]}
    channel {
      set partner [ram $pattern 0]
      lassign [macro_box $partner] px0 py0 px1 py1
      set in_column [expr {abs($x0 - $px1 - $target_channel) < $flush}]
    }
  }
  result $on_edge "$name is flush with the $edge edge"
  result $in_column "$name sits in the $column column"
  result [expr {[$inst getOrient] eq $orientation}] "$name is [$inst getOrient], target $orientation"
  result [expr {[pin_side $inst] eq $side}] "$name has its pins on the [pin_side $inst] side, target $side"
  result [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] "$name is fixed ([$inst getPlacementStatus])"
}

# KEEP-OUTS AND HALOS
# No row and no standard cell may come within the halo of a macro.
set intrusions 0
foreach inst $macros {
  lassign [macro_box $inst] x0 y0 x1 y1
  set keepout [list [expr {$x0 - $target_halo}] [expr {$y0 - $target_halo}] \
    [expr {$x1 + $target_halo}] [expr {$y1 + $target_halo}]]
  lassign $keepout kx0 ky0 kx1 ky1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box xMin]] < $kx1 - 0.001 && [um [$box xMax]] > $kx0 + 0.001 &&
        [um [$box yMin]] < $ky1 - 0.001 && [um [$box yMax]] > $ky0 + 0.001} {
      incr intrusions
    }
  }
}
result [expr {$intrusions == 0}] "$intrusions rows enter a macro halo of $target_halo um"

set intrusions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set cx0 [um [$box xMin]]
  set cy0 [um [$box yMin]]
  set cx1 [um [$box xMax]]
  set cy1 [um [$box yMax]]
  foreach macro $macros {
    lassign [macro_box $macro] x0 y0 x1 y1
    if {$cx0 < $x1 + $target_halo - 0.001 && $cx1 > $x0 - $target_halo + 0.001 &&
        $cy0 < $y1 + $target_halo - 0.001 && $cy1 > $y0 - $target_halo + 0.001} {
      lappend intrusions [$inst getName]
    }
  }
}
result [expr {[llength $intrusions] == 0}] \
  "[llength $intrusions] cells lie within a macro halo [lrange $intrusions 0 4]"

# TAP ROWS
set short_rows 0
set untapped_rows 0
set taps_by_row {}
foreach tap $taps {
  set box [$tap getBBox]
  dict lappend taps_by_row [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box dx]] < $minimum_row} {
    incr short_rows
  }
  set tapped 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach span [dict get $taps_by_row [$box yMin]] {
      lassign $span x0 x1
      if {$x0 >= [$box xMin] && $x1 <= [$box xMax]} {
        set tapped 1
        break
      }
    }
  }
  if {!$tapped} {
    incr untapped_rows
  }
}
result [expr {$short_rows == 0}] "$short_rows row segments are narrower than $minimum_row um"
result [expr {$untapped_rows == 0}] "$untapped_rows of [llength [$block getRows]] row segments hold no tap cell"

# LANES
# Each lane keeps to a stripe of its own. A lane's box spans the 1st to 99th percentile of its cell centers, so the
# few buffers that repair puts in the spine under a lane's name don't count. Two lanes whose boxes overlap by more
# than a twentieth of the smaller one are interleaved.
set lane_centers {}
foreach inst [$block getInsts] {
  if {![regexp {^g_lane\\?\[([0-9]+)\\?\]\.u_lane/} [$inst getName] -> index]} {
    continue
  }
  lassign [box_list [$inst getBBox]] x0 y0 x1 y1
  dict lappend lane_centers $index [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
result [expr {[dict size $lane_centers] >= 4}] "[dict size $lane_centers] lanes in the layout, at least 4"

set lane_boxes {}
dict for {index centers} $lane_centers {
  set count [llength $centers]
  set low [expr {int(0.01 * $count)}]
  set high [expr {$count - 1 - $low}]
  set xs [lsort -real -index 0 $centers]
  set ys [lsort -real -index 1 $centers]
  dict set lane_boxes $index [list [lindex $xs $low 0] [lindex $ys $low 1] [lindex $xs $high 0] [lindex $ys $high 1]]
}

set lanes [lsort -integer [dict keys $lane_boxes]]
set overlaps {}
foreach first $lanes {
  foreach second $lanes {
    if {$second <= $first} {
      continue
    }
    lassign [dict get $lane_boxes $first] ax0 ay0 ax1 ay1
    lassign [dict get $lane_boxes $second] bx0 by0 bx1 by1
    set overlap [expr {max(0.0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0.0, min($ay1, $by1) - max($ay0, $by0))}]
    set smaller [expr {min(($ax1 - $ax0) * ($ay1 - $ay0), ($bx1 - $bx0) * ($by1 - $by0))}]
    if {$overlap > 0.05 * $smaller} {
      lappend overlaps [format "%d and %d by %.0f%%" $first $second [expr {100.0 * $overlap / $smaller}]]
    }
  }
}
result [expr {[llength $overlaps] == 0}] "[llength $overlaps] pairs of lanes overlap [lrange $overlaps 0 5]"

# PINS
# West and east pins lie in the middle band between the north and south SRAMs.
set band_low $south
set band_high $north
foreach inst $macros {
  lassign [macro_box $inst] x0 y0 x1 y1
  if {$y0 - $south < $north - $y1} {
    set band_low [expr {max($band_low, $y1)}]
  } else {
    set band_high [expr {min($band_high, $y0)}]
  }
}

proc pin_place {bterm} {
  global die_west die_east die_south die_north
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      set layer [[$box getTechLayer] getName]
      set distances [list \
        west [expr {$x - $die_west}] east [expr {$die_east - $x}] \
        south [expr {$y - $die_south}] north [expr {$die_north - $y}]]
      set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
      return [list $edge $x $y $layer]
    }
  }
  return {none 0 0 none}
}

set pin_rules {
  {s_coef_* west band}
  {s_cmd_*  west band}
  {s_bits_* east band}
  {m_dec_*  east band}
  {ring_*   north any}
  {scan_*   south any}
  {rst_n    north any}
  {clk      north corner}
}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set rule {}
  foreach entry $pin_rules {
    if {[string match [lindex $entry 0] $name]} {
      set rule $entry
      break
    }
  }
  if {$rule eq ""} {
    lappend misplaced "$name (no rule)"
    continue
  }
  lassign $rule pattern edge where
  lassign [pin_place $bterm] pin_edge x y layer
  set ok [expr {$pin_edge eq $edge}]
  if {$where eq "band" && ($y < $band_low || $y > $band_high)} {
    set ok 0
  }
  if {$where eq "corner" && hypot($x - $die_west, $die_north - $y) > $clock_corner_distance} {
    set ok 0
  }
  if {!$ok} {
    lappend misplaced [format "%s (%s at %.2f %.2f)" $name $pin_edge $x $y]
  }
}
result [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] pins off their edge or band [lrange $misplaced 0 9]"

# ROUTING LAYERS
# Signal pins and the router's layer range stay at or below the top signal layer, and the supply mesh reaches
# M8 and M9.
set top_routing [[[$block getTech] findLayer $signal_top_layer] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [pin_place $bterm] edge x y layer
  if {[[[$block getTech] findLayer $layer] getRoutingLevel] > $top_routing} {
    incr high_pins
  }
}
result [expr {$high_pins == 0}] "$high_pins signal pins above $signal_top_layer"
set routing_top [$block getMaxRoutingLayer]
result [expr {$routing_top > 0 && $routing_top <= $top_routing}] \
  "signal routing layers end at level $routing_top, at most $top_routing ($signal_top_layer)"

foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  set layers {}
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  foreach layer $supply_layers {
    result [dict exists $layers $layer] "$supply has straps on $layer"
  }
}

# SCAN
# Every flop is a scan flop with its scan enable driven, except the asynchronous flops of the reset synchronizers,
# which have no scan twin and must take their reset straight from a reset pin.
proc source_net {net} {
  global sources
  if {$net eq "NULL"} {
    return NULL
  }
  set name [$net getName]
  if {![dict exists $sources $name]} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      dict set sources $name [source_net [[[$driver getInst] findITerm A] getNet]]
    } else {
      dict set sources $name $net
    }
  }
  return [dict get $sources $name]
}

set sources {}
set plain {}
set floating {}
set asynchronous 0
foreach flop $flops {
  set master [[$flop getMaster] getName]
  if {[string match SDFH* $master]} {
    foreach pin {SE SI} {
      if {[[$flop findITerm $pin] getNet] eq "NULL"} {
        lappend floating "[$flop getName]/$pin"
      }
    }
    set enable [source_net [[$flop findITerm SE] getNet]]
    if {$enable eq "NULL" || [$enable getName] ne "scan_en"} {
      lappend floating "[$flop getName]/SE"
    }
    continue
  }
  if {[string match DFFASRHQN* $master]} {
    set reset [source_net [[$flop findITerm RESETN] getNet]]
    if {$reset ne "NULL" && [$reset getName] in {rst_n ring_rst_n}} {
      incr asynchronous
      continue
    }
  }
  lappend plain "[$flop getName] ($master)"
}
result [expr {[llength $plain] == 0}] \
  "[llength $plain] of [llength $flops] flops are not scan-ready [lrange $plain 0 4]"
result [expr {[llength $floating] == 0}] \
  "[llength $floating] scan pins are open or off scan_en [lrange $floating 0 4]"
puts "NOTE $asynchronous reset synchronizer flops stay outside scan"

# SPARE CELLS
# Spare groups must hold their whole mix with every gate input on the group's tie net and every gate output open, and
# they must be spread with the logic: no tile of logic farther than the reach from a group, and no bin with many more
# cells for each of its groups than the block has on average.
set spare_groups [dict create]
set spare_count 0
set logic_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_([0-9]+)_(tie|flop|[0-9]+)$} $name -> group member]} {
    dict lappend spare_groups $group $inst
    incr spare_count
  } elseif {[[$inst getMaster] getType] eq "CORE"} {
    lappend logic_cells [$inst getLocation]
  }
}
set share [expr {100.0 * $spare_count / max(1, [llength $logic_cells])}]
result [expr {$share >= $spare_share_min && $share <= $spare_share_max}] \
  [format "%d spare cells in %d groups, %.2f%% of %d other cells, target %.1f to %.1f%%" $spare_count \
    [dict size $spare_groups] $share [llength $logic_cells] $spare_share_min $spare_share_max]

set mix [lsort $::env(SPARE_CELLS)]
set faults {}
set places {}
set spare_flops [dict create]
dict for {group insts} $spare_groups {
  set masters {}
  set tie NULL
  set flop NULL
  foreach inst $insts {
    if {[string match *_tie [$inst getName]]} {
      set tie $inst
    } elseif {[string match *_flop [$inst getName]]} {
      set flop $inst
    } else {
      lappend masters [[$inst getMaster] getName]
    }
  }
  if {$tie eq "NULL" || [[$tie getMaster] getName] ne $::env(SPARE_TIE) || [lsort $masters] ne $mix ||
      $flop eq "NULL" || ![string match $spare_flop_master [[$flop getMaster] getName]]} {
    lappend faults "group $group has the wrong cells"
    continue
  }
  set low [[$tie findITerm $::env(SPARE_TIE_PIN)] getNet]
  if {$low eq "NULL"} {
    lappend faults "group $group has no tie net"
    continue
  }
  lappend places [$tie getLocation]
  dict set spare_flops $group [list $flop $low]
  foreach inst $insts {
    if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM FIXED} || ($inst ne $flop && ![$inst isDoNotTouch])} {
      lappend faults "[$inst getName] is not placed or not dont_touch"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
      if {[$iterm getSigType] ne "SIGNAL" || $inst eq $tie || $inst eq $flop} {
        continue
      }
      if {[$iterm isInputSignal] && [$iterm getNet] ne $low} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on its tie net"
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is connected"
      }
    }
  }
  foreach iterm [$low getITerms] {
    if {[[$iterm getInst] getName] ni [lmap inst $insts {$inst getName}]} {
      lappend faults "tie net [$low getName] reaches [[$iterm getInst] getName]"
    }
  }
}
result [expr {[llength $faults] == 0}] "[llength $faults] faults in the spare groups [lrange $faults 0 4]"

# SPARE FLOPS
# Each group's flop has D on the tie net and scan enable from scan_en. Its clock comes from clk through a gate (a
# region's gated clock) or from ring_clk, and at least a quarter of the 16 registers nearest to it share that clock.
# The quarter allows for groups at the edge of the ring node, which sit among both clocks. The flow makes the flop
# dont_touch at the end of global routing, after its repair, because the tree builder stops on a dont_touch sink
# and hold repair skips a dont_touch cell's pins. From then on the database holds global-route guides or wires, so
# the flop is dont_touch where they are and not where they are not. Once the chains are stitched it must be on a
# chain of its own clock, and before that its scan input is tied like every other flop's.
proc has_routes {block} {
  foreach net [$block getNets] {
    if {[llength [$net getGuides]] > 0 || [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}
set globally_routed [has_routes $block]
puts "INFO global-route guides or wires: [expr {$globally_routed ? "present" : "none"}]"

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

set clocks [dict create]
set registers {}
foreach flop $flops {
  if {[regexp {^spare_[0-9]+_flop$} [$flop getName]] || [$flop findITerm CLK] eq "NULL"} {
    continue
  }
  lappend registers [list {*}[$flop getLocation] [lindex [clock_of [[$flop findITerm CLK] getNet]] 0]]
}

proc is_tie_low {net} {
  if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
    return 0
  }
  return [string match TIELO* [[[$driver getInst] getMaster] getName]]
}

set chained [dict create]
set stitched [expr {![is_tie_low [$block findNet "scan_out\[0\]"]]}]
if {$stitched} {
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
}

set flop_faults {}
set flop_clocks [dict create]
dict for {group entry} $spare_flops {
  lassign $entry flop low
  set name [$flop getName]
  if {[[$flop findITerm D] getNet] ne $low} {
    lappend flop_faults "$name/D is not on its tie net"
  }
  set enable [source_net [[$flop findITerm SE] getNet]]
  if {$enable eq "NULL" || [$enable getName] ne "scan_en"} {
    lappend flop_faults "$name/SE is not on scan_en"
  }

  set clock_net [[$flop findITerm CLK] getNet]
  lassign [clock_of $clock_net] port gated
  dict incr flop_clocks [expr {$port eq "" ? "no clock" : $port}]
  set clock_ok [expr {($port eq "clk" && $gated) || $port eq "ring_clk"}]
  if {!$clock_ok} {
    lappend flop_faults "$name/CLK is on no gated clk net and not on ring_clk"
  } else {
    lassign [$flop getLocation] x y
    set near [lrange [lsort -integer -index 0 [lmap register $registers {
      list [expr {abs([lindex $register 0] - $x) + abs([lindex $register 1] - $y)}] [lindex $register 2]
    }]] 0 15]
    set same [llength [lsearch -all -index 1 -exact $near $port]]
    if {4 * $same < [llength $near]} {
      lappend flop_faults "$name/CLK is on $port, which $same of the [llength $near] nearest registers have"
    }
  }

  if {$globally_routed && ![$flop isDoNotTouch]} {
    lappend flop_faults "$name is not dont_touch after global routing"
  } elseif {!$globally_routed && [$flop isDoNotTouch]} {
    lappend flop_faults "$name is dont_touch before global routing"
  }

  set scan_input [[$flop findITerm SI] getNet]
  if {!$stitched} {
    if {![is_tie_low $scan_input]} {
      lappend flop_faults "$name/SI is not tied low before stitching"
    }
  } elseif {![dict exists $chained $name]} {
    lappend flop_faults "$name is on no scan chain"
  } elseif {$clock_ok && [lindex [dict get $chained $name] 1] ne [list $port]} {
    lappend flop_faults "$name is on chain [lindex [dict get $chained $name] 0], which has clocks\
      [lindex [dict get $chained $name] 1]"
  }
}
set clock_counts [join [lmap {port count} $flop_clocks {format "%d on %s" $count $port}] ", "]
if {!$stitched} {
  puts "NOTE spare flops are checked for a chain once the chains are stitched"
}
result [expr {[dict size $spare_flops] > 0 && [llength $flop_faults] == 0}] \
  "[llength $flop_faults] faults in the [dict size $spare_flops] spare flops ($clock_counts) [lrange $flop_faults 0 4]"

set core [$block getCoreArea]
proc bin_of {location size} {
  global core
  return [list [expr {([lindex $location 0] - [$core xMin]) / $size}] [expr {([lindex $location 1] - [$core yMin]) / $size}]]
}

set tile [expr {round($spare_tile * $dbu)}]
set tiles [dict create]
foreach location $logic_cells {
  dict lappend tiles [bin_of $location $tile] $location
}
set farthest 0.0
set farthest_tile {}
dict for {key cells} $tiles {
  if {[llength $cells] < $spare_tile_cells} {
    continue
  }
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
result [expr {[um $farthest] <= $spare_reach}] [format "every tile of logic has a spare group within %.1f um\
  (farthest from the cells at %s), reach %.1f um" [um $farthest] $farthest_tile $spare_reach]

set bin [expr {round($::env(SPARE_BIN) * $dbu)}]
set bin_cells [dict create]
set bin_groups [dict create]
foreach location $logic_cells {
  dict incr bin_cells [bin_of $location $bin]
}
foreach place $places {
  dict incr bin_groups [bin_of $place $bin]
}
set average [expr {double([llength $logic_cells]) / max(1, [llength $places])}]
set worst 0.0
dict for {key count} $bin_cells {
  set groups [expr {[dict exists $bin_groups $key] ? [dict get $bin_groups $key] : 0}]
  set worst [expr {max($worst, double($count) / max(1, $groups))}]
}
result [expr {$worst <= $spare_density_ratio * $average}] [format "at most %.0f cells for each spare group in a\
  bin, %.0f on average, limit %.1f times the average" $worst $average $spare_density_ratio]

if {$failures} {
  puts "Floorplan check: $failures failures"
  exit 1
}
puts "Floorplan check: all passed"
