r03: row-end drain longer than 384 cycles
=========================================

The top-level bench counts the cycles in which ``s_coef_tvalid`` is high and ``s_coef_tready`` is
low inside a row's last CTU, against the specification's 384 cycles a row.

.. code-block:: text

   fail run/test=workload: BENCH FAIL workload: cycle 14171: row 0 stalled the input for 402 cycles
   fail run/test=frames:   BENCH FAIL frames: cycle 3413: row 0 stalled the input for 396 cycles
   fail run/test=history:  BENCH FAIL history: cycle 8949: row 7 stalled the input for 390 cycles
   fail run/test=drain:    BENCH FAIL drain: cycle 4943: row 0 stalled the input for 390 cycles

Cause: the drain compared only the finished blocks' read work with 128 cycles. The registered
``tready`` and the six cycles from a block's last write to its first pair were not counted, so the
first drain after a 32x32 block lasted 518 - 128 = 390 cycles, and each later Cb block of the same
CTU dropped ``tready`` for another 5 or 6 cycles while the compare caught up.

Fix: the ingest counts unread beats (taken at the pin, pair not yet sent by the reader) and
releases at 134, compared as the count will stand after the current cycle. The first drain is then
at most 518 - 134 = 384 cycles, later Cb blocks cost nothing, and the row's last pair leaves the
reader at most 135 cycles after the row's last beat.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - worst stall a row
     - 414
     - 384
   * - decision latency (cycles)
     - 153
     - 154
   * - coefficients a cycle (workload)
     - 1.932
     - 1.934
   * - bench runs passing
     - 7 of 11
     - 11 of 11
