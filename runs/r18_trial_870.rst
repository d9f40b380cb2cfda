r18: trial of the new base at 870 ps
=====================================

Run r18 took release 2.0's RTL (release 1.2's function, with the unread received-bits output of
the configuration crossing removed) through synthesis, placement, scan stitching, the clock tree
and global routing at 870 ps, with LVT and RVT only, as in release 1.1. It decided whether the
fast grade needs RTL changes and how SLVT is brought in. The stages ran in a scratch build of
the working tree at commit ``da5726f`` with the constraints reading the period from
``CORE_PERIOD`` (8 threads).

Stage by stage
--------------

Synthesis at 870 ps gave the same netlist size as at 941 ps (11,361 um2 against 11,367 um2 of
standard cells and macros), because the flow maps arithmetic without ABC's delay script. The
worst paths at SS were read by unit after each stage with ``scripts/setup_by_unit.tcl``
(scan, clock gates, OCV and uncertainty in, ideal clocks before the tree).

.. code-block:: text

   stage                          setup (ps)   TNS (ps)   hold (ps)
   placement, repaired              +5.9          0        (ideal clocks)
   scan stitching                  -43.7       -183        (ideal clocks)
   clock tree, repaired            -10.1        -28       -2.8
   global route, before repair     -34.3                  -5.4
   global route, repaired           +0.2          0       +8.4

For comparison, release 1.1's run read +50.7 ps after placement at 941 ps and +0.4 ps after
global route. The step from placement to the tree is about 40 ps at both periods.

Worst paths by unit
-------------------

After placement 176 endpoints were within 60 ps of failing, every one of them in three cones.

.. code-block:: text

   Endpoints under 60 ps at SS, by start and end unit: worst slack, count
       5.88     11  u_scan_reader -> u_scan_reader
       8.11    164  u_controller -> u_controller
       8.93      1  u_scan_reader -> u_control_region

   after scan stitching, under 30 ps
     -43.65     94  u_controller -> u_controller
     -14.95      8  u_frame_cmd -> u_history
      -4.50      1  u_scan_reader -> u_control_region
      -4.22      9  u_scan_reader -> u_scan_reader

- The controller's ratio multiplier (``g_multiplier[1].tree_carry`` to ``corrected``) is the
  worst. It is a 17-gate carry chain after the carry-save tree, 740 ps of logic at SS.
  Stitching adds the scan wire to the tree register's QN and lengthens the last net.
- The reader's pointer to its work register (``read_ptr`` to ``work_reg``) runs through the
  ingest unit's buffer select, 21 gates. The same pointer feeds the control region's enable.
- The frame command's history clear to the history's written-row flags (``hist_clear_q`` to
  ``written_rows1``) is a fanout of one flop to 16 flags.
- Nothing in the lanes, the CTU buffers' read path or the ports came within 60 ps. The count
  pin's path to the control region's enable had more than 60 ps.

Decision
--------

Placed timing met 870 ps at ideal clocks, so no RTL change was made and no cycle was added. The
controller's cycles and every latency of the specification stay as in release 1.2, and the
lanes region's hold-off keeps its 15 cycles in a 4-bit counter. What the tree and stitching take
(about 45 ps) goes to SLVT on the three cones instead.

SLVT is barred from synthesis and from every repair. A speed swap (``flow/speed_swap.tcl``)
gives the SLVT twin to each combinational cell on the paths under a target slack, after the
placement repair (target 60 ps), after the tree's repair (30 ps) and on the extracted routed
database (20 ps), within a budget of SLVT cells. A swap after the global-route repair was tried
in r19 and dropped, because the hold repair that follows stopped on inconsistent parasitics
(EST-0104), with or without an incremental route around the swap. The leakage recovery
after routing takes SLVT cells back to LVT, as it takes LVT to RVT, wherever slack allows.

SLVT budget
-----------

On the stitched database, the swap at a 60 ps target turned 806 cells to SLVT and lifted the worst
path to +65.8 ps, and the standard-cell leakage at SS rose from 0.3573 mW to 0.3987 mW, 51 uW for
each thousand cells. Release 1.2's idle power at 941 ps was 0.448 mW, 8.0% of its 5.598 mW full
load, and the limit of 15% leaves 0.392 mW, room for about 7,600 SLVT cells by leakage alone.
The budget is set at 4,000 cells (7% of the cells), which would add about 0.21 mW and bring
idle to about 11.7% at 941 ps. The idle check at 941 ps ran on r19's database before the budget
was committed (see r19).

Not run
-------

r18 stopped at global route. It was not routed, extracted or signed off, and its hold figures are
estimates.
