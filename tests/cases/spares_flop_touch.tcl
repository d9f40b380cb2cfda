# The dont_touch mark of the lowest-numbered spare flop is cleared on a globally routed database, so the floorplan
# check must find a spare flop that the router or a later repair could change.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]] > 0 || [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  error "the database holds no global-route guides or wires"
}
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_flop$} [$inst getName] -> group]} {
    lappend flops [list $group $inst]
  }
}
if {[llength $flops] == 0} {
  error "no spare flop in the database"
}

set flop [lindex [lsort -integer -index 0 $flops] 0 1]
if {![$flop isDoNotTouch]} {
  error "[$flop getName] is already not dont_touch"
}
$flop setDoNotTouch 0
puts "Cleared dont_touch on [$flop getName]"
write_db $::env(BAD_DB)
