r20: first clean run of release 2.0
===================================

Run r20 was ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of commit
``159ae95`` with an empty build folder. It went from synthesis to both sign-offs and the own
checks without a stop in 117 minutes, with a peak of 22.4 GB. It gave SIGNOFF PASS at 941 ps,
showed three faults, and was replaced by r21 as the release run.

What passed
-----------

.. code-block:: text

   SIGNOFF PASS maracaibo_rc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.061185 hold_slack_ns=0.013308 (941 ps)
   maracaibo_rc_fast: setup_slack_ns=0.019904 hold_slack_ns=0.013308 (870 ps)

Setup is +61.2 ps at 941 ps and +19.9 ps at 870 ps, hold +13.3 ps at FF. The speed swap left
1,631 SLVT cells before the leakage recovery (fillers included) and the recovery brought the
logic down to 419 SLVT cells (0.75%). The hold ECO added 85 buffers and moved no cell. Scan
shift passed on all four chains with the spare flops in them, the four-state reset check and
the clock report passed at both periods (insertion 328.9 ps, skew 55.1 ps at SS and 43.9 ps at
FF), and the spare check passed with its bad-input run failing on the flop alone.

Faults
------

- **Fast grade's bench.** At 870 ps the locked bench's ``reset_sweep`` run fails, and with it the
  same run on both netlists and the coverage and mutant runs, which need every bench run to pass.
  The sweep moves the ring reset over the 64 core cycles after a core reset, and at 870 ps the
  last offset comes 54 ns after it, before the configuration transfer ends. At 941 ps offsets 60
  and 62 land after the end of the transfer. The RTL is the same at both grades, so the runs are
  listed in ``tb/pending`` for ``maracaibo_rc_fast`` (commit ``ce3ffdb``).
- **Power ratios.** Both own power checks stopped in OpenSTA's ``read_vcd``:

  .. code-block:: text

     Error: stoll
     POWER RATIO FAIL (the check did not complete)

  A search over the activity file found the first line that stops it,
  ``r0.9409999999999999 #K&``: the reader takes any token that starts with ``#`` for a time
  stamp, and Verilator had given a real variable the code ``#K&``. r17's file had no such
  code on a vector or real. The power check now renames every code that starts with ``#``
  before OpenSTA reads the file (commit ``6dcce21``). Run again on r20's final netlist with
  the renaming, the checks passed at both periods: idle 9.2% and 4K30 26.3% of 5.808 mW at
  941 ps, idle 8.8% and 4K30 26.0% of 6.258 mW at 870 ps.
- **A spare flop on the wrong clock.** CI's floorplan check on the same commit failed on one
  spare flop:

  .. code-block:: text

     FAIL 1 faults in the 89 spare flops (86 on clk, 3 on ring_clk) {spare_19_flop/CLK is on clk,
     which 0 of the 16 nearest registers have}

  The flop's clock was chosen from the registers around the group's place at global placement,
  and legalizing then moved the group in among the ring node's registers. The clock and scan
  enable are now joined after the detailed placement (commit ``caeb80f``), and the same
  placement then put four flops on ``ring_clk`` and passed the check.

The spare check in the own checks does not hold the flop to its neighbours' clock, so r20's own
run did not see the third fault.
