# The spare groups of the west quarter of the core are taken out, so the floorplan check must find logic out of reach.
set block [ord::get_db_block]
set core [$block getCoreArea]
set edge [expr {[$core xMin] + [$core dx] / 4}]
set west {}
foreach net [$block getNets] {
  if {[regexp {^spare_([0-9]+)_low$} [$net getName] -> group]} {
    $net setDoNotTouch 0
    set tie [[$net getFirstOutput] getInst]
    if {[lindex [$tie getLocation] 0] < $edge} {
      lappend west $group
    }
  }
}

set removed 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> group] && $group in $west} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]] && [llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "Removed $removed spare cells in [llength $west] groups west of [expr {double($edge) / [$block getDbUnitsPerMicron]}] um"
write_db $::env(BAD_DB)
