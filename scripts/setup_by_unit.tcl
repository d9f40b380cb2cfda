read_db $::env(UNIT_DB)
source flow/libraries.tcl
if {[info exists ::env(UNIT_CLOCKS_PROPAGATED)]} {
  set ::clock_tree_built 1
}
read_sdc constraints/func.sdc
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
suppress_message STA 1010

# PARASITICS
if {$::env(UNIT_PARASITICS) eq "placement"} {
  estimate_parasitics -placement
} else {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(UNIT_PARASITICS)
  }
}

# UNITS
# A pin's unit is its top-level instance, or the port group for a port.
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return "port:[regsub {\[.*} $name {}]"
  }
  return [lindex [split $name /] 0]
}

# One line for each endpoint under the limit at SS: slack, start unit, end unit, startpoint, endpoint, depth.
set limit [expr {[info exists ::env(UNIT_SLACK_MAX)] ? $::env(UNIT_SLACK_MAX) : 60}]
set stream [open $::env(UNIT_REPORT) w]
set pairs [dict create]
foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $limit -group_path_count 1000000 \
                    -endpoint_path_count 1] {
  # The path's pins run from the endpoint back to the clock source, through the launching register's clock pin.
  set pins [[$path_end path] pins]
  set end [lindex $pins 0]
  set start [lindex $pins end]
  foreach pin [lreverse $pins] {
    if {[get_property $pin is_register_clock]} {
      set start $pin
      break
    }
  }
  set slack [sta::time_sta_ui [$path_end slack]]
  set key "[unit_of $start] -> [unit_of $end]"
  puts $stream [format "%8.2f %-40s %s %s %d" $slack $key [get_full_name $start] [get_full_name $end] \
    [expr {[llength $pins] / 2}]]
  if {![dict exists $pairs $key] || [lindex [dict get $pairs $key] 0] > $slack} {
    dict set pairs $key [list $slack [expr {[dict exists $pairs $key] ? [lindex [dict get $pairs $key] 1] + 1 : 1}]]
  } else {
    dict set pairs $key [list [lindex [dict get $pairs $key] 0] [expr {[lindex [dict get $pairs $key] 1] + 1}]]
  }
}
close $stream

# SUMMARY
puts "Endpoints under $limit ps at SS, by start and end unit: worst slack, count"
set rows {}
dict for {key value} $pairs {
  lappend rows [list {*}$value $key]
}
foreach row [lsort -real -index 0 $rows] {
  puts [format "%8.2f %6d  %s" {*}$row]
}
