Runs
====

One row for each run that decided something. Setup is at SS (0.63 V, 100 C) and hold at FF, with the
constraints of ``constraints/func.sdc``. Up to r05 the clocks are ideal and the parasitics estimated
from placement; the tree and global-route rows use estimated or global-route parasitics, and the
ECO and sign-off rows extracted parasitics with propagated clocks.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - LANES
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - cell area (um2)
   * - r02, before
     - detailed placement
     - 6
     - -238.8
     - -47.0
     - not measured
     - not measured
     - not measured
     - about 70,000
     - not recorded
   * - r02, after
     - detailed placement
     - 6
     - +41.5
     - 0
     - -10 (ideal clocks)
     - not measured
     - not measured
     - 67,925
     - not recorded
   * - r05
     - detailed placement
     - 4
     - +86.7
     - 0
     - not measured
     - not measured
     - not measured
     - 53,876
     - 12,036 (with macros)
   * - r07 run B, clock tree
     - clock tree and repair
     - 4
     - +14.2
     - 0
     - +8.8 (estimated)
     - not measured
     - not measured
     - not recorded
     - 12,391 (59%, with macros)
   * - r07 run B, global route
     - global route, repair and fill
     - 4
     - +6.4
     - 0
     - +10.0
     - 0 (15.2% usage)
     - not measured
     - not recorded
     - 12,409 (59%)
   * - r07 run B, detailed route and ECO
     - routed and extracted
     - 4
     - +25.9
     - 0
     - +5.5
     - 0
     - 0 router markers
     - not recorded
     - 12,409 (59%)
   * - r07 run B, sign-off
     - GDS, ``signoff run``
     - 4
     - +25.9
     - 0
     - +5.5
     - 0
     - 0
     - 57,109
     - 8,120 cells + 4,213 macros
   * - r08, placement
     - stripes, detailed placement
     - 4
     - +30.8
     - 0
     - not measured
     - not measured
     - not measured
     - not recorded
     - 12,026 (57%, with macros)
   * - r08, global route
     - global route, repair and fill
     - 4
     - +0.9
     - 0
     - +10.0
     - 0 (16.8% usage)
     - not measured
     - not recorded
     - not recorded
   * - r08, final
     - routed, extracted, GDS (no ``signoff run``)
     - 4
     - +23.1
     - 0
     - +2.8 (flow's report)
     - 0
     - 0 router markers
     - not recorded
     - 12,236 (58%, with macros)
   * - r09
     - cut off by a machine stop during ``signoff run``
     - 4
     - +16.1 (ECO start)
     - 0
     - +2.1 (ECO start)
     - 0
     - not recorded
     - not recorded
     - not recorded
   * - r10, clock tree
     - clock tree and repair
     - 4
     - +1.7
     - 0
     - +8.9 (estimated)
     - not measured
     - not measured
     - not recorded
     - 12,207 (58%, with macros)
   * - r10, global route
     - global route, repair and fill
     - 4
     - -0.3
     - 0
     - +10.0
     - 0 (16.8% usage)
     - not measured
     - not recorded
     - 12,218 (58%)
   * - r10, sign-off
     - GDS, ``signoff run`` (gatesim and record failed)
     - 4
     - +7.6
     - 0
     - +1.9
     - 0
     - 0
     - 54,711
     - 7,929 cells + 4,213 macros
   * - r11, global route
     - global route, repair and fill
     - 4
     - +0.1
     - 0
     - +10.0
     - 0
     - not measured
     - not recorded
     - not recorded
   * - r11, ECO
     - ECO detailed route stopped (DRT-1231); continued by hand, 77 shorts
     - 4
     - +23.7 (ECO start)
     - 0
     - -2.3 (ECO start)
     - 0
     - 77 router markers
     - not recorded
     - not recorded
   * - r12, ECO with buffer repair
     - full reroute after DRT-1231, 77 router markers; stopped
     - 4
     - +23.7 (ECO start)
     - 0
     - -2.3 (ECO start)
     - 0
     - 77 router markers
     - not recorded
     - not recorded
   * - r12, sign-off
     - GDS, ``signoff run`` (SIGNOFF PASS), own checks pass
     - 4
     - +20.1
     - 0
     - +4.5
     - 0
     - 0
     - 54,468
     - 7,909 cells + 4,213 macros
   * - r13, release
     - clean run at the release commit: GDS, ``signoff run`` and ``--release`` (SIGNOFF PASS), own checks pass, hand-off views
     - 4
     - +20.1
     - 0
     - +4.5
     - 0
     - 0
     - 54,468
     - 7,909 cells + 4,213 macros
   * - r14, ECO
     - Vt swap, then the hold ECO on extracted parasitics: 35 buffers, no start cell moved, clean route
     - 4
     - +20.3 (ECO start)
     - 0
     - +0.9 (ECO start), +14.0 (ECO end)
     - 0
     - 0
     - 55,434 (918 spares)
     - not recorded
   * - r14, sign-off
     - GDS, ``signoff run`` failed grid and IR (1,836 open spare supply pins); own checks pass
     - 4
     - +20.3
     - 0
     - +14.0
     - 0
     - 0
     - 55,434 (918 spares)
     - 8,005 cells + 4,213 macros
   * - r15, release
     - clean run at the release commit: GDS, ``signoff run`` and ``--release`` (SIGNOFF PASS), own checks pass, hold ECO of 35 buffers, hand-off views
     - 4
     - +20.3
     - 0
     - +14.0
     - 0
     - 0
     - 55,434 (918 spares)
     - 8,005 cells + 4,213 macros
   * - r16, metal ECO 1
     - ECO 1 on a copy of r15's build: 20 spares and a tie rewired, clean route, every sign-off check but ``record`` passes, the base's netlist fails ECO 1's bench in ``history`` and ``ring`` alone
     - 4
     - +20.3
     - 0
     - +14.1
     - 0
     - 0
     - 55,434 (20 spares used)
     - 8,005 cells + 4,213 macros
   * - r17, release
     - clean run of release 1.2: the base rebuilt byte for byte, ECO 1 to GDS, ``signoff run`` and ``--release`` on both (SIGNOFF PASS), own checks pass on both, hand-off views of both
     - 4
     - +20.3
     - 0
     - +14.1
     - 0
     - 0
     - 55,434 (20 spares used)
     - 8,005 cells + 4,213 macros

   * - r18, trial at 870 ps
     - global route at 870 ps with LVT and RVT only: placed +5.9 ps at ideal clocks, -10.1 ps after the tree, +0.2 ps after the global-route repair; no RTL change needed
     - 4
     - +0.2 (global route)
     - 0
     - +8.4 (global route)
     - 0
     - not routed
     - 57,814 (placed)
     - 7,977 cells + 4,213 macros (placed)
   * - r19, trial with the speed swap
     - hold ECO at 870 ps with SLVT from the speed swap, no spare flops; stopped in the ECO's reroute once r20 overtook it
     - 4
     - +20.1 (extracted)
     - 0
     - +14.0 (extracted)
     - 0
     - 0 (before the ECO)
     - not recorded
     - 8,108 cells + 4,213 macros (routed)
   * - r20, first clean run of 2.0
     - ``make signoff`` at ``159ae95``: SIGNOFF PASS at 941 ps; at 870 ps setup and hold met, the locked bench's reset sweep fails; both power checks stopped in ``read_vcd``; CI found a spare flop on the wrong clock
     - 4
     - +61.2 at 941 ps, +19.9 at 870 ps
     - 0
     - +13.3
     - 0
     - 0
     - 55,760 (890 spares)
     - 8,068 cells + 4,213 macros
   * - r21, release
     - clean run of release 2.0: SIGNOFF PASS and ``--release`` SIGNOFF PASS at 941 ps, SIGNOFF OPEN at 870 ps on the locked bench's reset sweep alone, own checks pass at both grades, hand-off views built and loaded
     - 4
     - +59.7 at 941 ps, +20.0 at 870 ps
     - 0
     - +12.0
     - 0
     - 0
     - 55,787 (890 spares)
     - 8,070 cells + 4,213 macros
   * - r22, reset sweep in time
     - the bench of ``22b9b17`` at both grades through ``signoff``: every run passes, the ring write lands 27 to 37 trials and the ring reset 16 to 33 on each side of the transfer; coverage and mutants pass at 870 ps
     - 4
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - r23, release
     - clean run of release 2.1: SIGNOFF PASS and ``--release`` SIGNOFF PASS at both grades, own checks pass, final netlist, DEF, database and GDS equal to r21's, hand-off views built and loaded
     - 4
     - +59.7 at 941 ps, +20.0 at 870 ps
     - 0
     - +12.0
     - 0
     - 0
     - 55,787 (890 spares)
     - 8,070 cells + 4,213 macros

Records: ``r01_first_synthesis.rst`` (cell counts and the lane count), ``r02_first_placement.rst``
(controller arithmetic), ``r03_row_end_drain.rst`` (bench drain bound),
``r04_trial_clock_tree.rst`` (insertion estimate), ``r05_four_lanes.rst`` (the placed design),
``r06_clock_tree.rst`` (the tree stage), ``r07_first_full_pass.rst`` (runs A and B to GDS and the
whole sign-off), ``r08_region_gates.rst`` (region gates, stripes, leaf-order chains and power),
``r10_region_gates_signoff.rst`` (the region-gate design through sign-off, reset at power-up),
``r11_eco_pin_access.rst`` (the ECO's route stopped on a pin without access),
``r12_signoff.rst`` (sign-off, hold by Vt swap in the ECO, leakage recovery, power and hold buffers),
``r13_release.rst`` (the uninterrupted clean run of release 1.0, equal to r12),
``r14_hold_eco_spares.rst`` (where hold is won, the hold ECO and its DRT-1231 fix, spare cells),
``r15_release.rst`` (the clean run of release 1.1),
``r16_eco1_development.rst`` (metal ECO 1 on r15's database, the spares used, the comparison with
the base), ``r17_release.rst`` (the clean run of release 1.2), ``r18_trial_870.rst`` (the new base
at 870 ps through global route, worst paths by unit, the SLVT budget), ``r19_trial_slvt.rst`` (the
speed swap through the hold ECO, the idle check at 941 ps), ``r20_first_clean_run.rst`` (the
first clean run of 2.0 and its three faults), ``r21_release.rst`` (the clean run of release 2.0,
before and after against 1.2), ``r22_reset_sweep_windows.rst`` (the reset sweep sized in time:
the bench diff, windows, outcomes and times at both grades), ``r23_release.rst`` (the clean run
of release 2.1, its layout compared with r21's, gate-level times, the checks left open by 2.0).
``signoff.csv`` holds the figures that ``signoff run --record`` wrote for both grades in r23,
which equal r21's.
