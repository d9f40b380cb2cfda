r21: clean run of release 2.0
=============================

Run r21 was ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of commit
``caeb80f`` with an empty build folder, followed by ``signoff run --release`` on both grades and
``make handoff``. It went from synthesis to both sign-offs and every own check without a stop,
in 126 minutes. Two commits were pulled into the clone while it was in the layout stages, before
anything read the files they change: ``ce3ffdb`` adds the fast grade's coverage and mutant rows to
``tb/pending``, and ``6dcce21`` renames the VCD codes that stopped the power checks in r20. No
file that a layout stage reads changed, so every stamp and result is that of ``caeb80f``.
``--release`` ran at ``6dcce21``. The first ``make handoff`` there stopped in the SDC writer:

.. code-block:: text

   Error: handoff_sdc.tcl, 133 can't read "::env(CORE_PERIOD)": no such variable

The writer evaluates the constraints in a safe interpreter, which has no environment. Commit
``efb26f8`` passes the period to it and changes nothing else, and ``make handoff`` run again at
``efb26f8`` on the same build passed in 7 minutes. Release 2.0 is named by ``efb26f8``.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS maracaibo_rc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN maracaibo_rc_fast (not signed off): 24 passed; open: bench, coverage, mutants, gatesim
   own checks passed
   exit 0 after 126 min

   --release
   SIGNOFF PASS maracaibo_rc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL maracaibo_rc_fast (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim

The 941 ps grade is signed off. The fast grade meets every check that the bench does not feed,
setup and hold included, and fails only where the locked bench's ``reset_sweep`` run fails at
870 ps (see r20), so it is released as not signed off.

The hand-off at ``efb26f8`` built the GDS, LEF, netlist, SPEF for each corner, Liberty at SS and
FF, and the SDC of each mode at 941 ps and at 870 ps, and loaded each once: the SS session with
each grade's ``func`` constraints and the FF session with each grade's ``shift`` constraints.
839 drivers without parasitics were all tie cell outputs or unloaded, and the bad-input run
failed as it must (``1 driver without parasitics, neither a tie cell output nor unloaded``).

Flow
----

.. code-block:: text

   stage                       SLVT cells   setup (ps)   hold (ps)   hold buffers
   placement, swap at 60 ps        510         +63.2      (ideal)
   scan stitching                  510         +43.3      (ideal)
   clock tree, swap at 30 ps       625         +35.2                      477
   global route, repaired          625          +2.8                       58
   detailed route                                         0 violations
   Vt stage, swap at 20 ps         635         +20.0       -1.8
   hold ECO, 96 buffers            412         +20.0      +14.0

The Vt stage's leakage recovery took 13,980 of 19,422 candidates to a higher Vt, and
standard-cell leakage at SS fell from 0.4113 mW to 0.1939 mW. The hold ECO added 96 buffers,
moved no cell and rerouted 173 nets without a violation. The SLVT count after the ECO is that
of the final database's own check (logic cells only).

Before and after
----------------

Release 1.2 is r17 at 941 ps. The figures of 2.0 are r21's, from the sign-off of each grade and
the own checks.

.. code-block:: text

   figure                          1.2 (r17)          2.0 at 941 ps      2.0 at 870 ps
   setup at SS                     +20.3 ps           +59.7 ps           +20.0 ps
   hold at FF                      +14.1 ps           +12.0 ps           +12.0 ps
   insertion at SS / FF            326.7 ps / -       324.9 / 204.6 ps   same tree
   skew at SS / FF                 55.2 / 40.1 ps     53.9 / 42.4 ps     same tree
   clock slew (sign-off)           47.2 ps            50.6 ps            50.6 ps
   idle / full load                8.0% of 5.598 mW   9.2% of 5.810 mW   8.8% of 6.260 mW
   4K30 / full load                25.4%              26.3%              26.0%
   leakage at SS, after Vt swap    0.1452 mW (1.1)    0.1939 mW          same layout
   SLVT cells                      0                  412 (0.74%)        same layout
   hold buffers                    1,164 (1.1)        1,398              same layout
   placed cells                    55,434             55,787             same layout
   spare cells                     918, no flop       890, 89 flops      same layout
   utilization at sign-off         58.1%              58.4%              same layout
   IR drop VDD / VSS               2.04 / 1.71%       2.20 / 1.54%       2.38 / 1.66%
   wire length                     272,171 um         274,240 um         same layout
   DRC                             0                  0                  0

Setup at 941 ps grew by 39 ps, because the layout was closed at 870 ps. Hold at FF is 2 ps lower
than in 1.2, still above the 10 ps goal: the ECO mends every endpoint to 14 ps on the flow's
extraction, and the sign-off's own extraction reads 12.0 ps at worst. Idle rose by 1.2 points at 941 ps, from SLVT, the spare
flops and their stand-in clock buffers, and stays under the 15% limit at both grades.

Checks in this run
------------------

- Scan shift passed on every chain with the spare flops in them (2,594, 2,595, 2,595 and 384
  flops), and the four-state reset check passed.
- The clock report passed at 941 ps and at 870 ps, the gated share is 99.40% and SLVT 0.74%.
- The spare check passed, and its bad-input run failed on the spare flop alone:
  ``FAIL 89 spare flops (89 free, 0 used) keep scan enable, clock and chain, 1 faults
  spare_0_flop/SE is on spare_0_low, not scan_en``.
- Bench, coverage and mutants at 941 ps: every run passes on the RTL and both netlists, line
  coverage 100%, branch coverage 99.78%, mutants 27 of 30 (control 18 of 20), the survivors
  those of 1.1.
- The CI part of the flow at the same commit (floorplan check with both bad-input runs, early
  sign-off of both grades) passed in a fresh clone in 8 minutes.

Not run: flat chip timing, an LVS deck (ASAP7 has none) and the DRC deck outside its 50 sampled
windows.
