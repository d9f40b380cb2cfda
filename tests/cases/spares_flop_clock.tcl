# The clock pin of the lowest-numbered spare flop is cut, so the floorplan check must find an unclocked spare flop.
set block [ord::get_db_block]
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
set pin [$flop findITerm CLK]
set net [$pin getNet]
if {$net eq "NULL"} {
  error "[$flop getName]/CLK is already open"
}
# dont_touch is lifted for the cut and set back, so that only the clock is wrong.
set held [$flop isDoNotTouch]
$flop setDoNotTouch 0
$pin disconnect
$flop setDoNotTouch $held
puts "Disconnected [$flop getName]/CLK from [$net getName]"
write_db $::env(BAD_DB)
