proc fail_now {message} {
  puts stderr "ERROR: $message"
  exit 2
}

foreach name {SHARES_DB SHARES_REPORT CORNERS PLATFORM_TCL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail_now "$name is not set"
  }
}

# LIMITS
set gated_limit 92.0
set slvt_limit 32.0
if {[info exists ::env(GATED_LIMIT)]} {
  set gated_limit $::env(GATED_LIMIT)
}
if {[info exists ::env(SLVT_LIMIT)]} {
  set slvt_limit $::env(SLVT_LIMIT)
}

# LIBRARIES AND DESIGN
# Liberty tells flops, clock gates and buffers apart, so the first corner is enough.
source $::env(PLATFORM_TCL)
suppress_message STA 1111
suppress_message STA 1140
set corner [lindex $::env(CORNERS) 0]
define_corners $corner
foreach file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $file
}
read_db $::env(SHARES_DB)
set block [ord::get_db_block]

# CELL CLASSES
# Per master: its kind, its register clock pin and, for a gate or buffer, the input that carries the clock.
proc master_class {master} {
  set name [$master getName]
  if {[dict exists $::classes $name]} {
    return [dict get $::classes $name]
  }
  set library_cell [lindex [get_lib_cells -quiet */$name] 0]
  if {$library_cell eq ""} {
    fail_now "no Liberty view for $name"
  }
  set kind logic
  set clock_pin ""
  set through ""
  set inputs {}
  foreach port [get_lib_pins -of_objects $library_cell] {
    if {[get_property $port direction] ne "input"} {
      continue
    }
    lappend inputs [get_name $port]
    if {[get_property $port is_register_clock]} {
      set kind register
      set clock_pin [get_name $port]
    } elseif {[get_property $port is_clock] && $kind ne "register"} {
      set kind gate
      set through [get_name $port]
    }
  }
  if {$kind eq "logic" && ([get_property $library_cell is_buffer] || [get_property $library_cell is_inverter])} {
    set kind buffer
    set through [lindex $inputs 0]
  }
  set class [list $kind $clock_pin $through]
  dict set ::classes $name $class
  return $class
}
set classes [dict create]

# CLOCK ORIGIN
# Walk back from a net through buffers and clock gates to the port that drives it. Each net is walked once.
proc net_origin {net} {
  set name [$net getName]
  if {[dict exists $::origins $name]} {
    return [dict get $::origins $name]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    set ports [$net getBTerms]
    if {[llength $ports] == 1 && [[lindex $ports 0] getIoType] eq "INPUT"} {
      set origin [list port [[lindex $ports 0] getName] 0]
    } else {
      set origin [list undriven $name 0]
    }
  } else {
    set inst [$driver getInst]
    lassign [master_class [$inst getMaster]] kind clock_pin through
    if {$kind eq "gate" || $kind eq "buffer"} {
      set input [$inst findITerm $through]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        set origin [list undriven [$inst getName] 0]
      } else {
        set origin [net_origin [$input getNet]]
        if {$kind eq "gate"} {
          lset origin 2 1
        }
      }
    } else {
      set origin [list logic [$inst getName] 0]
    }
  }
  dict set ::origins $name $origin
  return $origin
}
set origins [dict create]

# COUNTS
set flops 0
set gated 0
set ungated_groups [dict create]
set odd_clocks {}
set cells 0
set slvt 0
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }

  # Fillers, decaps and taps have no signal pin and are left out of the cell count.
  if {$signal_pins == 0} {
    incr physical
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }

  lassign [master_class $master] kind clock_pin
  if {$kind ne "register"} {
    continue
  }
  incr flops
  set clock_net [[$inst findITerm $clock_pin] getNet]
  if {$clock_net eq "NULL"} {
    set origin [list undriven [$inst getName] 0]
  } else {
    set origin [net_origin $clock_net]
  }
  lassign $origin source where behind_gate
  if {$source ne "port"} {
    lappend odd_clocks "[string map {\\ {}} [$inst getName]] ($source clock from $where)"
  }
  if {$source eq "port" && $behind_gate} {
    incr gated
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set prefix (top)
  if {[string last / $name] > 0} {
    set prefix [string range $name 0 [expr {[string last / $name] - 1}]]
  }
  dict incr ungated_groups $prefix
}

# VERDICT
if {$flops == 0 || $cells == 0} {
  fail_now "no flops or no standard cells in $::env(SHARES_DB)"
}
set gated_share [expr {100.0 * $gated / $flops}]
set slvt_share [expr {100.0 * $slvt / $cells}]
set failures 0
set lines {}
lappend lines "Database: $::env(SHARES_DB)"
lappend lines ""
lappend lines [format "%-22s %7s %7s %8s %10s  %s" figure count "of" share limit result]
set verdict pass
if {$gated_share < $gated_limit || [llength $odd_clocks] > 0} {
  set verdict FAIL
  incr failures
}
lappend lines [format "%-22s %7d %7d %7.2f%% %10s  %s" "flops behind a gate" $gated $flops $gated_share \
  ">= $gated_limit%" $verdict]
set verdict pass
if {$slvt_share > $slvt_limit} {
  set verdict FAIL
  incr failures
}
lappend lines [format "%-22s %7d %7d %7.2f%% %10s  %s" "SLVT cells" $slvt $cells $slvt_share \
  "<= $slvt_limit%" $verdict]
lappend lines "($physical fillers, decaps and taps are not counted as cells)"
lappend lines ""
lappend lines "Ungated flops by hierarchy, top ten of [dict size $ungated_groups] groups"
set ranked [lsort -stride 2 -index 1 -integer -decreasing $ungated_groups]
foreach {prefix count} [lrange $ranked 0 19] {
  lappend lines [format "%7d  %s" $count $prefix]
}
foreach clock [lrange $odd_clocks 0 9] {
  lappend lines "not clocked from a port: $clock"
}
if {[llength $odd_clocks] > 10} {
  lappend lines "not clocked from a port: [expr {[llength $odd_clocks] - 10}] more"
}
lappend lines ""
if {$failures > 0} {
  lappend lines "SHARES FAIL ($failures)"
} else {
  lappend lines "SHARES PASS"
}

file mkdir [file dirname $::env(SHARES_REPORT)]
set stream [open $::env(SHARES_REPORT) w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
exit [expr {$failures > 0}]
