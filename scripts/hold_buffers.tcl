proc fail_now {message} {
  puts stderr "ERROR: $message"
  exit 2
}

if {![info exists ::env(HOLD_DB)] || $::env(HOLD_DB) eq ""} {
  fail_now "HOLD_DB is not set"
}
if {![file isfile $::env(HOLD_DB)]} {
  fail_now "no database at $::env(HOLD_DB)"
}
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

# NETLIST WALKS
# repair_timing -hold names every buffer it adds hold<N>, and the ECO eco_hold_<N>, under the hierarchy of the net
# it splits. Buffers and inverters are looked through in both directions, so a link that the scan stage buffered
# still reads as one hop.
proc is_hold_buffer {inst} {
  return [regexp {(^|/)(hold|eco_hold_)[0-9]+$} [$inst getName]]
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc signal_pins {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  return [list $inputs $outputs]
}

proc pass_through {inst} {
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    return 0
  }
  lassign [signal_pins $inst] inputs outputs
  return [expr {[llength $inputs] == 1 && [llength $outputs] == 1}]
}

proc output_net {inst} {
  lassign [signal_pins $inst] inputs outputs
  return [[lindex $outputs 0] getNet]
}

# Sinks are returned as {kind name leaf}: kind is si, port, clock or data, and leaf is the clock net of an SI pin's
# flop.
proc sinks_of {net depth} {
  if {$depth > 64} {
    return [list [list loop [$net getName] ""]]
  }
  set sinks {}
  foreach bterm [$net getBTerms] {
    lappend sinks [list port [$bterm getName] ""]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[pass_through $inst]} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend sinks {*}[sinks_of $next [expr {$depth + 1}]]
      }
    } elseif {[$iterm isClocked] || ([[$inst getMaster] isSequential] && $pin in {CLK GCLK})} {
      lappend sinks [list clock [$inst getName]/$pin ""]
    } elseif {[is_scan_flop $inst] && $pin eq "SI"} {
      lappend sinks [list si [$inst getName] [clock_leaf $inst]]
    } else {
      lappend sinks [list data [$inst getName]/$pin ""]
    }
  }
  return $sinks
}

# The source is returned as {kind name leaf}: kind is flop, port, logic or none.
proc source_of {net} {
  for {set depth 0} {$depth <= 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] ""]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list none [$net getName] ""]
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
      return [list flop [$inst getName] [clock_leaf $inst]]
    }
    if {![pass_through $inst]} {
      return [list logic [$inst getName] ""]
    }
    lassign [signal_pins $inst] inputs
    set net [[lindex $inputs 0] getNet]
    if {$net eq "NULL"} {
      return [list none [$inst getName] ""]
    }
  }
  return [list none loop ""]
}

# A leaf is the clock net at a flop's CLK pin, which is one gate's output or one delay chain's end.
proc clock_leaf {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return ""
  }
  return [[$pin getNet] getName]
}

# CLASSES
# A buffer whose only sink is one flop's SI pin is on a shift hop, and it is split by whether both flops sit on one
# leaf. Hops to or from a scan port form their own class. A buffer whose sinks hold no SI pin, no clock pin and no
# scan output carries data, from an input port or from a register, and one that feeds an SI pin and data pins from
# the same flop is shared. Everything else is left unclassified and fails the check.
set classes {within between port shared input functional}
foreach class $classes {
  set counts($class) 0
  set eco_counts($class) 0
}
set unclassified {}
set buffers 0
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} {
    continue
  }
  incr buffers
  set name [$inst getName]
  set counted [array get counts]
  if {![pass_through $inst]} {
    lappend unclassified "$name ([[$inst getMaster] getName]) is not a single-input cell"
    continue
  }
  lassign [signal_pins $inst] inputs
  set in_net [[lindex $inputs 0] getNet]
  set out_net [output_net $inst]
  if {$in_net eq "NULL" || $out_net eq "NULL"} {
    lappend unclassified "$name has an unconnected pin"
    continue
  }
  set sinks [sinks_of $out_net 0]
  set kinds [lsort -unique [lmap sink $sinks {lindex $sink 0}]]
  lassign [source_of $in_net] source_kind source_name source_leaf

  if {[llength $sinks] == 0} {
    lappend unclassified "$name drives nothing"
  } elseif {$kinds eq "si" && [llength $sinks] == 1} {
    lassign [lindex $sinks 0] kind sink_name sink_leaf
    if {$source_kind eq "port"} {
      incr counts(port)
    } elseif {$source_kind ne "flop"} {
      lappend unclassified "$name drives $sink_name/SI from $source_kind $source_name"
    } elseif {$source_leaf eq "" || $sink_leaf eq ""} {
      lappend unclassified "$name joins $source_name and $sink_name, one of them without a clock net"
    } elseif {$source_leaf eq $sink_leaf} {
      incr counts(within)
    } else {
      incr counts(between)
    }
  } elseif {$kinds eq "port" && [llength $sinks] == 1 && [string match scan_out* [lindex $sinks 0 1]]} {
    if {$source_kind eq "flop"} {
      incr counts(port)
    } else {
      lappend unclassified "$name drives [lindex $sinks 0 1] from $source_kind $source_name"
    }
  } elseif {$kinds eq "data si" && [llength [lsearch -all -index 0 $sinks si]] == 1 && $source_kind eq "flop"} {
    incr counts(shared)
  } elseif {"si" in $kinds || "clock" in $kinds || "loop" in $kinds} {
    lappend unclassified "$name drives [join [lsort -unique $kinds] {, }] sinks ([llength $sinks])"
  } elseif {[llength [lsearch -all -glob [lmap sink $sinks {lindex $sink 1}] scan_out*]] > 0} {
    lappend unclassified "$name drives a scan output among [llength $sinks] sinks"
  } elseif {$source_kind eq "port"} {
    incr counts(input)
  } else {
    incr counts(functional)
  }
  if {[regexp {(^|/)eco_hold_[0-9]+$} $name]} {
    foreach class $classes {
      if {$counts($class) != [dict get $counted $class]} {
        incr eco_counts($class)
      }
    }
  }
}

