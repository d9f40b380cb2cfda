# The scan enable of the lowest-numbered spare flop is moved onto its group's tie net, so the spare check must find a
# spare flop that has left scan.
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

lassign [lindex [lsort -integer -index 0 $flops] 0] group flop
set low [$block findNet spare_${group}_low]
set pin [$flop findITerm SE]
set net [$pin getNet]
if {$low eq "NULL" || $net eq "NULL"} {
  error "[$flop getName] has no tie net or no scan enable"
}
set touched [list [$flop isDoNotTouch] [$low isDoNotTouch]]
$flop setDoNotTouch 0
$low setDoNotTouch 0
$pin disconnect
$pin connect $low
$flop setDoNotTouch [lindex $touched 0]
$low setDoNotTouch [lindex $touched 1]
puts "Tied [$flop getName]/SE to [$low getName], was [$net getName]"
write_db $::env(BAD_DB)
