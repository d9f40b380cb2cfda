read_db $::env(HANDOFF_DB)
source flow/libraries.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}

set mode $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# REFERENCE PINS
# The budgets count from the mean clock arrival. Each clock gets the clock pin of the register nearest that mean at
# both corners, named outright so that the written file needs no helper of the flow.
set reference {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  set pin [lindex $words [expr {[lsearch $words -reference_pin] + 1}]]
  set means {}
  foreach corner $::env(CORNERS) {
    lappend means [format "%.1f ps at %s" [mean_clock_arrival $name $corner] $corner]
  }
  dict set reference $name pin [get_full_name $pin]
  dict set reference $name means [join $means ", "]
  puts "$mode $name: reference [get_full_name $pin], mean arrival [join $means ", "]"
}

# REWRITE
# The mode's SDC runs again in an interpreter of its own, where every query returns its own text and every timing
# command is written out with its arguments substituted. Comments go along with the commands that follow them.
set written {}
set action none

proc query {command args} {
  if {[llength $args]} {
    return "\[$command [list {*}$args]\]"
  }
  return "\[$command\]"
}

proc emit {command args} {
  lappend ::written [join [concat $command $args]]
  set ::action emitted
}

proc drop {args} {
  if {$::action ne "emitted"} {
    set ::action dropped
  }
}

proc reference_pin {clock} {
  set pin [dict get $::reference $clock pin]
  lappend ::written "# Reference for $clock: the register nearest the mean clock arrival ([dict get $::reference $clock means])"
  set ::action emitted
  return [list -clock $clock -reference_pin "\[get_pins [list $pin]\]"]
}

# A driver on a clock port would be counted into every arc of the timing model, and the derates would be applied
# twice at the top level, so both are left to the top level with a note in their place.
proc driver_note {args} {
  lappend ::written "# Input drivers are the top level's. The block was closed with set_driving_cell [join $args]."
  set ::action emitted
}

proc derate_note {args} {
  if {$::derate_noted} {
    drop
    return
  }
  lappend ::written "# Derates are the top level's, so that they are applied once."
  set ::derate_noted 1
  set ::action emitted
}
set derate_noted 0

set writer [interp create -safe]
$writer eval {set ::clock_tree_built 1}
# A safe interpreter has no environment, and the constraints read the core period from it.
$writer eval [list set ::env(CORE_PERIOD) $::env(CORE_PERIOD)]
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_clocks all_inputs all_outputs
                 all_registers} {
  $writer alias $command query $command
}
foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_propagated_clock
                 set_case_analysis set_load set_input_transition set_input_delay set_output_delay set_max_delay
                 set_min_delay set_false_path set_multicycle_path set_clock_groups set_disable_timing
                 set_max_transition set_max_capacitance set_max_fanout} {
  $writer alias $command emit $command
}
$writer alias source drop
$writer alias at_mean_arrival reference_pin
$writer alias set_driving_cell driver_note
$writer alias set_timing_derate derate_note

# A comment block is kept while its commands are written. Block comments above a dropped command go with it, and
# a capitalized section heading goes only when none of its commands is written.
set sdc [open constraints/$mode.sdc]
set lines [split [read $sdc] "\n"]
close $sdc

set output {}
set pending {}
set command ""
foreach line $lines {
  if {$command eq "" && [regexp {^\s*(#.*)?$} $line]} {
    if {[regexp {^# [A-Z][A-Z ]+$} $line]} {
      set pending [lsearch -all -inline -not -regexp $pending {^# [A-Z][A-Z ]+$}]
    }
    lappend pending $line
    continue
  }
  append command $line "\n"
  if {![info complete $command]} {
    continue
  }
  set written {}
  set action none
  $writer eval $command
  set command ""
  switch $action {
    emitted {
      foreach kept $pending {
        if {$kept ne "" || ([llength $output] && [lindex $output end] ne "")} {
          lappend output $kept
        }
      }
      set output [concat $output $written]
      set pending {}
    }
    dropped {
      set pending [lsearch -all -inline -regexp $pending {^(# [A-Z][A-Z ]+)?$}]
    }
  }
}
if {$command ne ""} {
  error "constraints/$mode.sdc ends inside a command"
}
interp delete $writer

set file [open $::env(HANDOFF_SDC) w]
puts $file [join $output "\n"]
close $file
puts "Wrote $::env(HANDOFF_SDC), [llength [lsearch -all -not -regexp $output {^(#.*)?$}]] commands"
