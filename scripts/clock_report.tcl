# SHARED PROCS
proc fail_now {message} {
  puts stderr "ERROR: $message"
  exit 2
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail_now "$name is not set"
  }
  return $::env($name)
}

if {[info exists ::env(CLOCK_WORKER)]} {
  lassign $::env(CLOCK_WORKER) mode sdc corner result_file

  # LIBRARIES AND DESIGN
  # One corner a session, as sign-off times it, so that no arrival mixes two corners.
  source $::env(PLATFORM_TCL)
  suppress_message STA 1111
  suppress_message STA 1140
  define_corners $corner
  foreach file [require_env [string toupper $corner]_LIB_FILES] {
    read_liberty -corner $corner $file
  }
  read_db [require_env CLOCK_DB]
  set block [ord::get_db_block]

  # CONSTRAINTS
  # The SDC's clock-path slew limits are caught as it sets them, since the timer offers no query for them.
  set clock_path_limits {}
  rename ::set_max_transition ::sdc_set_max_transition
  proc ::set_max_transition {args} {
    if {[lsearch -exact $args -clock_path] >= 0} {
      lappend ::clock_path_limits $args
    }
    uplevel 1 [list ::sdc_set_max_transition {*}$args]
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  rename ::set_max_transition {}
  rename ::sdc_set_max_transition ::set_max_transition
  set_propagated_clock [all_clocks]

  # PARASITICS
  set spef [env_or SPEF_[string toupper $corner] ""]
  if {$spef ne ""} {
    read_spef -corner $corner $spef
    set parasitics "SPEF [file tail $spef]"
  } else {
    foreach net [$block getNets] {
      if {[$net getWire] ne "NULL"} {
        fail_now "net [$net getName] is routed, so the SPEF of every corner must be given"
      }
    }
    source $::env(SET_RC_TCL)
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }

  # CELL ROLES
  # A cell is a sink if Liberty marks one of its pins as a register clock, and a clock gate if it has a clock input
  # but no register clock (an ICG). Buffers, inverters and other logic pass the clock on.
  proc cell_kind {inst} {
    set ref [get_property $inst ref_name]
    if {[dict exists $::kinds $ref]} {
      return [dict get $::kinds $ref]
    }
    set library_cell [get_property $inst liberty_cell]
    if {$library_cell eq "NULL" || $library_cell eq ""} {
      fail_now "no Liberty view for $ref"
    }
    set kind logic
    if {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
      set kind buffer
    }
    foreach port [get_lib_pins -of_objects $library_cell] {
      if {[get_property $port direction] ne "input"} {
        continue
      }
      if {[get_property $port is_register_clock]} {
        set kind sink
        break
      }
      if {[get_property $port is_clock]} {
        set kind gate
      }
    }
    dict set ::kinds $ref $kind
    return $kind
  }
  set kinds [dict create]

  proc net_loads {pin} {
    set loads {}
    set iterator [sta::Pin_connected_pin_iterator $pin]
    while {[$iterator has_next]} {
      set other [$iterator next]
      if {[sta::Pin_is_load $other] && [sta::Pin_is_leaf $other]} {
        lappend loads $other
      }
    }
    $iterator finish
    return $loads
  }

  proc net_driver {pin} {
    set iterator [sta::Pin_connected_pin_iterator $pin]
    set driver ""
    while {[$iterator has_next]} {
      set other [$iterator next]
      if {[sta::Pin_is_driver $other]} {
        set driver $other
      }
    }
    $iterator finish
    if {$driver eq ""} {
      fail_now "no driver for [get_full_name $pin]"
    }
    return $driver
  }

  # TREE TRAVERSAL
  # Walk from the clock port through every net, passing buffers and logic and only the clock input of a gate.
  # parent() keeps the pin that each pin was reached from, so the path to any sink can be read back.
  proc trace_tree {source} {
    set tree [list $source]
    set sinks {}
    set data_pins {}
    set gates {}
    set queue [list $source]
    set ::parent([get_full_name $source]) ""
    set ::kind_of([get_full_name $source]) port
    while {[llength $queue] > 0} {
      set queue [lassign $queue driver]
      set loads [net_loads $driver]
      if {[llength $loads] > 0} {
        lappend ::tree_drivers [get_full_name $driver]
      }
      foreach load $loads {
        set name [get_full_name $load]
        if {[info exists ::parent($name)]} {
          continue
        }
        set ::parent($name) $driver
        set inst [sta::Pin_instance $load]
        set kind [cell_kind $inst]
        set port [sta::Pin_liberty_port $load]
        set ::kind_of($name) $kind
        if {$kind eq "sink"} {
          if {[get_property $port is_register_clock]} {
            lappend sinks $load
            lappend tree $load
          } else {
            lappend data_pins $load
          }
          continue
        }
        if {$kind eq "gate" && ![get_property $port is_clock]} {
          lappend data_pins $load
          continue
        }
        if {$kind eq "gate"} {
          lappend gates $inst
        }
        lappend tree $load
        foreach output [get_pins -of_objects $inst -filter "direction==output"] {
          set ::parent([get_full_name $output]) $load
          set ::kind_of([get_full_name $output]) $kind
          lappend tree $output
          lappend queue $output
        }
      }
    }
    return [list $tree $sinks $data_pins $gates]
  }

  proc rise_arrival {pin {analysis max}} {
    set value [get_property $pin arrival_${analysis}_rise]
    if {![string is double -strict $value] || abs($value) > 1e20} {
      return ""
    }
    return $value
  }

  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set without_parasitics [dict create]
  foreach line [split [sta::redirect_string_end] \n] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
      dict set without_parasitics $name 1
    }
  }

  # CLOCKS
  set tree_drivers {}
  set results [dict create mode $mode corner $corner parasitics $parasitics]
  set lifted {}
  foreach clock [all_clocks] {
    if {[sta::Clock_is_virtual $clock]} {
      continue
    }
    set clock_name [get_name $clock]
    set sources [sta::Clock_sources $clock]
    if {[llength $sources] != 1} {
      fail_now "clock $clock_name has [llength $sources] sources, expected one port"
    }
    set source [lindex $sources 0]
    lassign [trace_tree $source] tree sinks data_pins gates

    # Every driver of the tree must have parasitics, or a SPEF of another database would pass unnoticed.
    set unannotated {}
    foreach name $::tree_drivers {
      if {[dict exists $without_parasitics $name]} {
        lappend unannotated $name
      }
    }
    if {[llength $unannotated] > 0} {
      fail_now "[llength $unannotated] clock tree drivers without parasitics, first [lindex $unannotated 0]"
    }

    # OpenSTA passes no rising edge through an ICG whose enable or test enable is held at 1, so its flops would
    # have no arrival in shift. Lift the mode's case value on the port that holds it, because an open gate
    # has the same delay as a free one and nothing else on the clock path depends on that port.
    foreach gate $gates {
      foreach pin [get_pins -of_objects $gate -filter "direction==input"] {
        if {[get_property [sta::Pin_liberty_port $pin] is_clock] || [sta::pin_sim_logic_value $pin] ne "1"} {
          continue
        }
        set start [net_driver $pin]
        while {![sta::Pin_is_top_level_port $start]} {
          set inst [sta::Pin_instance $start]
          if {[cell_kind $inst] ne "buffer"} {
            fail_now "enable [get_full_name $pin] is held at 1 by [get_full_name $start], not by a port"
          }
          set start [net_driver [lindex [get_pins -of_objects $inst -filter "direction==input"] 0]]
        }
        set port_name [get_full_name $start]
        if {[lsearch -exact $lifted $port_name] < 0} {
          unset_case_analysis [get_ports $port_name]
          lappend lifted $port_name
        }
      }
    }

    # Insertion and skew
    # Arrivals count from the edge at the port, so the delay of the port's driving cell falls in the first segment.
    set origin [rise_arrival $source]
    if {$origin eq ""} {
      fail_now "no arrival at the source of $clock_name"
    }
    set latest ""
    set earliest ""
    set early ""
    set missing {}
    foreach sink $sinks {
      set arrival [rise_arrival $sink]
      if {$arrival eq ""} {
        lappend missing [get_full_name $sink]
        continue
      }
      set early_arrival [rise_arrival $sink min]
      if {$early_arrival eq ""} {
        lappend missing [get_full_name $sink]
        continue
      }
      set early_insertion [expr {$early_arrival - [rise_arrival $source min]}]
      if {$early eq "" || $early_insertion < $early} {
        set early $early_insertion
      }
      set insertion [expr {$arrival - $origin}]
      if {$latest eq "" || $insertion > [lindex $latest 0]} {
        set latest [list $insertion $sink]
      }
      if {$earliest eq "" || $insertion < [lindex $earliest 0]} {
        set earliest [list $insertion $sink]
      }
    }
    set entry [dict create sinks [llength $sinks] gates [llength $gates] \
      missing [llength $missing] missing_examples [lrange $missing 0 4] \
      data_pins [llength $data_pins] data_examples [lmap pin [lrange $data_pins 0 4] {get_full_name $pin}]]

    # Worst sink by segment
    if {$latest ne ""} {
      lassign $latest insertion worst
      dict set entry max $insertion
      dict set entry max_sink [get_full_name $worst]
      dict set entry min [lindex $earliest 0]
      dict set entry min_sink [get_full_name [lindex $earliest 1]]
      dict set entry early $early
      set path {}
      for {set pin $worst} {$pin ne ""} {set pin $::parent([get_full_name $pin])} {
        set path [linsert $path 0 $pin]
      }
      set root_output ""
      set gate_input ""
      set gate_output ""
      set last_driver $source
      foreach pin $path {
        set name [get_full_name $pin]
        set kind $::kind_of($name)
        set driver [sta::Pin_is_driver $pin]
        if {$kind eq "buffer" && $driver && $root_output eq ""} {
          set root_output $pin
        }
        if {$kind eq "gate" && !$driver} {
          set gate_input $pin
        }
        if {$kind eq "gate" && $driver} {
          set gate_output $pin
        }
        if {$driver && $pin ne $worst} {
          set last_driver $pin
        }
      }
      set sink_arrival [rise_arrival $worst]
      set root_arrival [expr {$root_output eq "" ? $origin : [rise_arrival $root_output]}]
      if {$gate_input ne ""} {
        set trunk_end [rise_arrival $gate_input]
        set gate_end [rise_arrival $gate_output]
      } else {
        set trunk_end [rise_arrival $last_driver]
        set gate_end $trunk_end
      }
      dict set entry segments [list \
        [expr {$root_arrival - $origin}] \
        [expr {$trunk_end - $root_arrival}] \
        [expr {$gate_end - $trunk_end}] \
        [expr {$sink_arrival - $gate_end}]]
      dict set entry worst_gate [expr {$gate_input eq "" ? "none" : [get_full_name [sta::Pin_instance $gate_input]]}]
    }

    # Slew at every tree pin
    set limit ""
    foreach call $::clock_path_limits {
      set value ""
      set edges {rise fall}
      set names {}
      foreach word $call {
        switch -- $word {
          -clock_path {}
          -rise { set edges rise }
          -fall { set edges fall }
          default {
            if {$value eq "" && [string is double -strict $word]} {
              set value $word
              continue
            }
            foreach object $word {
              if {[sta::object_type $object] ne "Clock"} {
                fail_now "set_max_transition -clock_path on a [sta::object_type $object], expected clocks"
              }
              lappend names [get_name $object]
            }
          }
        }
      }
      if {$value eq ""} {
        fail_now "set_max_transition -clock_path without a value: $call"
      }
      if {[lsearch -exact $names $clock_name] < 0} {
        continue
      }
      foreach edge $edges {
        if {![dict exists $limit $edge] || $value < [dict get $limit $edge]} {
          dict set limit $edge $value
        }
      }
    }
    dict set entry tree_pins [llength $tree]
    dict set entry slew_limit $limit
    set worst_slew ""
    set over 0
    foreach pin $tree {
      foreach edge {rise fall} {
        set slew [get_property $pin slew_max_$edge]
        if {![string is double -strict $slew]} {
          fail_now "no $edge slew at [get_full_name $pin]"
        }
        if {$worst_slew eq "" || $slew > [lindex $worst_slew 0]} {
          set worst_slew [list $slew [get_full_name $pin] $edge]
        }
        if {[dict exists $limit $edge] && $slew > [dict get $limit $edge]} {
          incr over
          if {$over <= 5} {
            dict lappend entry slew_examples [format "%s %s %.1f" [get_full_name $pin] $edge $slew]
          }
        }
      }
    }
    dict set entry slew_worst $worst_slew
    dict set entry slew_over $over
    dict set results clocks $clock_name $entry
  }
  dict set results lifted $lifted

  set stream [open $result_file w]
  puts $stream $results
  close $stream
  exit 0
}

