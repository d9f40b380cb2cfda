# The first input of the first used spare is cut off its net, so the spare check must find a floating input.
set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_[0-9]+_[0-9]+$} [$inst getName]]} {
    lappend names [$inst getName]
  }
}

set target NULL
foreach name [lsort -dictionary $names] {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set target $inst
    }
  }
  if {$target ne "NULL"} {
    break
  }
}
if {$target eq "NULL"} {
  error "no spare has its output connected"
}

foreach iterm [$target getITerms] {
  if {[$iterm isInputSignal]} {
    set net [$iterm getNet]
    $iterm disconnect
    puts "Disconnected [$target getName]/[[$iterm getMTerm] getName] from [$net getName]"
    break
  }
}
write_db $::env(BAD_DB)
