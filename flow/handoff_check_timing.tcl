# NETLIST, PARASITICS AND CONSTRAINTS
source $::env(PLATFORM_TCL)
suppress_message STA 1111
suppress_message STA 1140
set corner $::env(HANDOFF_CORNER)
foreach file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $file
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(HANDOFF_SPEF)

# UNANNOTATED DRIVERS
# A driver without parasitics is timed with no wire at all, so each one must be a tie cell output or drive nothing.
# The set is taken from the graph and must equal the list of report_parasitic_annotation, which is read strictly.
proc driver_pins {instance} {
  set pins {}
  set iter [$instance pin_iterator]
  while {[$iter has_next]} {
    set pin [$iter next]
    if {[sta::Pin_is_driver $pin]} {
      lappend pins $pin
    }
  }
  $iter finish
  return $pins
}

# Names are compared without escapes, because the report escapes the divider inside flat names and
# get_full_name does not.
set drivers {}
foreach pin [driver_pins [sta::top_instance]] {
  dict set drivers [string map {\\ {}} [get_full_name $pin]] $pin
}
foreach instance [sta::network_leaf_instances] {
  foreach pin [driver_pins $instance] {
    dict set drivers [string map {\\ {}} [get_full_name $pin]] $pin
  }
}
if {![dict size $drivers]} {
  error "No driver pins found in the netlist"
}

set scene [sta::cmd_scene]
set unannotated {}
dict for {name pin} $drivers {
  if {![sta::parasitics_annotated $pin $scene]} {
    lappend unannotated $name
  }
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]

set listed {}
set partial {}
set section none
foreach line [split [string trimright $report \n] \n] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count] && $section eq "none"} {
    set section unannotated
    set unannotated_count $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count] && $section eq "unannotated"} {
    set section partial
    set partial_count $count
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section eq "unannotated"} {
    lappend listed [string map {\\ {}} $name]
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section eq "partial"} {
    dict set partial [string map {\\ {}} $name] {}
  } elseif {[regexp {^  (\S+)$} $line -> name] && [dict size $partial]} {
    dict lappend partial [lindex [dict keys $partial] end] $name
  } else {
    error "Unparsed line in report_parasitic_annotation: '$line'"
  }
}
if {$section ne "partial"} {
  error "report_parasitic_annotation printed no [expr {$section eq "none" ? "unannotated" : "partially unannotated"}] driver count"
}
if {[llength $listed] != $unannotated_count || [dict size $partial] != $partial_count} {
  error "report_parasitic_annotation lists [llength $listed] of $unannotated_count unannotated and\
    [dict size $partial] of $partial_count partially unannotated drivers"
}
if {[lsort $listed] ne [lsort $unannotated]} {
  error "report_parasitic_annotation lists [llength $listed] unannotated drivers, the graph has [llength $unannotated]"
}

# Tie cells are accepted whether or not the router left their nets with parasitics, and spare cells have outputs
# without a net.
set accepted {}
set rejected 0
foreach name [concat $unannotated [dict keys $partial]] {
  if {![dict exists $drivers $name]} {
    error "report_parasitic_annotation names $name, which is not a driver of the netlist"
  }
  set pin [dict get $drivers $name]
  if {[$pin is_top_level_port]} {
    set cell "input port"
    set net [[$pin term] net]
  } else {
    set cell [get_name [[$pin instance] cell]]
    set net [$pin net]
  }
  if {$net eq "NULL"} {
    set loads 0
  } else {
    set loads [llength [sta::net_load_pins $net]]
  }
  set kind [expr {[dict exists $partial $name] ? "partially unannotated" : "unannotated"}]

  if {[regexp {^TIE(HI|LO)} $cell]} {
    set class "tie cell output"
  } elseif {$net eq "NULL"} {
    set class "unloaded output (no net)"
  } elseif {!$loads} {
    set class "unloaded output (net without loads)"
  } else {
    puts "Rejected $kind driver: $name ($cell) drives net [get_full_name $net] with $loads load[expr {$loads == 1 ? "" : "s"}]"
    if {[dict exists $partial $name]} {
      foreach load [dict get $partial $name] {
        puts "  no parasitics to $load"
      }
    }
    incr rejected
    continue
  }
  puts "Accepted $kind driver: $name ($cell), $class"
  dict incr accepted "$class|$cell"
}

puts "Unannotated drivers by class: [llength $unannotated] unannotated, [dict size $partial] partially unannotated"
foreach key [lsort [dict keys $accepted]] {
  lassign [split $key |] class cell
  puts [format "  %-36s %-24s %5d" $class $cell [dict get $accepted $key]]
}
if {$rejected} {
  error "$rejected driver[expr {$rejected == 1 ? "" : "s"}] without parasitics, neither a tie cell output nor unloaded"
}
puts "Every driver without parasitics is a tie cell output or unloaded"

read_sdc $::env(HANDOFF_SDC)
report_worst_slack -max
report_worst_slack -min

set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}
if {[info exists ::env(HANDOFF_PORTS)]} {
  set file [open $::env(HANDOFF_PORTS) w]
  dict for {name direction} $ports {
    puts $file "$name $direction"
  }
  close $file
}

# TIMING MODEL
# Every port of the netlist must be a pin of the model with the same direction, and the model may have no other pin.
# A bus is listed both as a whole and bit by bit, and only its bits count.
set library $::env(HANDOFF_LIBRARY)
read_liberty $::env(HANDOFF_LIBERTY)
set pins {}
foreach pin [get_lib_pins $library/$::env(DESIGN_NAME)/*] {
  dict set pins [get_full_name $pin] [get_property $pin direction]
}
foreach name [dict keys $pins] {
  if {[llength [dict keys $pins "$name\\\[*"]]} {
    dict unset pins $name
  }
}

set faults 0
dict for {name direction} $ports {
  if {![dict exists $pins $name]} {
    puts "Missing from $library: $name ($direction)"
    incr faults
  } elseif {[dict get $pins $name] ne $direction} {
    puts "Wrong direction in $library: $name is [dict get $pins $name], the netlist has $direction"
    incr faults
  }
}
dict for {name direction} $pins {
  if {![dict exists $ports $name]} {
    puts "Not a port of the netlist: $library pin $name ($direction)"
    incr faults
  }
}
if {$faults} {
  error "$library does not match the netlist's ports ($faults fault[expr {$faults == 1 ? "" : "s"}])"
}
puts "$library matches the netlist: [dict size $ports] ports, each with its direction"