# SETTINGS
set database [file normalize [require_env CLOCK_DB]]
set report_file [file normalize [require_env CLOCK_REPORT]]
set modes [env_or CLOCK_MODES "func constraints/func.sdc shift constraints/shift.sdc"]
set skew_limit [env_or CLOCK_SKEW_LIMIT 80]
set corners [require_env CORNERS]
set report_dir [file dirname $report_file]
file mkdir $report_dir

# SPEF for every corner or for none
set spef_count 0
foreach corner $corners {
  if {[env_or SPEF_[string toupper $corner] ""] ne ""} {
    incr spef_count
  }
}
if {$spef_count != 0 && $spef_count != [llength $corners]} {
  fail_now "SPEF given for $spef_count of [llength $corners] corners"
}

# SEGMENT BUDGET
# The budget is read from the specification's clock tree table, so that it stands in one place.
set budget [dict create]
set stream [open doc/spec.rst r]
set spec_lines [split [read $stream] \n]
close $stream
set start [lsearch -regexp $spec_lines {^Clock tree\s*$}]
if {$start < 0} {
  fail_now "no Clock tree section in doc/spec.rst"
}
set row {}
foreach line [lrange $spec_lines [expr {$start + 2}] end] {
  if {[regexp {^[=~^-]{4,}\s*$} $line]} {
    break
  }
  if {[regexp {^\s*\* - (.*)$} $line -> cell]} {
    set row [list [string trim $cell]]
  } elseif {[regexp {^\s+- (.*)$} $line -> cell] && [llength $row] > 0} {
    lappend row [string trim $cell]
    if {[llength $row] == 3 && [string is integer -strict [lindex $row 2]]} {
      dict set budget [lindex $row 0] [lindex $row 2]
    }
  }
}
foreach name {"Pin to root buffer" "Trunk" "Region gate" "Region subtree" "Stage gate" "Leaf" Total} {
  if {![dict exists $budget $name]} {
    fail_now "no budget line '$name' in the clock tree table of doc/spec.rst"
  }
}

