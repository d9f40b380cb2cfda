r05: four lanes, the placed design of record
============================================

With ``LANES`` set to 4 (r01) and the controller's arithmetic pipelined (r02), ``make place`` ran
from synthesis to detailed placement in 7.5 minutes on 6 threads.

.. code-block:: text

   Cell area 7212.5 um2, macro area 4213.4 um2, core 178.092 x 118.800 um
   Design area 12036 um^2 57% utilization.
   Total cells:                   53876
   worst slack max 86.73
   tns max 0.00
   worst slack min -12.08        (ideal clocks, before any hold repair)
   PATH 86.7 u_controller/head_reload -> u_controller/change[33] | 16 stages
   PATH 93.1 u_controller/demand[17] -> u_controller/g_multiplier[1].key[22] | 17 stages

Every path within 100 ps of the clock is now inside the controller: the fullness change after a
booking and the distance key of the lane choice. They have 87 ps of margin at placement, which the
clock tree, scan stitching (13 ps on a trial database) and routing will use up in part.

The floorplan check (``make check_floorplan``) passed every item, and ``signoff run --early`` on
the same database passed lock, placement (taps), sdc, constrained and exceptions. The picture is
``placed.png``: the CTU buffers at the west edge, the lanes in the middle, the controller at the east
between the history SRAMs.

Open: the lanes are placed as blobs rather than the horizontal stripes of the floorplan plan,
because no region constrains them; hold, clock tree, routing and the power figures are not
measured.
