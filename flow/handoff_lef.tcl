read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

# POWER PINS
# The M9 straps are the supply pins of the database. The M8 straps become pins as well, so that the top level can
# join the grid on either layer. This changes the database in this session only.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
  set straps 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8" && [$box getWireShapeType] eq "STRIPE"} {
        odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr straps
      }
    }
  }
  $pin setPlacementStatus FIRM
  puts "[$net getName]: $straps M8 straps added to the pins"
}

# ABSTRACT
set abstract $::env(HANDOFF_LEF).full
write_abstract_lef -bloat_occupied_layers $abstract

# OBSTRUCTIONS
# The abstract obstructs every occupied layer over the whole block, the implant layers and the M8 and M9 supply
# pins included. Only the signal layers M1 to M7 keep their obstruction, so the pins on M8 and M9 stay reachable.
set kept {M1 M2 M3 M4 M5 M6 M7}
set input [open $abstract]
set output [open $::env(HANDOFF_LEF) w]
set inside 0
set keep 1
set dropped {}
while {[gets $input line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set inside 1
  } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
    set inside 0
    set keep 1
  } elseif {$inside && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set keep [expr {$layer in $kept}]
    if {!$keep} {
      lappend dropped $layer
    }
  }
  if {$keep} {
    puts $output $line
  }
}
close $input
close $output
file delete $abstract
puts "Obstructions left out on: [join $dropped { }]"
