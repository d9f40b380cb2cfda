# SPARE CELL GROUPS
# Groups of cells for later metal-only fixes, placed where the logic is, in proportion to the cells around them. Every
# combinational input is tied low through the group's own tie cell and every combinational output is left open. Each
# group also holds one scan flop, so that a register change can be made in metal.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set spare_masters $::env(SPARE_CELLS)
set tie_master [$db findMaster $::env(SPARE_TIE)]
# The flop is RVT like the gates, for its leakage. The leakage swap already puts RVT flops on the chains.
set flop_master [$db findMaster SDFHx1_ASAP7_75t_R]

# DENSITY TABLE
# Groups are shared out by the final cell count of each bin in an earlier run, because hold and clock buffers come
# after this stage and crowd the bins by the west pins most.
set bin_size [expr {round($::env(SPARE_BIN) * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $bin_size))}]
set rows [expr {int(ceil(double([$core dy]) / $bin_size))}]
set density_table flow/spare_density.txt
set table [open $density_table]
set final_counts [dict create]
set final_cells 0
while {[gets $table line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  if {[regexp {^bin (\S+) columns (\d+) rows (\d+) } $line -> table_bin table_columns table_rows]} {
    if {$table_bin != $::env(SPARE_BIN) || $table_columns != $columns || $table_rows != $rows} {
      utl::error FLW 220 "$density_table has $table_columns x $table_rows bins of $table_bin um, the core\
        $columns x $rows of $::env(SPARE_BIN) um"
    }
  } elseif {[regexp {^(\d+) (\d+) (\d+)$} $line -> column row count]} {
    dict set final_counts "$column $row" $count
    incr final_cells $count
  } else {
    utl::error FLW 221 "$density_table: cannot read '$line'"
  }
}
close $table
if {[dict size $final_counts] != $columns * $rows || $final_cells == 0} {
  utl::error FLW 222 "$density_table gives [dict size $final_counts] of [expr {$columns * $rows}] bins"
}

# BINS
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
# Each bin gets groups by its share of the table's cells, and every bin with logic now at least one. A bin's groups
# sit at the medians of equal slices of the cells placed in it now.
set places {}
dict for {bin cells} $bins {
  set count [expr {max(1, int(round(double($::env(SPARE_GROUPS)) * [dict get $final_counts $bin] / $final_cells)))}]
  set count [expr {min($count, [llength $cells])}]
  set cells [lsort -integer -index 0 $cells]
  for {set part 0} {$part < $count} {incr part} {
    set chunk [lrange $cells [expr {$part * [llength $cells] / $count}] \
      [expr {($part + 1) * [llength $cells] / $count - 1}]]
    set middle [lindex [lsort -integer -index 1 $chunk] [expr {[llength $chunk] / 2}]]
    lappend places $middle
  }
}

# CLOCK DOMAINS
# A region gate is a gate that clocks other gates. Each register belongs to the region gate above it, or to the
# clock port where no region gate is in between.
proc is_clock_gate {inst} {
  return [expr {[$inst findITerm GCLK] ne "NULL" && [$inst findITerm CLK] ne "NULL"}]
}

set region_gates {}
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst]} {
    continue
  }
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [is_clock_gate [$iterm getInst]]} {
      lappend region_gates [$inst getName]
      break
    }
  }
}

set domains [dict create]
proc clock_domain {net} {
  global domains region_gates
  set name [$net getName]
  if {![dict exists $domains $name]} {
    set domain ""
    foreach bterm [$net getBTerms] {
      set domain [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$domain eq "" && $driver ne "NULL" && [is_clock_gate [$driver getInst]]} {
      set gate [$driver getInst]
      if {[$gate getName] in $region_gates} {
        set domain [$gate getName]
      } else {
        set domain [clock_domain [[$gate findITerm CLK] getNet]]
      }
    }
    dict set domains $name $domain
  }
  return [dict get $domains $name]
}

# A spare flop takes the clock that most of the 16 registers nearest to it have, a region's gated clock or the ring
# clock. Registers on the core clock's root net are passed over, as a spare there would serve only the few ungated
# registers. Its scan enable joins the scan enable net of the nearest scan flop. The port's own net would run to
# every group, and repair could not buffer it once the flops are dont_touch.
set ring_port ring_clk

proc functional_registers {} {
  global block
  set registers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [is_clock_gate $inst] || [$inst findITerm CLK] eq "NULL" ||
        [string match spare_* [$inst getName]]} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
      continue
    }
    set domain [clock_domain $clock_net]
    set enable [$inst findITerm SE]
    set enable [expr {$enable eq "NULL" ? "NULL" : [$enable getNet]}]
    lappend registers [list {*}[$inst getLocation] $domain $enable]
  }
  return $registers
}

