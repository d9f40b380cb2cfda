r07: first full pass to GDS
===========================

The design of r05 went through scan stitching, the tree of r06, global and detailed routing, the ECO
stage, the final database and the GDS in one ``make gds`` on 8 threads (tree 12 minutes, global
route 10, detailed route 45, ECO, final and GDS 5). Then ``signoff run`` with every check in both
modes and ``make own_checks`` ran on the result. We call this run A.

.. code-block:: text

   [INFO GRT-0096] Final congestion report: Total 2788452 421877 15.13%  0 / 0 / 0
   Completing 100% with 0 violations.                         (detailed route, 4th iteration)
   ECO start: worst setup 27.2 ps, worst hold 5.1 ps
   ECO: no setup or hold miss, nothing to change

Sign-off passed setup and hold in both modes at every corner (setup +27.2 ps at SS, hold +5.1 ps at
FF), electrical, IR drop (2.43%), power, the gate-level bench, equivalence, coverage and mutants.
It failed four things of its own:

- ``routing`` and ``drc``: 20,917 router markers (Min_Area on M2 to M4, corner spacing) and 11
  shapes missing from the GDS. The note said why: "no wire has a patch: extract_parasitics drops
  them". The ECO stage extracted parasitics in its own session and then wrote the database.
  Extraction now runs in a session of its own (``flow/extract.tcl``) ahead of the ECO.
- ``clocks``: clock-pin slew at typical of 71.7 ps against 60 ps, on 281 of 8,067 pins. All of them
  sat behind the outstanding table's estimate gates, 16 registers each spread over 25 to 35 um
  (86 to 91 ps at SS after routing). The tree stage now splits a gate in two when its registers see
  more than 70 ps at SS with estimated wires, which it read about 5 ps above the routed slew.
- ``structure`` and ``crossings``: three unread TUSER bits and the configuration crossings had no
  entries. Both are now listed with their reasons, and a run of the two checks on the same database
  passed them.

The own checks on run A:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - limit
   * - clock insertion at SS (routed, SPEF)
     - 290.3 ps
     - 350 ps
   * - clock skew at SS / FF
     - 73.8 / 46.6 ps
     - 80 ps
   * - flops behind a clock gate
     - 98.21%
     - at least 92%
   * - SLVT cells
     - 0%
     - at most 32%
   * - scan shift, four chains
     - pass
     -
   * - four-state reset check
     - pass
     -
   * - idle / full-load standard-cell power
     - 29.5% (1.986 / 6.743 mW)
     - 15%
   * - 4K30 / full-load standard-cell power
     - 41.5% (2.797 / 6.743 mW)
     - 35%

The power ratios miss. In the idle run the clock group is 1.386 of 1.986 mW: the 80 clock
buffers take 1.03 mW, 0.77 mW of it in switching their nets (about 1.8 pF of wire and clock-gate
pins), and the 636 clock gates another 0.36 mW. Leakage at SS and 100 C adds 0.48 mW. The gates
stop the registers but not the tree above them, so idle power cannot fall below about 1.9 mW with
this clock structure. A clock gate at the root of the core tree, closed while no row is in flight
and no transfer is pending, would stop the buffers and gate pins as well. That is an RTL change,
and it is the open reason for one after the freeze.

Run B
-----

With those changes the flow reran from the tree stage (38 gates split for slew, 3,554 hold
buffers, detailed route 36 minutes to 0 violations), and ``make signoff SIGNOFF_FLAGS=--record``
ran the whole sign-off and every own check.

.. code-block:: text

   ECO start: worst setup 25.9 ps, worst hold 5.5 ps
   ECO: no setup or hold miss, nothing to change
   PASS  routing      6 of 6 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS maracaibo_rc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off figures: setup +25.9 ps at SS, hold +5.5 ps at FF, clock-pin slew 53.1 ps at typical,
IR drop 2.42%, 0 router markers and 0 DRC violations in the sampled windows, 57,109 placed cells.

.. list-table::
   :header-rows: 1

   * - own check
     - run A
     - run B
     - limit
   * - clock insertion at SS
     - 290.3 ps
     - 304.3 ps
     - 350 ps
   * - clock skew at SS / FF
     - 73.8 / 46.6 ps
     - 88.6 / 59.9 ps
     - 80 ps
   * - flops behind a gate, SLVT cells
     - 98.21%, 0%
     - 98.21%, 0%
     - 92%, 32%
   * - scan shift, four-state reset
     - pass, pass
     - pass, pass
     -
   * - idle / full load
     - 29.5%
     - 30.5% (2.089 / 6.847 mW)
     - 15%
   * - 4K30 / full load
     - 41.5%
     - 42.4% (2.900 / 6.847 mW)
     - 35%

Splitting gates fixed the clock-pin slew but cost skew. The slowest sink is now behind a split
estimate gate (``u_controller/g_entry[21].u_estimate_gate/u_icg_split1``) with 212.5 ps of trunk,
because each split adds a gate to a leaf buffer that the tree builder had already sized. Run B is
the result of record; its skew miss and the power ratios are open.

A ``make signoff`` from a fresh clone of this commit's parent, with an empty build folder and 8
threads, reproduced run B: the same database sizes at every stage, the same slack at the tree,
global route and ECO (setup +25.9 ps, hold +5.5 ps), 0 router markers, and SIGNOFF PASS with the
``record`` check passing all 21 figures against ``signoff.csv``. It took about 100 minutes to the
sign-off verdict. Its own checks had passed scan shift when the session ended; the other own
checks were not rerun there, and their figures above are run B's.
