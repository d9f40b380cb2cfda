r16: metal ECO 1 on r15's database
==================================

Run r16 developed metal ECO 1 on a copy of r15's build folder, whose base results are those of
release 1.1 (the stamps were recomputed for the new folder, and no base stage ran again). It
decided the gate list, the spare choice, the route and the sign-off configuration. The figures of
release 1.2 come from r17, the clean run.

Gate list and spares
--------------------

The patched RTL through the base's synthesis script gives 54,096 cells against the base's
54,242, with the zero detect in ``AND4x2`` and the decode in ``OA21x2`` and ``AO32x1``, as the
review expected (ECO1-1). The ECO therefore places a hand-written list. Its queries found the
ratio bits as the inverters ``u_ratio_div/_0643_`` to ``_0655_`` of the hold-buffered QN of
each quotient flop, with one load each in the history's write multiplexer, and the ID decode as
the AND cells of the address flops' QN outputs. The floor gates read the inverters' inputs, so
the path to the SRAM keeps its hold buffer, and the thirteen inverters are left without a load.

.. code-block:: text

   gate                 function spare            master                  group   distance
   ratio_high           NAND2    spare_80_2       NAND2x1_ASAP7_75t_R        80      5.0 um
   ratio_middle         NAND2    spare_80_4       AOI22x1_ASAP7_75t_R        80      6.3 um
   ratio_floor_12       OAI22    spare_80_5       OAI22x1_ASAP7_75t_R        80      5.9 um
   ratio_floor_0        NOR2     spare_79_5       OAI22x1_ASAP7_75t_R        79      5.5 um
   ratio_floor_1        NOR2     spare_80_3       NOR2x1_ASAP7_75t_R         80      5.2 um
   ...
   ratio_floor_11       NOR2     spare_77_3       NOR2x1_ASAP7_75t_R         77     16.8 um
   ratio_zero_buffer    BUF      spare_80_7       BUFx4_ASAP7_75t_R          80      4.7 um
   ratio_zero           NOR2     spare_77_4       AOI22x1_ASAP7_75t_R        77     18.8 um
   id_select            NAND2    spare_25_4       AOI22x1_ASAP7_75t_R        25      0.9 um
   id_read              INV      spare_25_1       INVx2_ASAP7_75t_R          25      1.5 um
   id_bit_1             NAND2    spare_25_2       NAND2x1_ASAP7_75t_R        25      2.1 um
   id_bit_0             TIE      spare_25_tie     TIELOx1_ASAP7_75t_R        25      4.1 um
   ECO 1: 21 spare cells used, 13 cells left without a load
   ECO 1: 60 nets touched

The distance is from the middle of the existing pins that the gate joins. The floor took 17
cells in groups 69, 70, 77, 78, 79 and 80, around the divider and the history's write path, and
the revision three cells and the tie of group 25 in the ring node. The twelve floor NOR2 are six
``NOR2x1``, three ``AOI22x1`` with paired inputs and three ``OAI22x1`` with crossed inputs.

Route
-----

The first route ended clean after 16 minutes (164, 32, 31, 1 and 0 violations in five passes),
and the script then stopped on a Tcl error (``invalid command name "access,"``) before it wrote
the database. The error could not be placed, so the route loop was rewritten: the database is
written as soon as the route ends, a failed route prints its error trace and writes
``5_4_eco_stopped.odb``, and only then are the checks made. The second run took the same passes
and ended with rc 0. Total wire length went from 271,743 to 272,171 um.

Sign-off and comparison
-----------------------

``make eco1_signoff`` gave every check a pass except ``record``, because
``runs/signoff.csv`` had no row for ``maracaibo_rc-eco1`` yet. The frozen check counted no cell
added, removed, resized or moved, and 71 nets rerouted.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 123 s
   PASS  slack        42 of 42 items passed, 150 s
   PASS  frozen       8 of 8 items passed, 203 s
   PASS  goals        9 of 9 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   figures: setup_slack_ns=0.020257 hold_slack_ns=0.014056 wire_length_um=2.7217e+05 power_mw=23.783

The comparison with the base (``make eco1_compare``) showed that the router moved wires it was
not given, as the review feared (ECO1-3). Of the 71 rerouted nets, 11 were not touched, and all
11 are clock root and branch nets with the non-default rule (``clknet_0_clk``, ``lanes_clk``,
``control_clk`` and others), whose shapes changed near their pins. Insertion moved by 0.1 ps at
most and skew and clock-path slew not at all, so the fallback of holding other wires as special
nets was not needed.

.. code-block:: text

   Hold at FF, endpoints under 40 ps: 8649 in the base, 8652 after the ECO
     346 worse and 214 better by more than 0.05 ps, 8080 unchanged
     u_history/u_bank0/u_ram/addr_in[4]      30.98    26.49   -4.49
   PASS every endpoint at or above the hold goal of 10 ps, worst 14.06 ps
     func slow clk          insertion   326.8   326.7  skew   55.2   55.2  pass
     func fast clk          insertion   207.4   207.3  skew   40.1   40.1  pass
   Nets: 60 touched by the ECO, 71 rerouted, 11 of them untouched

The first comparison script failed to read the clock report's slew table and the DEF's indented
nets, and took the thirteen ratio nets left with their driver alone for unrouted nets. All three
were mended before r17. The power-ratio check ran the base's bench on the ECO's netlist and
stopped at the ``ID`` read, so it now takes the design file of its bench.

Patched bench on the base netlist
---------------------------------

ECO 1's sign-off configuration with the layout of release 1.1 (``-D layout=build/flow/results
--only gatesim``) runs ECO 1's bench on the patched synthesis and on r15's final netlist. Every
run passed on the synthesis, and on the base's netlist exactly the two runs that hold ECO 1's
cases failed, from every start:

.. code-block:: text

   FAIL  gatesim      22 of 24 items passed, 422 s
     fail final/test=history: BENCH FAIL history: cycle 267874: check zero_row_low_ratio:
       decision 4 of history_ratio: expected 000a000001 (... estimate 1), seen 000a000000 (... estimate 0)
     fail final/test=ring: BENCH FAIL ring: cycle 248: check id_revision: ID reads 52430001, metal revision 1

The bench stops at its first miss, so the run shows the first ECO case of each run. Each later
case was seen to fail alone on the base RTL with a case filter in a scratch copy of the bench
(count 0 at E = 1, count 0, a ratio of 0x0FFF, and a held write of a count of 0), which is not in
the repository.
