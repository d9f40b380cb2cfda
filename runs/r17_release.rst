r17: release run of 1.2
=======================

Run r17 is the clean run that release 1.2 rests on. It was made in a fresh clone at commit
``d53c191``, with ``build`` linked to an empty cache folder, and was not stopped or resumed:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record
   signoff run signoff/maracaibo_rc.toml --release -j 4 --out build/signoff-release
   signoff run signoff/maracaibo_rc_eco1.toml --release -j 8 --out build/signoff-release-eco1
   make handoff THREADS=4
   git pull (to 3dcd473), make handoff THREADS=4

``make signoff`` ran the base's flow from synthesis to GDS, ``signoff run`` on the base with every
check in both modes and the base's own checks, then ECO 1's copy and synthesis, the ECO on the
base's final database, its GDS, ``signoff run`` on ECO 1 and ECO 1's own checks. Both sign-off
runs wrote their figures to ``runs/signoff.csv``. The base's ``--release`` run started once the
base's sign-off had ended, beside the ECO's stages, and ECO 1's once ``make signoff`` had ended,
beside ``make handoff``.

Base
----

The base is release 1.1 as r15 built it. Its synthesis, scan netlist, routed database, final
netlist and DEF have the same MD5 sums as r15's:

.. code-block:: text

   96c99a8f90fcee4794cb22e8c839d50d  1_2_yosys.v
   c5a3de4994eb1fe862e78bab3846978f  3_scan.v
   c8e23cf3bf17210ef34e34fbf441416c  5_2_route.odb
   5a198ecdefbb553f3a6b8b946938fbc6  6_final.v
   57181e17ef90b8af797a57c30a9c9756  6_final.def

.. code-block:: text

   SIGNOFF PASS maracaibo_rc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SCAN SHIFT PASS / RESET XCHECK PASS / CLOCK PASS / SHARES PASS / POWER RATIO PASS
   own checks passed

.. code-block:: text

   signoff run signoff/maracaibo_rc.toml --release (32 min, beside the ECO's stages):
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS maracaibo_rc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

ECO 1
-----

The ECO took the same spares as in r16 and routed in the same five passes, and its final netlist
and DEF have the same MD5 sums as r16's (``379119443b39ae79cbf835f85d3a114c`` and
``4dfdbb3615775aae8993b137135e3602``).

.. code-block:: text

   ratio_high           NAND2    spare_80_2       NAND2x1_ASAP7_75t_R        80      5.0 um
   ratio_zero_buffer    BUF      spare_80_7       BUFx4_ASAP7_75t_R          80      4.7 um
   ratio_zero           NOR2     spare_77_4       AOI22x1_ASAP7_75t_R        77     18.8 um
   id_bit_0             TIE      spare_25_tie     TIELOx1_ASAP7_75t_R        25      4.1 um
   ECO 1: 21 spare cells used, 13 cells left without a load
   ECO 1: 60 nets touched
   [INFO DRT-0199]   Number of violations = 164.      (first pass)
   [INFO DRT-0199]   Number of violations = 0.        (fifth pass)
   [INFO DRT-0267] cpu time = 01:53:44, elapsed time = 00:16:35, peak = 20717.06 (MB)

   SIGNOFF PASS maracaibo_rc-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       8 of 8 items passed, 178 s      (base_layers, clock_tree, pins, outline, V7, M8, V8, M9: 0 changes)
   PASS  goals        9 of 9 items passed, 0 s        (cells added, removed, resized and moved: 0)
   figures: nets_rerouted=71 setup_slack_ns=0.020257 hold_slack_ns=0.014056 synth_cells=54096

.. code-block:: text

   make eco1_own_checks:
   PASS every endpoint at or above the hold goal of 10 ps, worst 14.06 ps
   PASS clock insertion and skew within their limits after the ECO
   Nets: 60 touched by the ECO, 71 rerouted, 11 of them untouched
   ECO comparison: all passed
   FAIL 1 endpoints under the hold goal of 10 ps, ... at 5.00 ps        (bad-input run, must fail)
   SCAN SHIFT PASS / RESET XCHECK PASS / SHARES PASS / POWER RATIO PASS
   NOTE 20 spare cells used in 7 groups, 796 free, 95 of 102 groups left whole
   NOTE 1 tied design pins u_ring_node/_1105_/A1 on spare_25_low
   PASS every one of 162 tiles of logic has a free NAND2 and NOR2 within 15.4 um (farthest from the cells at 157.0 77.0), reach 20.0 um
   FAIL 1 inputs of used spares float or have no driver spare_25_1/A (open)      (bad-input run, must fail)
   ECO 1 own checks passed

   signoff run signoff/maracaibo_rc_eco1.toml --release (19.2 min, beside make handoff):
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS maracaibo_rc-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make signoff`` took 174 minutes with a peak of 22.0 GB. For 23 of them ``make ci`` ran beside it
in another clone, and the base's ``--release`` run for 32. r15, with the base alone, took 84.