# The measured trunk runs from the root buffer to the last gate's input, so it holds the region gate and its
# subtree, and the measured gate is the stage gate.
dict set budget "Trunk to stage gate" [expr {[dict get $budget Trunk] + [dict get $budget "Region gate"] + \
  [dict get $budget "Region subtree"]}]
set segment_names {"Pin to root buffer" "Trunk to stage gate" "Stage gate" "Leaf"}
set insertion_limit [env_or CLOCK_INSERTION_LIMIT [dict get $budget Total]]

# MEASUREMENT
# Each mode and corner gets its own session, because the SDC of one mode cannot be removed from a session.
set results [dict create]
foreach {mode sdc} $modes {
  foreach corner $corners {
    set result_file [file join $report_dir clock_${mode}_${corner}.dict]
    set log_file [file join $report_dir clock_${mode}_${corner}.log]
    file delete $result_file
    set ::env(CLOCK_WORKER) [list $mode $sdc $corner $result_file]
    set status [catch {exec openroad -no_init -no_splash -exit [info script] >& $log_file} message]
    unset ::env(CLOCK_WORKER)
    if {$status != 0 || ![file exists $result_file]} {
      set reason "session failed"
      set stream [open $log_file r]
      foreach line [split [read $stream] \n] {
        if {[regexp {^(ERROR|Error|\[ERROR)} $line]} {
          set reason $line
        }
      }
      close $stream
      dict set results $mode $corner error "$reason (see [file tail $log_file])"
      continue
    }
    set stream [open $result_file r]
    dict set results $mode $corner [string trim [read $stream]]
    close $stream
  }
}

# VERDICT
set lines {}
set failures 0
proc add {text} {
  lappend ::lines $text
}

add "Clock insertion and skew, late rise arrivals from the clock port (ps)"
add "Skew is the latest minus the earliest sink, both late. The early column is the earliest sink with early derates."
add "Database: $database"
add [format "Limits: insertion %s ps, skew %s ps" $insertion_limit $skew_limit]
add ""
add [format "%-6s %-6s %-9s %6s %6s %8s %8s %7s %8s  %s" mode corner clock sinks gates "max" "min" skew early result]
set details {}
foreach {mode sdc} $modes {
  foreach corner $corners {
    set result [dict get $results $mode $corner]
    if {[dict exists $result error]} {
      add [format "%-6s %-6s %-9s %s" $mode $corner - "FAIL [dict get $result error]"]
      incr failures
      continue
    }
    if {![dict exists $result clocks]} {
      add [format "%-6s %-6s %-9s %s" $mode $corner - "FAIL no clock found"]
      incr failures
      continue
    }
    dict for {clock entry} [dict get $result clocks] {
      set problems {}
      if {[dict get $entry sinks] == 0 || ![dict exists $entry max]} {
        lappend problems "no sink with an arrival"
      }
      if {[dict get $entry missing] > 0} {
        lappend problems "[dict get $entry missing] sinks without arrival"
      }
      if {[dict get $entry data_pins] > 0} {
        lappend problems "clock reaches [dict get $entry data_pins] data pins"
      }
      if {[dict exists $entry max]} {
        set skew [expr {[dict get $entry max] - [dict get $entry min]}]
        if {[dict get $entry max] > $insertion_limit} {
          lappend problems "insertion"
        }
        if {$skew > $skew_limit} {
          lappend problems "skew"
        }
        set figures [format "%8.1f %8.1f %7.1f %8.1f" [dict get $entry max] [dict get $entry min] $skew \
          [dict get $entry early]]
      } else {
        set figures [format "%8s %8s %7s %8s" - - - -]
      }
      set verdict pass
      if {[llength $problems] > 0} {
        set verdict "FAIL [join $problems {, }]"
        incr failures
      }
      add [format "%-6s %-6s %-9s %6d %6d %s  %s" $mode $corner $clock [dict get $entry sinks] \
        [dict get $entry gates] $figures $verdict]
      dict set details $mode $corner $clock $entry
    }
  }
}

add ""
add "Worst sink by segment against the specification's budget (ps, * over budget)"
add [format "%-6s %-6s %-9s %8s %8s %8s %8s %8s  %s" mode corner clock root trunk gate leaf total "sink (gate)"]
set row [format "%-23s" budget]
foreach name $segment_names {
  append row [format " %8s" [dict get $budget $name]]
}
add [append row [format " %8s" $insertion_limit]]
dict for {mode by_corner} $details {
  dict for {corner by_clock} $by_corner {
    dict for {clock entry} $by_clock {
      if {![dict exists $entry segments]} {
        continue
      }
      set row [format "%-6s %-6s %-9s" $mode $corner $clock]
      foreach name $segment_names value [dict get $entry segments] {
        set mark [expr {$value > [dict get $budget $name] ? "*" : " "}]
        append row [format " %7.1f%s" $value $mark]
      }
      append row [format " %7.1f   %s (%s)" [dict get $entry max] [dict get $entry max_sink] [dict get $entry worst_gate]]
      add $row
    }
  }
}

add ""
add "Clock-path slew at every pin of the tree, late slew (ps)"
add [format "%-6s %-6s %-9s %6s %7s %8s  %s" mode corner clock pins limit worst result]
dict for {mode by_corner} $details {
  dict for {corner by_clock} $by_corner {
    dict for {clock entry} $by_clock {
      set limit [dict get $entry slew_limit]
      lassign [dict get $entry slew_worst] worst_slew worst_pin worst_edge
      if {[dict size $limit] == 0} {
        set limit_text none
        set verdict "no -clock_path limit in the SDC"
      } else {
        set limit_text [join [lsort -unique [dict values $limit]] /]
        set verdict pass
        if {[dict get $entry slew_over] > 0} {
          set verdict "FAIL [dict get $entry slew_over] pin edges over"
          incr failures
        }
      }
      add [format "%-6s %-6s %-9s %6d %7s %8.1f  %s (%s %s)" $mode $corner $clock [dict get $entry tree_pins] \
        $limit_text $worst_slew $verdict $worst_pin $worst_edge]
      if {[dict exists $entry slew_examples]} {
        foreach example [dict get $entry slew_examples] {
          add "    $example"
        }
      }
    }
  }
}

add ""
foreach {mode sdc} $modes {
  foreach corner $corners {
    set result [dict get $results $mode $corner]
    if {[dict exists $result parasitics]} {
      set note "$mode $corner: parasitics [dict get $result parasitics]"
      if {[llength [dict get $result lifted]] > 0} {
        append note ", case value lifted on [join [dict get $result lifted] { }] (ICG held open)"
      }
      add $note
    }
    if {[dict exists $result clocks]} {
      dict for {clock entry} [dict get $result clocks] {
        foreach key {missing_examples data_examples} {
          foreach pin [dict get $entry $key] {
            add "$mode $corner $clock [string map {_examples {}} $key]: $pin"
          }
        }
      }
    }
  }
}
add ""
if {$failures > 0} {
  add "CLOCK FAIL ($failures)"
} else {
  add "CLOCK PASS"
}

set stream [open $report_file w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
exit [expr {$failures > 0}]
