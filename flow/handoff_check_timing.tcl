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
report_parasitic_annotation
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