Hand-off
--------

The first ``make handoff`` (11.3 minutes) built and loaded every view of both releases and
passed the comparison of ECO 1's LEF with the base's. It then failed in that comparison's
bad-input run, because the ``sed`` address ``0,/RECT/`` stopped at the first ``DIRECTION`` line
and the copy of the LEF came out unchanged, so the comparison passed where it had to fail. The
same mistake had gone unseen when the run was written. Commit ``3dcd473`` anchors the address
on a ``RECT`` line and changes nothing else. ``make handoff`` at ``3dcd473`` on the same build
then passed:

.. code-block:: text

   make handoff at 3dcd473 (3.3 min, the views already built):
   maracaibo_rc_ss matches the netlist: 200 ports, each with its direction            (both releases)
   Unannotated drivers by class: 1076 unannotated, 0 partially unannotated           (1.1)
   Unannotated drivers by class: 1069 unannotated, 0 partially unannotated           (1.2)
   Every driver without parasitics is a tie cell output or unloaded
   .../eco1/views/handoff/maracaibo_rc.lef matches the netlist: 200 signal pins, supply pins on M8 and M9, obstructions on M1,M2,M3,M4,M5,M6,M7
   Rejected unannotated driver: _07_/Y (AND2x2_ASAP7_75t_R) drives net _00_ with 4 loads   (bad-input run, both)
   PASS outline 182.412 by 123.12 um, as in the base
   PASS 202 pins with the base's shapes, layers and directions
   NOTE obstructions equal the base's
   FAIL 0 pins in one view only, 1 pins changed, first clk                          (bad-input run, must fail)

The base's views have 1,076 drivers without parasitics, as in r15, and ECO 1's have 1,069. Of the
816 spare outputs, 20 now drive nets, and the 13 ratio inverters that ECO 1 left without a load
join the unloaded class.

Before and after
----------------

Release 1.1 is r15 and release 1.2 is r17. The sign-off figures are ``signoff``'s, the clock,
power-ratio and spare figures the own checks'.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (r15)
     - 1.2 (r17)
   * - setup at SS, both modes
     - +20.26 ps
     - +20.26 ps
   * - hold at FF, both modes
     - +14.02 ps
     - +14.06 ps
   * - clock insertion at SS / FF (``clk``)
     - 326.8 / 207.4 ps
     - 326.7 / 207.3 ps
   * - clock skew at SS / FF (``clk``)
     - 55.2 / 40.1 ps
     - 55.2 / 40.1 ps
   * - clock-pin slew at TT
     - 47.2 ps
     - 47.2 ps
   * - static IR drop, VDD / VSS
     - 2.04 / 1.71%
     - 2.04 / 1.71%
   * - power of the sign-off workload, SRAMs included
     - 23.782 mW
     - 23.783 mW
   * - leakage in that power
     - 0.9500 mW
     - 0.9500 mW
   * - idle and 4K30 against full load (standard cells)
     - 8.0% and 25.4% of 5.597 mW
     - 8.0% and 25.4% of 5.598 mW
   * - DRC (50 of 247 windows)
     - 0, 13,838 stock markers
     - 0, 13,842 stock markers
   * - wire length and vias
     - 271,743 um, 547,797
     - 272,171 um, 548,131
   * - placed cells, cell area
     - 55,434, 8,004.9 um2
     - 55,434, 8,004.9 um2
   * - free spare cells
     - 816 in 102 whole groups
     - 796, 95 groups whole

Hold moved by at most -4.5 ps at an endpoint (``u_history/u_bank0/u_ram/addr_in[4]``, 30.98 to
26.49 ps). The four largest losses are the address and write-enable pins of history bank 0, whose
paths the ECO did not change, and the next ones its write data (-2.8 to -3.0 ps), which now pass
through the floor gates. Why the address pins lost 4 ps was not looked into. The 11 clock root
nets that the router reshaped without being given them may be the cause, which was not checked.
The 12 endpoints that are new under 40 ps lie between 36.1 and 40.0 ps.

Not run or not covered
----------------------

- The DRC deck ran on the 50 windows that ``signoff`` samples, and ASAP7 has no LVS deck.
- No mutant of the signed-off draw lies in the lines that ECO 1 changes.
- The held-write and the clear-in-divide cases are seen only through later decisions.
