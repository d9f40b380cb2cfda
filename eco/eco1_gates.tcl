# ECO 1 GATE LIST
# Each gate is a function of the spare groups, its inputs as net queries, its output net, and the load pins that
# move onto that output. The queries are resolved by eco/eco1.tcl on the base database.
#
#   qn N            output of the divider's quotient flop N (inverted, as the flops have QN only)
#   ratio_in N      input of the inverter that drives the divider's ratio bit N, the hold-buffered QN
#   history N       load pins of ratio bit N inside the history, the write data multiplexer
#   id_low          address bits 2:1 both zero, from the ring node's address decode
#   id_high         address bits 7:3 and 0 all zero, from the same decode
#   read_term N     first term of the read value's bit N, ahead of the response qualifier
#   read_pin N      the pin that reads that term
#   id_term_pin     the pin of bit 0's read value that takes the ID decode
#   new NAME        a net made by an earlier gate
#
# A NAND2 and a NOR2 can also be an OAI22 or AOI22 with paired or crossed inputs, so each group offers three of
# either. The spare BUFx4 drives the zero detect, which has twelve loads in several groups.

# A: RATIO FLOOR
# Bits 15:12 of the quotient all zero set bit 12 and clear bits 11:0, ahead of the history's write multiplexer.
eco1_gate ratio_high NAND2 {A {qn 15} B {qn 14}} eco1_ratio_high {}
eco1_gate ratio_middle NAND2 {A {qn 13} B {qn 12}} eco1_ratio_middle {}
eco1_gate ratio_floor_12 OAI22 {A1 {ratio_in 12} A2 {ratio_in 12} B1 {new eco1_ratio_high} B2 {new eco1_ratio_middle}} \
  eco1_ratio_floor_12 {history 12}
for {set bit 0} {$bit < 12} {incr bit} {
  eco1_gate ratio_floor_$bit NOR2 [list A [list ratio_in $bit] B {new eco1_ratio_zero}] eco1_ratio_floor_$bit \
    [list history $bit]
}
eco1_gate ratio_zero_buffer BUF {A {new eco1_ratio_zero_raw}} eco1_ratio_zero {}
eco1_gate ratio_zero NOR2 {A {new eco1_ratio_high} B {new eco1_ratio_middle}} eco1_ratio_zero_raw {}

# B: METAL REVISION
# ID bits 1:0 go from 01 to 10. Bit 0's decode term moves to the group's tie cell, and bit 1 takes the decode as
# a further term of its read value.
eco1_gate id_select NAND2 {A {id_low} B {id_high}} eco1_id_select_n {}
eco1_gate id_read INV {A {read_term 1}} eco1_id_read_n {}
eco1_gate id_bit_1 NAND2 {A {new eco1_id_read_n} B {new eco1_id_select_n}} eco1_id_bit_1 {read_pin 1}
eco1_tie id_bit_0 id_term_pin
