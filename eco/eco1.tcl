read_db $::env(BASE_DB)
source flow/libraries.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(CTS_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUSTMENT_M2)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc fail {message} {
  utl::error FLW 501 "ECO 1: $message"
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName] has no net on $pin"
  }
  return [$iterm getNet]
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc find_one {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc net_pins {} {
  global block
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      set pins {}
      foreach iterm [$net getITerms] {
        lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      foreach bterm [$net getBTerms] {
        lappend pins [list PIN [$bterm getName]]
      }
      dict set nets [$net getName] [lsort $pins]
    }
  }
  return $nets
}

set start_nets [net_pins]
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [master_of $inst] [$inst getOrient]]
}

# DIVIDER QUERIES
proc quotient_flop {bit} {
  return [find_one "u_ratio_div/quotient\\\\\\\[$bit\\\\\\\]*"]
}

proc query_qn {bit} {
  return [input_net_of_output [quotient_flop $bit] QN]
}

proc input_net_of_output {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName] has no net on $pin"
  }
  return [$iterm getNet]
}

# The ratio bit leaves the divider through an inverter of the hold-buffered QN. The floor gate takes the inverter's
# place on the history's side, and the inverter stays with its input on its old net.
proc ratio_net {bit} {
  global block
  set net [$block findNet "div_ratio\\\[$bit\\\]"]
  if {$net eq "NULL"} {
    fail "no net div_ratio\[$bit\]"
  }
  return $net
}

proc query_ratio_in {bit} {
  set source [driver [ratio_net $bit]]
  if {$source eq "NULL" || ![string match INV* [master_of [$source getInst]]]} {
    fail "div_ratio\[$bit\] is not driven by an inverter"
  }
  set net [input_net [$source getInst] A]
  set quotient [query_qn $bit]
  set trace $net
  while {$trace ne $quotient} {
    set source [driver $trace]
    if {$source eq "NULL" || ![string match BUF* [master_of [$source getInst]]]} {
      fail "the inverter of div_ratio\[$bit\] does not read quotient bit $bit"
    }
    set trace [input_net [$source getInst] A]
  }
  return $net
}

