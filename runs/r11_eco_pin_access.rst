r11: the ECO's detailed route stopped on a pin without access
==============================================================

Run r11 was ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone at commit
``eb2d19f``, with the power-up reset fix, the count-valid open condition and the new Vt swap
stage. It reached the ECO in 50 minutes with more margin than r10 at every stage.

.. code-block:: text

   worst slack max 50.72                                   (placement)
   worst slack max 16.44   worst slack min 6.47            (clock tree, 1,051 hold buffers)
   worst slack max 0.13    worst slack min 10.00           (global route, 65 hold buffers)
   [INFO DRT-0199]   Number of violations = 0.             (detailed route)
   ECO start: worst setup 23.7 ps, worst hold -2.3 ps
   ECO touched 1277 nets
   [ERROR DRT-1231] Pin u_ring_node/weight0\[10\]$_SDFF_PP0_/SI does not have access point
   Error: eco.tcl, 93 DRT-1231

Extraction of the routed database showed a hold miss of 2.3 ps at FF, which the global-route
estimate had not. The ECO's hold repair inserted buffers, and the incremental detailed route then
stopped in its first pass on the scan input of a ring-node flop. The router keeps the pin access
points of cells that did not change. Which change near this flop removed its access was not
looked into.

Continued by hand
-----------------

The ECO stage was then run by hand on r11's routed database, with a retry that destroyed the wire
of the named pin's net and routed again. The error came back in the second pass (at 6 threads),
the retry ran to its last iteration and left 77 violations, all shorts on M2 and M3 spread over
the die, not near the flop. We take the cause to be partial routes left by the aborted pass, but this
was not checked. The run was stopped there, and no sign-off was made.

The next run (r12) routed the whole design again from the global-route guides after the same
error, and ended with 77 violations too, so the partial routes were not the cause. The ECO now
mends a small hold miss by Vt swap and keeps placement and routing (see r12).

A second fault showed up when r11 was first resumed. ORFS lists the netlists present in the
results folder in ``RESULTS_V``, so the stamped settings changed as soon as ``3_scan.v`` existed,
and ``make`` reran every stage from the floorplan. ``RESULTS_V`` is now left out of the stamps.
