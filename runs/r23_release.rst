r23: clean run of release 2.1
=============================

Run r23 was ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of commit
``a0dccfe`` with an empty build folder, followed by ``make compare_layout`` against r21's results,
``make compare_layout_bad``, ``signoff run --release`` on both grades and ``make handoff``. It went
from synthesis to both sign-offs and every own check without a stop, in 148 minutes; a local CI
run (25 minutes) and r22's coverage and mutant runs at 870 ps (10 minutes) ran beside its first
hour. Commit ``f3461c3`` (the layout comparison and its bad-input run, with their make targets)
was pulled into the clone after ``make signoff`` had ended and before the comparison, ``--release``
and the hand-off. It changes no file that ``make signoff`` reads.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS maracaibo_rc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS maracaibo_rc_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks passed

Both grades are signed off. The pending list is empty. At ``f3461c3``:

.. code-block:: text

   --release
   SIGNOFF PASS maracaibo_rc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS maracaibo_rc_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   record 21 of 21 at both grades

``make handoff`` built the GDS, LEF, netlist, SPEF for each corner, Liberty at SS and FF, and the
SDC of each mode at 941 ps and at 870 ps, and loaded each once; every driver without parasitics
was a tie cell output or unloaded, and the bad-input run failed as it must (``1 driver without
parasitics, neither a tie cell output nor unloaded``). The Liberty, LEF and SDC files equal r21's
byte for byte.

The same layout as release 2.0
------------------------------

RTL, constraints and flow are those of 2.0, so the layout must be r21's. r21's build folder was
still on the machine, so the views were compared, not only the figures:

.. code-block:: text

   $ make compare_layout COMPARE_WITH=<r21 results>
   PASS 6_final.v (byte for byte): 6ba18a373d7620795476af68d72bc166 6ba18a373d7620795476af68d72bc166
   PASS 6_final.def (byte for byte): ad838a46bcb7bb11a9e4345a6f2925c4 ad838a46bcb7bb11a9e4345a6f2925c4
   PASS 6_final.gds (BGNLIB and BGNSTR dates zeroed): d51610fac744ed91752e340ae6782c1d d51610fac744ed91752e340ae6782c1d
   PASS 6_final.spef (*DATE line left out): aad5fae295c1ae414e902488a4dd7eba aad5fae295c1ae414e902488a4dd7eba
   layouts equal

The final database (``6_final.odb``) and every stage's database and report from synthesis to the
ECO are also byte for byte equal (``md5sum``). The GDS files differ in 1,302 bytes, all in the
BGNLIB and BGNSTR time stamps (their hashes agree once those are zeroed), and the SPEF files in
their ``*DATE`` line alone. ``make compare_layout_bad`` moved one GDS point by one unit and failed on
the GDS alone:

.. code-block:: text

   FAIL 6_final.gds (BGNLIB and BGNSTR dates zeroed): d51610fac744ed91752e340ae6782c1d 8e48c6df526183672a9c8dd8de178b08

``--record`` wrote ``runs/signoff.csv`` with the same figures as r21 for both grades. Of the 106
figures in each grade's ``report.json``, all equal r21's but ``rtl_simulation_s`` (13.5 s in r21,
19.0 s in r23 at 941 ps), which grows with the reset sweep; the fast grade gains its coverage and
mutant figures, which r21 did not reach. The own checks' reports equal r21's but for the paths and
run times they print. The figures of r21's record (setup +59.7 and +20.0 ps, hold +12.0 ps, clock,
power, IR drop, cells, wire length, DRC 0) therefore hold for 2.1.

The bench at both grades
------------------------

The bench is that of r22 (``22b9b17``). Outcomes of ``reset_sweep``, new set / old set, the same
on the RTL and on all eight gate-level runs of each grade (three random starts and all ones, on
the synthesized and the final netlist):

.. code-block:: text

                  core reset   ring write   ring reset   both resets
   941 ps         93 / 0       36 / 29      30 / 17      47 / 0
   870 ps         97 / 0       37 / 27      33 / 16      49 / 0

Wall times, r21 against r23. The machine ran other work beside both runs, so these differ by up to
a third from one run to the next.

.. code-block:: text

                                         941 ps, r21    941 ps, r23    870 ps, r21    870 ps, r23
   bench, reset_sweep                    4.9 s          6.6 s          4.6 s          6.5 s
   bench, all twelve runs                13.8 s         19.0 s         14.2 s         18.7 s
   gatesim synthesized, reset_sweep      9.5-13.9 s     10.9-14.7 s    7.0-13.9 s     12.5-20.3 s
   gatesim final, reset_sweep            31.1-39.2 s    47.1-51.5 s    28.3-35.1 s    52.2-55.5 s
   gatesim final, all runs summed        579 s          660 s          540 s          654 s
   check gatesim in signoff              818 s          989 s          821 s          959 s

Coverage and mutants at 870 ps: lines 100% (1,027 of 1,027), branches 99.78% (458 of 459, not
``rtl/rc_lane.v:26``), mutants 27 of 30 and control mutants 18 of 20, as at 941 ps.

Checks left open by 2.0
-----------------------

- The floorplan check passed on the tree's database (``global-route guides or wires: none``, no
  spare flop dont_touch) and on the final one (``present``, every spare flop dont_touch), with
  89 spare flops, 85 on ``clk`` and 4 on ``ring_clk``, and a utilization of 58.4% without fill and
  decap cells. The old rule had failed on r21's tree database with all 89 flops.
- ``make check_floorplan_touch_bad`` cleared the mark on ``spare_0_flop`` and the check failed on
  it alone: ``FAIL 1 faults in the 89 spare flops (85 on clk, 4 on ring_clk) {spare_0_flop is not
  dont_touch after global routing}``.
- ``make check_spares_floating_bad`` made a scratch copy in the build folder in which
  ``spare_0_0`` drives ``spare_0_flop/D`` with input ``A`` open, and the spare check failed on that
  pin alone, in the used-spare rule and the block-wide rule:
  ``FAIL 1 inputs of used spares float or have no driver spare_0_0/A (open)`` and
  ``FAIL 1 signal inputs in the block float or have no driver spare_0_0/A (open)``.
- ``make check_spares_bad`` failed as before on the spare flop's tied scan enable.
- In the local CI run at ``a0dccfe`` the floorplan check on the placed database and its two
  bad-input runs (west quarter's spares removed, a spare flop's clock cut) passed and failed as
  they must.

Not run: flat chip timing, an LVS deck (ASAP7 has none) and the DRC deck outside its 50 sampled
windows.
