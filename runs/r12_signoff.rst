r12: sign-off of the region-gate design
========================================

Run r12 started as ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone at commit
``cadd7a9``, with an empty build folder. Up to the detailed route it repeated r11 exactly (the
same routed database, byte for byte in size, and the same ECO start). It then met the ECO fault
of r11 twice, and the clone was moved forward twice to a later commit and ``make signoff`` was
started again in the same build. Each time only the ECO script or its settings had changed, so
``make`` reran the ECO and every later stage and kept the rest. Its figures therefore come from
commit ``8177d52`` for the ECO onwards, and from stages built at ``cadd7a9`` before it, whose
inputs are the same at ``8177d52``. An uninterrupted clean run at ``8177d52`` has not been made.

.. code-block:: text

   ECO start: worst setup 23.7 ps, worst hold -2.3 ps
   ECO touched 1277 nets
   [ERROR DRT-1231] Pin u_ring_node/weight0\[10\]$_SDFF_PP0_/SI does not have access point
   ECO: 1 pins without access, 53861 wires destroyed, full detailed route
   [INFO DRT-0199]   Number of violations = 77.             (48th pass, then the run was stopped)

   ECO start: worst setup 23.7 ps, worst hold -2.3 ps         (at 8177d52)
   ECO hold swap pass 1: 2 cells to RVT, worst hold 2.4 ps
   ECO: no setup or hold miss, nothing to change
   Vt swap: standard-cell leakage at SS 0.3765 -> 0.1446 mW (61.6% less)
   SIGNOFF PASS maracaibo_rc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

ECO
---

With the script of ``dd5f213``, the ECO's buffer repair again stopped the incremental route on
DRT-1231, and the full reroute from the guides that followed ended with 77 violations (47 metal
spacing, 19 shorts, 6 end-of-line keep-outs, one cut spacing, one end-of-line spacing and 3
rechecks). The incremental pass was therefore not the cause, and the ECO's placement of the new
buffers is the likely one. This was not examined further.

The hold miss was 2.3 ps at FF. The ECO now first moves the LVT cells of each failing hold path,
launch flop included, to their RVT twins, and undoes the swaps if setup would fall below
min(starting setup, 20 ps). Two cells were enough, with no change of placement or routing, so the
ECO had nothing left to route. Buffer repair remains for hold misses deeper than 10 ps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r10
     - r12
     - limit
   * - setup at SS, sign-off
     - +7.6 ps
     - +20.1 ps
     - 0
   * - hold at FF, sign-off
     - +1.9 ps
     - +4.5 ps
     - 0
   * - clock insertion at SS (own check)
     - 327.3 ps
     - 329.2 ps
     - 350 ps
   * - clock skew at SS / FF (own check)
     - 57.5 / 34.8 ps
     - 58.6 / 43.4 ps
     - 80 ps
   * - clock-pin slew at TT, sign-off
     - 50.7 ps
     - 47.8 ps
     - 60 ps
   * - flops behind a gate
     - 99.46%
     - 99.44%
     - at least 92%
   * - SLVT cells
     - 0%
     - 0%
     - at most 32%
   * - static IR drop, VDD / VSS
     - 2.03 / 1.67%
     - 2.03 / 1.71%
     - 3%
   * - placed cells
     - 54,711
     - 54,468
     - about 50,000
   * - cell area, standard cells
     - 7,929 um2
     - 7,909 um2
     -
   * - wire length
     - 274,611 um
     - 270,919 um
     -
   * - block power on the workload, SS (sign-off, SRAMs estimated)
     - 24.25 mW
     - 23.78 mW
     -

The trunk segment (root buffer to stage gate, region gate included) read 227.3 ps at SS against
the specification's 165 ps segment budget, with the total within 350 ps.

Hold buffers
------------

Counted by ``scripts/hold_buffers.tcl`` on each final database.

