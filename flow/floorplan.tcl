# DESIGN
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
source flow/libraries.tcl
read_verilog $::env(RESULTS)/1_2_yosys.v
link_design $::env(DESIGN_NAME)
read_sdc constraints/func.sdc
set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5, which has 19.
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5

# CORE SIZE
# The outline is frozen, so a new netlist changes the utilization and never the die.
set margin $::env(CORE_MARGIN)
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)

initialize_floorplan \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# MACROS
# Buffer A sits on the north edge and buffer B on the south edge. Bank 0 of each is flush with the west edge, pins
# east, and bank 1 faces it across the channel, pins west. The history banks take the east corners, pins west.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set west [expr {double([$core xMin]) / $dbu}]
set east [expr {double([$core xMax]) / $dbu}]
set south [expr {double([$core yMin]) / $dbu}]
set north [expr {double([$core yMax]) / $dbu}]

set ram_master [[ord::get_db] findMaster fakeram_256x64]
set ram_width [expr {double([$ram_master getWidth]) / $dbu}]
set ram_height [expr {double([$ram_master getHeight]) / $dbu}]

# The macro pins sit on the M4 track grid only when the macro's origin is a multiple of the M4 pitch.
set m4_pitch 0.048
set top_row [expr {floor(($north - $ram_height) / $m4_pitch) * $m4_pitch}]
set bottom_row [expr {ceil($south / $m4_pitch) * $m4_pitch}]
set facing_column [expr {$west + $ram_width + $::env(MACRO_CHANNEL)}]
set site [[lindex [[$block getDataBase] getLibs] 0] findSite $::env(PLACE_SITE)]
set site_width [expr {double([$site getWidth]) / $dbu}]
set east_column [expr {$west + floor(($east - $west - $ram_width) / $site_width) * $site_width}]

proc ram_names {pattern} {
  set names {}
  foreach cell [get_cells -hierarchical $pattern -filter "ref_name == fakeram_256x64"] {
    lappend names [get_full_name $cell]
  }
  return [lsort $names]
}
lassign [ram_names *u_buffer_a*u_ram] buffer_a0 buffer_a1
lassign [ram_names *u_buffer_b*u_ram] buffer_b0 buffer_b1
lassign [ram_names *u_history*u_ram] history0 history1

place_macro -macro_name $buffer_a0 -location [list $west $top_row] -orientation MY
place_macro -macro_name $buffer_a1 -location [list $facing_column $top_row] -orientation R0
place_macro -macro_name $buffer_b0 -location [list $west $bottom_row] -orientation MY
place_macro -macro_name $buffer_b1 -location [list $facing_column $bottom_row] -orientation R0
place_macro -macro_name $history0 -location [list $east_column $top_row] -orientation R0
place_macro -macro_name $history1 -location [list $east_column $bottom_row] -orientation R0

# TAPS
# Rows stop 2 um short of each macro. The 20 um channels keep 16 um of rows, enough for taps.
tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)

# PINS
# The middle band lies between the north and south macros, and the middle span between the buffers and the
# history, with 5 um kept clear at each end.
set band_low [expr {$bottom_row + $ram_height + 5}]
set band_high [expr {$top_row - 5}]
set span_low [expr {$facing_column + $ram_width + 5}]
set span_high [expr {$east_column - 5}]
set die_top [expr {double([[$block getDieArea] yMax]) / $dbu}]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return $names
}

place_pin -pin_name clk -layer M5 -location [list 2.0 $die_top] -force_to_die_boundary
set_io_pin_constraint -region top:2.5-10 -pin_names {rst_n}
set_io_pin_constraint -region left:$band_low-$band_high -pin_names \
  [port_names {s_coef_* s_cmd_*}]
set_io_pin_constraint -region right:$band_low-$band_high -pin_names \
  [port_names {s_bits_* m_dec_*}]
set_io_pin_constraint -region top:$span_low-$span_high -pin_names \
  [port_names {ring_*}]
set_io_pin_constraint -region bottom:$span_low-$span_high -pin_names \
  [port_names {scan_*}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# TIE CELLS
repair_tie_fanout -separation $::env(TIE_SEPARATION) [get_lib_pins */[join $::env(TIELO_CELL_AND_PORT) /]]
repair_tie_fanout -separation $::env(TIE_SEPARATION) [get_lib_pins */[join $::env(TIEHI_CELL_AND_PORT) /]]

# SCAN-READY FLOPS
# Every DFFHQN is rebuilt as its SDFH twin under the same name, with the scan enable on the port and the scan input
# tied low until the chains are stitched. The twin has two more pins, so swapMaster can't be used. Neighbouring
# flops in the netlist (mostly bits of one register) share one tie cell per eight, which keeps some 8,000 tie cells
# out of the count.
set scan_enable [$block findNet scan_en]
lassign $::env(TIELO_CELL_AND_PORT) tie_name tie_pin
set tie_master [[ord::get_db] findMaster $tie_name]

set swapped 0
foreach flop [$block getInsts] {
  if {![regexp {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} [[$flop getMaster] getName] -> suffix]} {
    continue
  }
  if {$swapped % 8 == 0} {
    set tie_net [odb::dbNet_create $block scan_tie_[expr {$swapped / 8}]]
    set tie_cell [odb::dbInst_create $block $tie_master scan_tie_cell_[expr {$swapped / 8}]]
    [$tie_cell findITerm $tie_pin] connect $tie_net
  }

  set name [$flop getName]
  set module [$flop getModule]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$flop findITerm $pin] getNet]
  }
  odb::dbInst_destroy $flop

  set twin [odb::dbInst_create $block [[ord::get_db] findMaster SDFH$suffix] $name 0 $module]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_enable
  [$twin findITerm SI] connect $tie_net
  incr swapped
}
puts "Swapped $swapped flops for their scan twins"

write_db $::env(RESULTS)/2_floorplan.odb
