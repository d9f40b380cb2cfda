r13: release run of 1.0
=======================

Run r13 is the clean run that release 1.0 rests on. It was made in a fresh clone at commit
``2078a80``, with ``build`` linked to an empty cache folder, and was not stopped or resumed:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_JOBS=8
   signoff run signoff/maracaibo_rc.toml --release -j 8 --out build/signoff-release
   make handoff THREADS=4
   make hold_buffers

``make signoff`` ran the flow from synthesis to GDS, then ``signoff run`` with every check in both
modes, compared with the figures that r12 recorded in ``runs/signoff.csv``, then the own checks.
The ``--release`` run and ``make handoff`` started after it, on the same build.

.. code-block:: text

   ECO start: worst setup 23.7 ps, worst hold -2.3 ps
   ECO hold swap pass 1: 2 cells to RVT, worst hold 2.4 ps
   ECO: no setup or hold miss, nothing to change
   Vt swap: 16236 of 19018 cells to RVT, 2782 swaps undone in 14 passes
   Vt swap: standard-cell leakage at SS 0.3765 -> 0.1446 mW (61.6% less)

   make signoff:
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS maracaibo_rc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   CLOCK PASS / SHARES PASS / POWER RATIO PASS / RESET XCHECK PASS / SCAN SHIFT PASS
   own checks passed

   signoff run --release:
   PASS  record       21 of 21 items passed, 0 s
   figures: bench_coefficients_per_cycle=1.934 ... synth_cells=54242 die_area_um2=22459
   core_area_um2=21157 cell_area_um2=7909.2 wire_length_um=2.7092e+05 power_mw=23.782
   period_ns=0.941 setup_slack_ns=0.020065 hold_slack_ns=0.004513 timed_endpoints=33964
   exceptions=14 excepted_endpoints=812 max_delays_ns=0.941
   SIGNOFF PASS maracaibo_rc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   make handoff:
   maracaibo_rc_ss matches the netlist: 200 ports, each with its direction
   maracaibo_rc_ff matches the netlist: 200 ports, each with its direction
   maracaibo_rc.lef matches the netlist: 200 signal pins, supply pins on M8 and M9,
   obstructions on M1,M2,M3,M4,M5,M6,M7

Time taken
----------

Wall-clock times on the 15-core machine, each step alone on it except the last two.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - synthesis
     - 1.0 min
   * - floorplan, power grid, global and detailed placement
     - 4.1 min
   * - scan stitching
     - 0.7 min
   * - clock tree with repair
     - 5.3 min
   * - global route with repair
     - 5.5 min
   * - detailed route
     - 29.5 min
   * - ECO, Vt swap, final database and GDS
     - 6.2 min
   * - ``signoff run``, every check (8 jobs)
     - 14.7 min
   * - own checks
     - 10.2 min
   * - ``make signoff`` in all (peak memory 20.1 GB)
     - 77.3 min
   * - ``signoff run --release`` (8 jobs)
     - 13.2 min
   * - ``make handoff``, beside the ``--release`` run
     - 4.3 min

Comparison with r12 and the README
----------------------------------

r13 built the same design as r12. Its synthesized netlist, routed database, final netlist and DEF
are equal to r12's byte for byte. Its SPEF differs only in the date line, and its GDS only in
the date stamps of the library and its 172 cells (compared record by record with those stamps
left out). The hand-off views (both Liberty models, the LEF, both SDC files and the netlist) are
equal to those that ``make handoff`` built from r12.

Every figure therefore equals r12's, and so equals the README's table and the integration notes:

.. list-table::
   :header-rows: 1

   * - figure
     - r12
     - r13
     - limit
   * - setup at SS, sign-off
     - +20.1 ps
     - +20.1 ps
     - 0
   * - hold at FF, sign-off
     - +4.5 ps
     - +4.5 ps
     - 0
   * - clock insertion at SS (own check)
     - 329.2 ps
     - 329.2 ps
     - 350 ps
   * - clock skew at SS / FF (own check)
     - 58.6 / 43.4 ps
     - 58.6 / 43.4 ps
     - 80 ps
   * - clock-pin slew at TT, sign-off
     - 47.8 ps
     - 47.8 ps
     - 60 ps
   * - port-register skew from the mean, ``clk`` at SS, sign-off
     - 24.2 ps
     - 24.2 ps
     - 47.05 ps
   * - flops behind a gate
     - 99.44%
     - 99.44% (8,038 of 8,083)
     - at least 92%
   * - SLVT cells
     - 0%
     - 0%
     - at most 32%
   * - static IR drop, VDD / VSS
     - 2.03 / 1.71%
     - 2.03 / 1.71%
     - 3%
   * - idle / 4K30 power, share of full load (own check)
     - 8.0 / 25.4%
     - 8.0 / 25.4% of 5.596 mW
     - 15 / 35%
   * - placed cells
     - 54,468
     - 54,468
     - about 50,000
   * - cell area, standard cells
     - 7,909 um2
     - 7,909 um2
     -
   * - wire length
     - 270,919 um
     - 270,919 um
     -
   * - block power on the workload, SS (sign-off, SRAMs estimated)
     - 23.78 mW
     - 23.78 mW
     -
   * - hold buffers
     - 1,116
     - 1,116 (269 on 495 shift hops between leaves)
     -
   * - scan chains
     - 2,566 / 2,566 / 2,567 / 380 flops
     - 2,566 / 2,566 / 2,567 / 380 flops, each shifted 160 bits
     -

The trunk segment of the clock tree read 227.3 ps at SS against the specification's 165 ps
segment budget, as in r12, with the total insertion within 350 ps.

Not run or not judged
---------------------

- The DRC deck ran on 50 of the die's 247 windows, and 13,686 markers in 18 rules that stock
  blocks also break were not judged. ASAP7 has no LVS deck, and ``signoff`` traced the metal to
  the cells' pins instead.
- Four compare points of the RTL check (``u_config_cdc`` status holding bits) rest on 20,000
  random cycles.
- ``signoff``'s mutant run counts five survivors (4, 14, 17, 91, 105), as in r12; the README's
  open items say what stands against each.
- SRAM timing and power come from the fakeram's typical views, so paths through the SRAMs and
  every power figure that includes them are estimates.
- The block was not timed flat inside a chip.