.. list-table::
   :header-rows: 1

   * - class
     - run B (r07)
     - r10
     - r12
   * - shift hop within one leaf
     - not counted by class
     - 0 (on 7,579 hops)
     - 0 (on 7,580 hops)
   * - shift hop between leaves
     - 2,812 (on 4,385 hops)
     - 280 (on 496 hops)
     - 269 (on 495 hops)
   * - shift hop at a scan port
     - not counted by class
     - 9
     - 12
   * - shift hop shared with data
     - not counted by class
     - 7
     - 9
   * - functional
     - not counted by class
     - 957
     - 826
   * - total
     - 3,785
     - 1,253
     - 1,116

Power
-----

``scripts/power_ratio.py`` on the final netlist and SPEF, standard cells at SS 100 C, each run
with the activity of its own bench run over its window (100% of pins annotated). The six SRAMs
are left out of the ratios; their power comes from the fakeram's typical view and is an estimate
(0.773 mW at idle, 1.256 mW at 4K30 and 3.569 mW on the workload). The ``rate4k30`` case holds
364 4x4, 57 8x8, 27 16x16 and 8 32x32 blocks.

.. list-table::
   :header-rows: 1

   * - run
     - run B (r07), mW
     - r10, mW
     - r12, mW
     - r12 share of full load
     - limit
   * - idle
     - 2.089
     - 0.713
     - 0.447
     - 8.0%
     - 15%
   * - 4K30 (``rate4k30``)
     - 2.900
     - 1.707
     - 1.420
     - 25.4%
     - 35%
   * - full load (``workload``)
     - 6.847
     - 6.075
     - 5.596
     -
     -

.. list-table:: By group, mW (internal, switching and leakage together)
   :header-rows: 1

   * - run
     - group
     - run B
     - r10
     - r12
   * - idle
     - clock
     - 1.488
     - 0.231
     - 0.233
   * - idle
     - registers
     - 0.344
     - 0.237
     - 0.087
   * - idle
     - logic
     - 0.257
     - 0.244
     - 0.127
   * - 4K30
     - clock
     - 1.630
     - 0.533
     - 0.549
   * - 4K30
     - registers
     - 0.782
     - 0.693
     - 0.501
   * - 4K30
     - logic
     - 0.488
     - 0.481
     - 0.370
   * - full load
     - clock
     - 2.219
     - 1.477
     - 1.520
   * - full load
     - registers
     - 2.816
     - 2.773
     - 2.415
   * - full load
     - logic
     - 1.812
     - 1.826
     - 1.662

The region gates (r10) took the clock group at idle from 1.488 to 0.231 mW. The Vt swap (r12)
then took standard-cell leakage at idle from 0.461 to 0.196 mW, and the stage's own report gives
0.3765 to 0.1446 mW at SS with no activity. It moved 16,236 of 19,018 candidate cells from LVT to
RVT, and left the clock tree, the synchronizers and cells with an output slew above 150 ps on LVT.
Setup stayed at +20.1 ps and hold at +4.5 ps in sign-off.

Release check
-------------

After the sign-off run, ``signoff run signoff/maracaibo_rc.toml --release -j 8`` ran on the same
build, with the figures just recorded and an empty pending list, in 19.5 minutes:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS maracaibo_rc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... synth_cells=54242 die_area_um2=22459 core_area_um2=21157 cell_area_um2=7909.2
   wire_length_um=2.7092e+05 power_mw=23.782 period_ns=0.941 setup_slack_ns=0.020065
   hold_slack_ns=0.004513 timed_endpoints=33964 exceptions=14 excepted_endpoints=812

Its figures equal those of the sign-off run and of the README's table. The second part of r12,
from the ECO to the end of the own checks, took 42 minutes on 8 threads. The first part, from an
empty build to the stopped ECO route, took two hours, of which about an hour went to the ECO's
failed routes.

Not run or not judged
---------------------

- ``record`` was not compared, because this run wrote ``runs/signoff.csv`` afresh.
- The DRC deck ran on 50 of the die's 247 windows, and 13,686 markers in 18 rules that stock
  blocks also break were not judged. ASAP7 has no LVS deck, and ``signoff`` traced the metal to
  the cells' pins instead.
- Four compare points of the RTL check (``u_config_cdc`` status holding bits) rest on 20,000
  random cycles.
- SRAM timing and power come from the fakeram's typical views, so paths through the SRAMs and
  every power figure that includes them are estimates.