proc domain_net {domain} {
  global block
  if {[set gate [$block findInst $domain]] ne "NULL"} {
    return [[$gate findITerm GCLK] getNet]
  }
  return [$block findNet $domain]
}

proc spare_clock {registers x y} {
  global region_gates ring_port
  set near [lsort -integer -index 0 [lmap register $registers {
    list [expr {abs([lindex $register 0] - $x) + abs([lindex $register 1] - $y)}] {*}[lrange $register 2 3]
  }]]
  set enable NULL
  foreach register $near {
    if {[lindex $register 2] ne "NULL"} {
      set enable [lindex $register 2]
      break
    }
  }
  set votes [dict create]
  set voters 0
  foreach register $near {
    if {[lindex $register 1] in [concat $region_gates $ring_port]} {
      dict incr votes [lindex $register 1]
      if {[incr voters] == 16} {
        break
      }
    }
  }
  if {$voters == 0} {
    return [list "" $enable]
  }
  return [list [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0] $enable]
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
  set cell_x [expr {$x + [$tie_master getWidth]}]
  set offset 0
  foreach name $spare_masters {
    set master [$db findMaster $name]
    set inst [odb::dbInst_create $block $master spare_${group}_$offset]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        [$inst findITerm [$mterm getName]] connect $tie_net
      }
    }
    $inst setLocation $cell_x $y
    $inst setPlacementStatus PLACED
    set cell_x [expr {$cell_x + [$master getWidth]}]
    incr offset
  }

  # The flop's scan input stays on the tie net until the scan stage chains it, like every other flop's. Its clock
  # and scan enable are joined once the cells are legal, because legalizing can move a group into another
  # clock's registers.
  set flop [odb::dbInst_create $block $flop_master spare_${group}_flop]
  [$flop findITerm D] connect $tie_net
  [$flop findITerm SI] connect $tie_net
  $flop setLocation $cell_x $y
  $flop setPlacementStatus PLACED
  incr group
}

# The flops are made dont_touch after the global-route repair, because the tree builder stops on
# a dont_touch sink (ODB-0370). A dont_touch cell takes no new connection, so the supply pins are joined first.
global_connect
foreach inst [$block getInsts] {
  if {[regexp {^spare_[0-9]+_([0-9]+|tie)$} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "Spare cells: $group groups of [llength $spare_masters] gates, a flop and a tie cell,\
  [expr {$group * ([llength $spare_masters] + 2)}] cells beside $logic_cells placed cells, in [dict size $bins] bins\
  of $::env(SPARE_BIN) um"

# SPARE FLOP CLOCKS
# Run after the detailed placement.
proc connect_spare_flops {} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set registers [functional_registers]
  set flop_domains [dict create]
  foreach flop [$block getInsts] {
    if {![regexp {^spare_[0-9]+_flop$} [$flop getName]]} {
      continue
    }
    lassign [$flop getLocation] x y
    lassign [spare_clock $registers $x $y] domain enable
    if {$domain eq "" || $enable eq "NULL"} {
      utl::error FLW 223 "[$flop getName] at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] um has no gated\
        or ring register near it"
    }
    [$flop findITerm SE] connect $enable
    [$flop findITerm CLK] connect [domain_net $domain]
    dict incr flop_domains $domain
  }
  dict for {domain count} $flop_domains {
    puts "Spare flops on $domain: $count"
  }
}