proc query_history {bit} {
  set loads {}
  foreach iterm [[ratio_net $bit] getITerms] {
    if {![$iterm isOutputSignal] && [string match u_history/* [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    fail "div_ratio\[$bit\] has no load in the history"
  }
  return $loads
}

# RING NODE QUERIES
# The decode nets are found by what they compute: AND cells, through buffers, of the address flops' QN outputs.
proc address_qn {bit} {
  return [input_net_of_output [find_one "u_ring_node/address\\\\\\\[$bit\\\\\\\]*"] QN]
}

proc through_buffers {net} {
  while {1} {
    set source [driver $net]
    if {$source eq "NULL" || ![string match BUF* [master_of [$source getInst]]]} {
      return $net
    }
    set net [input_net [$source getInst] A]
  }
}

proc and_cover {net} {
  set net [through_buffers $net]
  if {[dict exists $::address_bits [$net getName]]} {
    return [list [dict get $::address_bits [$net getName]]]
  }
  set source [driver $net]
  if {$source eq "NULL" || ![regexp {^AND[234]x} [master_of [$source getInst]]]} {
    return {}
  }
  set cover {}
  foreach iterm [[$source getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set part [and_cover [$iterm getNet]]
      if {$part eq ""} {
        return {}
      }
      lappend cover {*}$part
    }
  }
  return [lsort -integer -unique $cover]
}

set address_bits [dict create]
for {set bit 0} {$bit < 8} {incr bit} {
  dict set address_bits [[address_qn $bit] getName] $bit
}

proc decode_net {bits} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {![string match u_ring_node/* [$inst getName]] || ![regexp {^AND[234]x} [master_of $inst]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [and_cover [$iterm getNet]] eq $bits} {
        lappend found [$iterm getNet]
      }
    }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] decode nets of address bits $bits"
  }
  return [lindex $found 0]
}

proc query_id_low {} {
  return [decode_net {1 2}]
}

proc query_id_high {} {
  return [decode_net {0 3 4 5 6 7}]
}

# Bit 0 of the read value ORs the ID decode (address bits 2:1 zero) with GAIN's bit 0 (bits 2:1 set), under the
# decode of the other address bits, in one OA21.
proc query_id_term_pin {} {
  set found {}
  foreach iterm [[query_id_low] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match OA21x* [master_of $inst]] && \
        [[$iterm getMTerm] getName] in {A1 A2} && [input_net $inst B] eq [query_id_high]} {
      lappend found $iterm
    }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] read terms take the ID decode"
  }
  return [lindex $found 0]
}

# Bit N of the response flop is an OA21 of the forwarded byte and the qualified read value. The read value is the
# OA21 at its A2, whose A1 and A2 are the read multiplexer's two halves.
proc read_gate {bit} {
  set flop [find_one "u_ring_node/out_data\\\\\\\[$bit\\\\\\\]*"]
  set response [driver [input_net $flop D]]
  if {$response eq "NULL" || ![string match OA21x* [master_of [$response getInst]]]} {
    fail "response bit $bit is not an OA21"
  }
  set read [driver [input_net [$response getInst] A2]]
  if {$read eq "NULL" || ![string match OA21x* [master_of [$read getInst]]]} {
    fail "the read value of bit $bit is not an OA21"
  }
  return [$read getInst]
}

proc query_read_term {bit} {
  return [input_net [read_gate $bit] A1]
}

proc query_read_pin {bit} {
  return [list [[read_gate $bit] findITerm A1]]
}

proc query_new {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "no gate makes $name"
  }
  return $net
}

proc query {spec} {
  return [query_[lindex $spec 0] {*}[lrange $spec 1 end]]
}

# GATE LIST
set gates {}
set ties {}
proc eco1_gate {name function inputs output loads} {
  lappend ::gates [list $name $function $inputs $output $loads]
}
proc eco1_tie {name pin} {
  lappend ::ties [list $name $pin]
}
source eco/eco1_gates.tcl

# SPARE GROUPS
# Group N is spare_N_tie with the net spare_N_low and the cells spare_N_0 onwards.
set spares [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(\d+)$} [$inst getName] -> group]} {
    dict lappend spares [master_of $inst] $inst
  }
}

# Master and the logical input on each of its pins, for each function
set forms {
  NAND2 {
    NAND2x1_ASAP7_75t_R {A A B B}
    OAI22x1_ASAP7_75t_R {A1 A A2 A B1 B B2 B}
    AOI22x1_ASAP7_75t_R {A1 A A2 B B1 A B2 B}
  }
  NOR2 {
    NOR2x1_ASAP7_75t_R {A A B B}
    AOI22x1_ASAP7_75t_R {A1 A A2 A B1 B B2 B}
    OAI22x1_ASAP7_75t_R {A1 A A2 B B1 A B2 B}
  }
  OAI22 {
    OAI22x1_ASAP7_75t_R {A1 A1 A2 A2 B1 B1 B2 B2}
  }
  INV {
    INVx2_ASAP7_75t_R {A A}
  }
  BUF {
    BUFx4_ASAP7_75t_R {A A}
  }
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The router follows every change from here on.
global_route -start_incremental

# NEW NETS
foreach gate $gates {
  lassign $gate name function inputs output
  if {[$block findNet $output] ne "NULL"} {
    fail "net $output exists already"
  }
  [odb::dbNet_create $block $output] setSigType SIGNAL
}

# TARGETS
# Each gate goes to the nearest free spare of a fitting master, from the middle of the existing pins that it joins.
# A gate that joins only new nets aims at the middle of the gates it joins.
set resolved [dict create]
set targets [dict create]
foreach gate $gates {
  lassign $gate name function inputs output loads
  set points {}
  set inputs_resolved {}
  foreach {pin spec} $inputs {
    set net [query $spec]
    dict set inputs_resolved $pin $net
    if {[lindex $spec 0] ne "new"} {
      set source [driver $net]
      if {$source ne "NULL"} {
        lappend points [center [$source getInst]]
      }
    }
  }
  set load_pins {}
  if {$loads ne ""} {
    set load_pins [query $loads]
    foreach iterm $load_pins {
      lappend points [center [$iterm getInst]]
    }
  }
  dict set resolved $name [list $inputs_resolved $load_pins]
  if {[llength $points] > 0} {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    dict set targets $name [list $x $y]
  }
}
foreach gate $gates {
  lassign $gate name function inputs output
  if {[dict exists $targets $name]} {
    continue
  }
  set points {}
  foreach other $gates {
    lassign $other other_name other_function other_inputs other_output
    if {![dict exists $targets $other_name]} {
      continue
    }
    set joined [expr {[lsearch -exact [lmap {pin spec} $other_inputs {lindex $spec 1}] $output] >= 0}]
    foreach {pin spec} $inputs {
      if {[lindex $spec 0] eq "new" && [lindex $spec 1] eq $other_output} {
        set joined 1
      }
    }
    if {$joined} {
      lappend points [dict get $targets $other_name]
    }
  }
  if {[llength $points] == 0} {
    fail "gate $name joins nothing placed"
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  dict set targets $name [list $x $y]
}

# CHOICE
set used [dict create]
set choices [dict create]
foreach gate $gates {
  lassign $gate name function
  lassign [dict get $targets $name] x y
  set best ""
  set best_distance 0
  foreach {master form} [dict get $forms $function] {
    if {![dict exists $spares $master]} {
      continue
    }
    foreach inst [dict get $spares $master] {
      if {[dict exists $used [$inst getName]]} {
        continue
      }
      lassign [center $inst] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $inst $form]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    fail "no free spare for gate $name ($function)"
  }
  dict set used [[lindex $best 0] getName] $name
  dict set choices $name [list {*}$best $best_distance]
}

# REWIRING
# Only the chosen spares and their groups' tie nets lose dont_touch. Each spare input leaves the tie net for the
# gate's input, and the loads move from the old net to the gate's output.
set report [open $::env(REPORTS)/eco1_spares.txt w]
puts $report [format "%-20s %-8s %-16s %-22s %6s %10s" gate function spare master group distance]
foreach gate $gates {
  lassign $gate name function inputs output
  lassign [dict get $choices $name] inst form distance
  lassign [dict get $resolved $name] inputs_resolved load_pins
  regexp {^spare_(\d+)_} [$inst getName] -> group
  set tie_net [$block findNet spare_${group}_low]
  $inst setDoNotTouch 0
  $tie_net setDoNotTouch 0
  foreach {pin input} $form {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne $tie_net} {
      fail "[$inst getName]/$pin is not on its tie net"
    }
    $iterm disconnect
    $iterm connect [dict get $inputs_resolved $input]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect [$block findNet $output]
    }
  }
  foreach iterm $load_pins {
    $iterm disconnect
    $iterm connect [$block findNet $output]
  }
  puts $report [format "%-20s %-8s %-16s %-22s %6s %8.1f um" $name $function [$inst getName] [master_of $inst] \
    $group [expr {double($distance) / $dbu}]]
}

foreach tie $ties {
  lassign $tie name spec
  set iterm [query $spec]
  set best ""
  set best_distance 0
  lassign [center [$iterm getInst]] x y
  foreach net [$block getNets] {
    if {![regexp {^spare_(\d+)_low$} [$net getName] -> group]} {
      continue
    }
    lassign [center [$block findInst spare_${group}_tie]] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $best setDoNotTouch 0
  $iterm disconnect
  $iterm connect $best
  puts $report [format "%-20s %-8s %-16s %-22s %6s %8.1f um" $name TIE [[[driver $best] getInst] getName] TIELOx1_ASAP7_75t_R \
    [regsub {^spare_(\d+)_low$} [$best getName] {\1}] [expr {double($best_distance) / $dbu}]]
  dict set used [[[driver $best] getInst] getName] $name
}
close $report
puts [exec cat $::env(REPORTS)/eco1_spares.txt]
set stream [open $::env(REPORTS)/eco1_spares_used.txt w]
puts $stream [join [lsort [dict keys $used]] "\n"]
close $stream

foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# FREED CELLS
# A cell whose output lost every load keeps its inputs on their old nets.
set freed {}
foreach gate $gates {
  lassign $gate name function inputs output loads
  if {[lindex $loads 0] eq "history"} {
    set source [driver [ratio_net [lindex $loads 1]]]
    set remaining [expr {[llength [[ratio_net [lindex $loads 1]] getITerms]] - 1}]
    if {$remaining == 0} {
      lappend freed [[$source getInst] getName]
    }
  }
}
puts "ECO 1: [dict size $used] spare cells used, [llength $freed] cells left without a load: $freed"

# REROUTE
# Only nets whose pins changed lose their wires. Fill, every other wire and every cell stay.
set touched {}
dict for {name pins} [net_pins] {
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne $pins} {
    lappend touched [$block findNet $name]
  }
}
set moved 0
dict for {name start} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst getLocation] ne [lindex $start 0] || [master_of $inst] ne [lindex $start 1]} {
    incr moved
  }
}
if {$moved > 0 || [llength [$block getInsts]] != [dict size $start_cells]} {
  fail "$moved cells moved or changed, [expr {[llength [$block getInsts]] - [dict size $start_cells]}] added"
}
set stream [open $::env(REPORTS)/eco1_touched.txt w]
foreach net $touched {
  puts $stream [$net getName]
}
close $stream
puts "ECO 1: [llength $touched] nets touched"

if {[info exists ::env(ECO1_DRY)]} {
  exit
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS)/eco1_congestion.rpt

# An incremental route can stop on a pin without an access point (DRT-1231), on a net that was not touched. That
# net's wire is destroyed too and the route runs again.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -droute_end_iter $::env(DRT_END_ITERATION) \
      -output_drc $::env(REPORTS)/eco1_drc.rpt \
      -verbose 1
  } message options]
  set route_log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  puts "ECO 1 route attempt $attempt: $message"
  puts [dict get $options -errorinfo]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {[llength $pins] == 0 || $attempt >= 3} {
    write_db $::env(RESULTS)/5_4_eco_stopped.odb
    fail "the route stopped, database written to 5_4_eco_stopped.odb"
  }
  foreach {line pin} $pins {
    set iterm [$block findITerm [string map {\\ {}} $pin]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
      odb::dbWire_destroy [[$iterm getNet] getWire]
    }
  }
  puts "ECO 1 route attempt $attempt stopped on [expr {[llength $pins] / 2}] pins without access, routing again"
}

write_db $::env(RESULTS)/5_4_eco.odb
if {![design_is_routed]} {
  fail "unrouted nets remain"
}
