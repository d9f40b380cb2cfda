r22: reset sweep with windows in time
=====================================

Run r22 is the bench of commit ``22b9b17`` on main, run through ``signoff`` at both grades before
the release run (r23):

- ``signoff run signoff/maracaibo_rc.toml --only design,bench`` and the same for
  ``signoff/maracaibo_rc_fast.toml``, side by side;
- ``signoff run signoff/maracaibo_rc_fast.toml --only design,coverage,mutants -j 4``, beside the
  layout stages of r23.

The RTL is that of release 2.0. The layout checks, gatesim on both netlists and the release bars
ran in r23.

What changed in the bench
-------------------------

``git diff efb26f8 22b9b17 -- tb/maracaibo_rc_tb.sv`` gives 56 lines added and 10 removed. They
fall in four places and in no assertion:

.. code-block:: text

   place                       lines   change
   case folder                   1/1   "build/eco1/src/tests/cases/" becomes "tests/cases/"
   watchdog of reset_sweep       1/1   900,000 becomes 1,500,000 core cycles
   sweep windows                34/0   constants of the first transfer after rst_n (38 clk and
                                       3 ring_clk edges, 2 ring_clk cycles of margin, a step of
                                       2 clk cycles, 6 ring_clk cycles for a write to land) and
                                       the task that turns them into offsets at the run's period
                                       and prints them
   ring-write trial             13/4   the write is sent write_lead ring_clk cycles into the
                                       trial, in a fork beside the core reset, so that the reset
                                       can come first; with write_lead = 0 it is the old trial
   sweep loops                   7/4   the four loops run to the windows' ends instead of 64 and
                                       80 core cycles; the call of the window task with its
                                       comment

``tb/pending`` loses its four rows for the fast grade. The fail condition ``sweep %0d never
straddled a configuration transfer`` and every other check of the bench are unchanged. No check
of the counts was added, because the change is held to the windows; the counts below are read
from the logs.

The windows come from the specification (Crossings, First transfer after a reset): the copy after
a core reset comes at most 38P + 3R after the release of ``rst_n`` (P the ``clk`` period, R the
``ring_clk`` period of 10 ns), and each window runs 2R past that.

Sweep windows and outcomes
--------------------------

From ``bench/run.test=reset_sweep.log`` of each level. New and old are the trials that ended with
the set after and before the event.

.. code-block:: text

                              941 ps, before   941 ps, r22      870 ps, before   870 ps, r22
   transfer bound (ns)        -                65.76            -                63.06
   window (ns)                -                85.76            -                83.06
   core reset offsets         0 to 63          0 to 92          0 to 63          0 to 96
   ring write lead, offsets   0, 0 to 78 by 2  4, 0 to 128 by 2 0, 0 to 78 by 2  3, 0 to 127 by 2
   ring / both resets         0 to 62 by 2     0 to 92 by 2     0 to 62 by 2     0 to 96 by 2
   core reset  new / old      64 / 0           93 / 0           64 / 0           97 / 0
   ring write  new / old      32 / 8           36 / 29          30 / 10          37 / 27
   ring reset  new / old      30 / 2           30 / 17          32 / 0 (fails)   33 / 16
   both resets new / old      32 / 0           47 / 0           32 / 0           49 / 0

"Before" is r21's bench (``efb26f8``). With the old window the ring-reset sweep landed 2 trials
after the transfer at 941 ps and none at 870 ps, where the run failed. With the new windows the
ring write lands 27 to 37 trials on each side of the transfer and the ring reset 16 to 33, at
both grades. The core-reset and both-resets sweeps can end only with the set after the event,
which the bench checks in each trial.

The ring reset's last new outcome is at offset 58 (941 ps) and 64 (870 ps), that is, the copy came
about 56 ns after the release in both runs. The bound of 63 to 66 ns is longer, because the bench
runs the two clocks at one fixed phase, not at the slowest alignment.

Times
-----

Verilator's simulated time and the sum of the wall times over the twelve runs. Wall times depend
on the machine's load and vary by about a third between runs.

.. code-block:: text

                              941 ps, r21      941 ps, r22      870 ps, r21      870 ps, r22
   reset_sweep simulated      288 us           424 us           265 us           408 us
   reset_sweep wall           4.9 s            5.1 s            4.6 s            5.8 s
   all twelve runs, wall      13.8 s           15.2 s           14.2 s           17.7 s

``signoff`` asks that all runs together stay under 40 seconds. The gate-level times are in r23.

Coverage and mutants at 870 ps
------------------------------

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 163 s
   PASS  mutants      2 of 2 items passed, 402 s

   lines      100 %, 1027 of 1027 covered
   branches   99.782 %, 458 of 459 covered; not rtl/rc_lane.v:26 (cond_then)
   mutants    90 %, 27 of 30 caught (2 others proved equivalent, 1 set aside)
   control    90 %, 18 of 20 caught (0 others proved equivalent)

These equal the figures at 941 ps in r21. The survivors are those listed in the README (14, 17,
91, 105).
