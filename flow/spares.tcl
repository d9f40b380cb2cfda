# SPARE CELL GROUPS
# Groups of combinational cells for later metal-only fixes, placed where the logic is, in proportion to the cells
# around them. Every input is tied low through the group's own tie cell and every output is left open. Flops and
# clock gates are left out: a spare flop with a tied clock is an unclocked register at sign-off, and a dont_touch
# flop stops the tree builder (ODB-0370).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set spare_masters $::env(SPARE_CELLS)
set tie_master [[ord::get_db] findMaster $::env(SPARE_TIE)]

# BINS
set bin_size [expr {round($::env(SPARE_BIN) * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $bin_size))}]
set rows [expr {int(ceil(double([$core dy]) / $bin_size))}]
set bins [dict create]
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  lassign [$inst getLocation] x y
  set column [expr {min($columns - 1, max(0, ($x - [$core xMin]) / $bin_size))}]
  set row [expr {min($rows - 1, max(0, ($y - [$core yMin]) / $bin_size))}]
  dict lappend bins "$column $row" [list $x $y]
  incr logic_cells
}

# GROUP COUNT
# Each bin gets groups by its share of the cells, and every bin with logic at least one.
set places {}
dict for {bin cells} $bins {
  set count [expr {max(1, int(round(double($::env(SPARE_GROUPS)) * [llength $cells] / $logic_cells)))}]
  set cells [lsort -integer -index 0 $cells]
  for {set part 0} {$part < $count} {incr part} {
    set chunk [lrange $cells [expr {$part * [llength $cells] / $count}] \
      [expr {($part + 1) * [llength $cells] / $count - 1}]]
    set middle [lindex [lsort -integer -index 1 $chunk] [expr {[llength $chunk] / 2}]]
    lappend places $middle
  }
}

# GROUPS
set group 0
foreach place $places {
  lassign $place x y
  set tie [odb::dbInst_create $block $tie_master spare_${group}_tie]
  set tie_net [odb::dbNet_create $block spare_${group}_low]
  $tie_net setSigType SIGNAL
  [$tie findITerm $::env(SPARE_TIE_PIN)] connect $tie_net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set offset 0
  foreach name $spare_masters {
    set master [[ord::get_db] findMaster $name]
    set inst [odb::dbInst_create $block $master spare_${group}_$offset]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        [$inst findITerm [$mterm getName]] connect $tie_net
      }
    }
    $inst setLocation [expr {$x + $offset * [$master getWidth]}] $y
    $inst setPlacementStatus PLACED
    incr offset
  }
  incr group
}

# A dont_touch cell takes no new connection, so the supply pins are joined first.
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "Spare cells: $group groups of [llength $spare_masters] cells and a tie cell, [expr {$group * ([llength $spare_masters] + 1)}]\
  cells beside $logic_cells placed cells, in [dict size $bins] bins of $::env(SPARE_BIN) um"
