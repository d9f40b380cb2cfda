read_db $::env(PIN_TABLE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# PINS BY PORT
# A bus is one row. Its location is the span of its pin centres along the edge, from the west or south end.
set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set port [regsub {\[\d+\]$} $name ""]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {[$box yMax] == [$die yMax]} {
        set side north
        set along $x
      } elseif {[$box yMin] == [$die yMin]} {
        set side south
        set along $x
      } elseif {[$box xMin] == [$die xMin]} {
        set side west
        set along $y
      } elseif {[$box xMax] == [$die xMax]} {
        set side east
        set along $y
      } else {
        error "pin $name does not touch the die edge"
      }
      dict lappend ports $port [list $side [[$box getTechLayer] getName] $along [string tolower [$bterm getIoType]]]
    }
  }
}

# TABLE
set rows {}
foreach {port pins} $ports {
  set sides [lsort -unique [lmap pin $pins {lindex $pin 0}]]
  set layers [lsort -unique [lmap pin $pins {lindex $pin 1}]]
  set places [lsort -real [lmap pin $pins {lindex $pin 2}]]
  set directions [lsort -unique [lmap pin $pins {lindex $pin 3}]]
  if {[llength $places] == 1} {
    set location [format "%.2f" [lindex $places 0]]
  } else {
    set location [format "%.2f to %.2f" [lindex $places 0] [lindex $places end]]
  }
  set order [lsearch {north west east south} [lindex $sides 0]]
  lappend rows [list $order [lindex $places 0] $port [llength $pins] [join $directions ", "] [join $sides ", "] \
    [join $layers ", "] $location]
}

puts ".. list-table::"
puts "   :header-rows: 1"
puts ""
foreach heading {Port Width Direction Side Layer {Location (um)}} {
  puts "   [expr {$heading eq "Port" ? "*" : " "}] - $heading"
}
foreach row [lsort -index 0 -integer [lsort -index 1 -real $rows]] {
  lassign $row order start port width direction side layer location
  puts "   * - ``$port``"
  foreach value [list $width $direction $side $layer $location] {
    puts "     - $value"
  }
}
