r10: the region-gate design through the whole sign-off
=======================================================

Run r10 was ``make signoff THREADS=8`` in a fresh clone at commit ``562e790`` (region gates, lane
stripes, leaf-order chains, the tree stage with its final gate sizes), with an empty build folder.
It took 66 minutes to the end of the own checks. An earlier run of the same kind at ``663b10a``
(r09) was cut off by a machine stop during ``signoff run`` and left no results. Its tree stage had
used ICGx8DC among the leaf gate sizes, and the tree estimate of that version read 63.3 ps of
skew and 359.3 ps of insertion at SS against 51.3 ps and 347.4 ps without ICGx8DC, so r10 left it
out.

Every own check passed, and ``signoff run`` passed 27 checks and failed two.

.. code-block:: text

   FAIL  gatesim      0 of 24 items passed, 615 s
           fail synth/test=idle: fails from seed1, seed2: BENCH FAIL idle: cycle 2: a core port is
           ready or valid while rst_n is asserted
   FAIL  record       18 of 21 items passed, 0 s
           fail cell_area_um2: 7929.2, recorded as 8119.8 (within 162)
           fail power_mw: 24.251, recorded as 25.052 (within 0.501)
           fail wire_length_um: 2.7461e+05, recorded as 2.4978e+05 (within 5e+03)
   SIGNOFF FAIL maracaibo_rc (not signed off): 27 passed; failed: gatesim, record

Reset at power-up
-----------------

The synthesized netlist failed every bench run with random initial values (seeds 1 and 2), and
passed with all ones and with seed 3. The final netlist passed all seeds, which was chance. The
decision's valid register was clocked by the control region gate. At power-up the gate's enable
flop can hold 0, so the first edge in reset did not reach the region, and ``m_dec_valid`` kept
its power-up value until the second edge. The input links' ready registers are on the root clock
and were not affected. The register now sits on the root clock. It changes only at edges where
the region is open, so the function is the same, and the synthesized netlist passed all 12 gate
runs afterwards (``signoff run --only gatesim`` at ``6b62d0a``, synthesized netlist only).

Setup margin
------------

Sign-off read +7.6 ps at SS, against +25.9 ps for run B. The worst path ran from the pin
``s_bits_valid`` through the count transfer, the controller's open condition and the region OR to
``u_control_region/enable_q``, seven cells after an input delay of 424 ps. The enable flop hangs on
the ungated branch and is clocked 43 ps ahead of the register that the input budget counts from.

.. code-block:: text

   Startpoint: s_bits_valid (input port clocked by clk)
   Endpoint: u_control_region/enable_q$_DFF_P_
                                           1.1415   data arrival time
                                           1.1490   data required time
                                           0.0076   slack (MET)

The open condition now takes the pin's valid instead of the transfer. Opening the region while a
count waits behind a full holding register clocks it on edges where nothing changes, which is
safe, and the count still opens the gate for the edge after its transfer. The next paths, in the
controller's ratio multiplier, had +20.8 ps in the flow's final report.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run B (r07)
     - r10
     - limit
   * - setup at SS, sign-off
     - +25.9 ps
     - +7.6 ps
     - 0
   * - hold at FF, sign-off
     - +5.5 ps
     - +1.9 ps
     - 0
   * - clock skew at SS / FF (own check)
     - 88.6 / 59.9 ps
     - 57.5 / 34.8 ps
     - 80 ps
   * - clock insertion at SS (own check)
     - 304.3 ps
     - 327.3 ps
     - 350 ps
   * - hold buffers (``scripts/hold_buffers.tcl``)
     - 3,785
     - 1,253
     -
   * - flops behind a gate
     - 98.21%
     - 99.46%
     - at least 92%
   * - idle / full load (own check)
     - 30.5%
     - 11.7%
     - 15%
   * - 4K30 / full load (own check)
     - 42.4%
     - 28.1%
     - 35%
   * - standard cells, full load
     - 6.847 mW
     - 6.076 mW
     -
   * - cells (sign-off, placed)
     - 57,109
     - 54,711
     - about 50,000
   * - wire length
     - 249,780 um
     - 274,610 um
     -

Hold buffers by class in r10: none on the 7,579 shift hops within a leaf, 280 on 496 hops between
leaves, 9 at scan ports, 7 on hops shared with data paths and 957 functional. The trunk segment of
the insertion (root buffer to stage gate, region gate included) read 227.3 ps against the
specification's 165 ps segment budget, and the total stayed within 350 ps.

The record check failed because cell area, power and wire length moved by more than 2% from run
B's recorded figures, which is expected after the region gates. The next sign-off run records them
again.

Not run on r10: the hand-off views were built from this database only as a trial of the scripts,
and no leakage recovery had been applied (standard-cell leakage 0.379 mW at SS).