# SHIFT HOPS
# Every SI pin fed from a scan flop is one hop, with or without a buffer.
set hops(within) 0
set hops(between) 0
set hops(port) 0
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set pin [$inst findITerm SI]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  lassign [source_of [$pin getNet]] source_kind source_name source_leaf
  if {$source_kind eq "port"} {
    incr hops(port)
    continue
  } elseif {$source_kind ne "flop"} {
    continue
  }
  if {$source_leaf ne "" && $source_leaf eq [clock_leaf $inst]} {
    incr hops(within)
  } else {
    incr hops(between)
  }
}

foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]] && [$bterm getNet] ne "NULL" &&
      [lindex [source_of [$bterm getNet]] 0] eq "flop"} {
    incr hops(port)
  }
}

# REPORT
set lines {}
lappend lines "Database: $::env(HOLD_DB)"
lappend lines ""
lappend lines [format "%-34s %8s %8s %8s" class buffers ECO hops]
set titles {within "shift hop within one leaf" between "shift hop between leaves" port "shift hop at a scan port"
  shared "shift hop shared with data" input "data from an input port" functional "data between registers"}
foreach class $classes {
  set hop_count [expr {[info exists hops($class)] ? $hops($class) : ""}]
  lappend lines [format "%-34s %8d %8d %8s" [dict get $titles $class] $counts($class) $eco_counts($class) \
    $hop_count]
}
lappend lines [format "%-34s %8d" "unclassified" [llength $unclassified]]
lappend lines [format "%-34s %8d" "hold buffers" $buffers]
set eco_buffers 0
foreach inst [$block getInsts] {
  incr eco_buffers [regexp {(^|/)eco_hold_[0-9]+$} [$inst getName]]
}
lappend lines [format "%-34s %8d" "of which added by the ECO" $eco_buffers]
foreach entry [lrange $unclassified 0 19] {
  lappend lines "unclassified: $entry"
}
if {[llength $unclassified] > 20} {
  lappend lines "unclassified: [expr {[llength $unclassified] - 20}] more"
}
lappend lines ""

# A database without stitched chains or without hold repair would pass with every count at zero, and so would one
# whose buffers are named in a new way. Each of these fails instead.
set failed [expr {[llength $unclassified] > 0}]
if {$hops(within) + $hops(between) == 0} {
  lappend lines "no shift hop between two scan flops in this database"
  set failed 1
}
if {$buffers == 0} {
  lappend lines "no instance named hold<N> in this database"
  set failed 1
}
lappend lines [expr {$failed ? "HOLD BUFFERS FAIL" : "HOLD BUFFERS PASS"}]

if {[info exists ::env(HOLD_REPORT)] && $::env(HOLD_REPORT) ne ""} {
  file mkdir [file dirname $::env(HOLD_REPORT)]
  set stream [open $::env(HOLD_REPORT) w]
  puts $stream [join $lines \n]
  close $stream
}
puts [join $lines \n]
exit $failed
