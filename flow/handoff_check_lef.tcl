# ABSTRACT
read_lef $::env(TECH_LEF)
read_lef $::env(HANDOFF_LEF)

set db [ord::get_db]
set master [$db findMaster $::env(DESIGN_NAME)]
if {$master eq "NULL"} {
  error "$::env(HANDOFF_LEF) has no macro $::env(DESIGN_NAME)"
}
set dbu [[$db getTech] getDbUnitsPerMicron]
puts [format "%s: class %s, %.3f x %.3f um" [$master getName] [$master getType] \
  [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]

# PLACEMENT
# The block is placed as a macro in a top of its own, at a legal location away from the origin.
set chip [odb::dbChip_create $db [$db getTech]]
set top [odb::dbBlock_create $chip handoff_top]
$top setDieArea [odb::new_Rect 0 0 [expr {[$master getWidth] + 20 * $dbu}] [expr {[$master getHeight] + 20 * $dbu}]]
set instance [odb::dbInst_create $top $master u_rc]
$instance setLocation [expr {10 * $dbu}] [expr {10 * $dbu}]
$instance setPlacementStatus FIRM
puts [format "Placed %s at (%.1f, %.1f) um" [$instance getName] {*}[lmap value [$instance getLocation] {expr {double($value) / $dbu}}]]

# PINS
proc pin_layers {mterm} {
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

set ports {}
set file [open $::env(HANDOFF_PORTS)]
while {[gets $file line] >= 0} {
  dict set ports {*}$line
}
close $file

set faults 0
set listing {}
foreach iterm [$instance getITerms] {
  set mterm [$iterm getMTerm]
  set name [$mterm getName]
  set direction [string tolower [$mterm getIoType]]
  set layers [pin_layers $mterm]
  lappend listing "$name [$mterm getSigType] $direction [join $layers ,]"
  if {[$mterm getSigType] in {POWER GROUND}} {
    if {$layers ne {M8 M9}} {
      puts "Supply pin $name is on [join $layers ,], not on M8 and M9"
      incr faults
    }
  } elseif {![dict exists $ports $name]} {
    puts "Not a port of the netlist: LEF pin $name"
    incr faults
  } elseif {[dict get $ports $name] ne $direction} {
    puts "Wrong direction in the LEF: $name is $direction, the netlist has [dict get $ports $name]"
    incr faults
  } elseif {![llength $layers]} {
    puts "LEF pin $name has no shape"
    incr faults
  }
}
dict for {name direction} $ports {
  if {[$master findMTerm $name] eq "NULL"} {
    puts "Missing from the LEF: $name ($direction)"
    incr faults
  }
}
foreach power {POWER GROUND} {
  if {![llength [lsearch -all -index 1 $listing $power]]} {
    puts "The LEF has no $power pin"
    incr faults
  }
}

# OBSTRUCTIONS
set blocked {}
foreach box [$master getObstructions] {
  lappend blocked [[$box getTechLayer] getName]
}
set blocked [lsort -unique $blocked]
if {$blocked ne {M1 M2 M3 M4 M5 M6 M7}} {
  puts "Obstructions on [join $blocked ,], expected on M1 to M7"
  incr faults
}

set report [open $::env(HANDOFF_PINS) w]
puts $report [join $listing "\n"]
close $report
if {$faults} {
  error "$::env(HANDOFF_LEF) does not match the netlist ($faults fault[expr {$faults == 1 ? "" : "s"}])"
}
puts "$::env(HANDOFF_LEF) matches the netlist: [dict size $ports] signal pins, supply pins on M8 and M9, obstructions on [join $blocked ,]"
