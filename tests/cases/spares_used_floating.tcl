# A scratch copy for the spare check's floating-input rule. The lowest-numbered group's first spare gate (in name
# order) is put to use as an ECO would use it: its output drives the group's spare flop's D, every input but the
# first moves to the flop's Q net, and the first input is left open. The spare check must find that open input and
# nothing else. The released database is only read.
set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_([0-9]+)$} [$inst getName] -> group index]} {
    lappend gates [list $group $index $inst]
  }
}
if {[llength $gates] == 0} {
  error "no spare gate in the database"
}
set gates [lsort -integer -index 1 $gates]
set gates [lsort -integer -index 0 $gates]
lassign [lindex $gates 0] group index gate
set flop [$block findInst spare_${group}_flop]
if {$flop eq "NULL"} {
  error "group $group has no spare flop"
}
set low [$block findNet spare_${group}_low]
if {$low eq "NULL"} {
  error "group $group has no tie net"
}

set inputs {}
set output NULL
foreach iterm [$gate getITerms] {
  if {[$iterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$iterm isInputSignal]} {
    lappend inputs $iterm
  } elseif {[$iterm isOutputSignal]} {
    set output $iterm
  }
}
if {[llength $inputs] == 0 || $output eq "NULL"} {
  error "[$gate getName] has no input or no output"
}
if {[$output getNet] ne "NULL"} {
  error "[$gate getName] is already used"
}
set d [$flop findITerm D]
if {[$d getNet] ne $low} {
  error "[$flop getName]/D is not on [$low getName]"
}
set q_net [[$flop findITerm QN] getNet]
if {$q_net eq "NULL"} {
  set q_net [[$flop findITerm Q] getNet]
}
if {$q_net eq "NULL"} {
  error "[$flop getName] drives no net"
}

# dont_touch is lifted on the cells and the tie net for the edit, and set back after it.
set held {}
foreach object [list $gate $flop $low] {
  lappend held $object [$object isDoNotTouch]
  $object setDoNotTouch 0
}

set used_net [odb::dbNet_create $block spare_${group}_used]
$output connect $used_net
$d disconnect
$d connect $used_net
set open_pin [lindex $inputs 0]
$open_pin disconnect
foreach iterm [lrange $inputs 1 end] {
  $iterm disconnect
  $iterm connect $q_net
}

foreach {object state} $held {
  $object setDoNotTouch $state
}
puts "Left [$gate getName]/[[$open_pin getMTerm] getName] open; [$gate getName] drives [$flop getName]/D\
  through [$used_net getName], its other inputs are on [$q_net getName]"
write_db $::env(BAD_DB)
