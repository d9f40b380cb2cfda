r02: first placement, controller arithmetic
===========================================

The first placement of the full design (six lanes, RTL of the first integration) missed setup at
SS by far:

.. code-block:: text

   worst slack max -291.84     (global placement, estimated parasitics)
   worst slack max -238.76     tns max -46979.30   (after repair)
   ENDPOINTS u_controller 403
   ENDPOINTS g_lane[*].u_lane 54
   PATH -238.8 u_controller/step[1] -> u_controller/g_multiplier[1].g_part[3].value[33] | 27 stages
   PATH  -50.4 u_config_cdc/g_config[2].active_bits[1] -> g_lane[3].u_lane/u_quant1/sum_reg[21] | 17 stages

Cause: in the controller, a high-fanout lane-select register fed the ratio multipliers through a
wide mux, and the partial products and fullness adders were written as plain operators, which the
flow maps to long carry chains at this clock. In the lanes, the deadzone shift from the
configuration registers on the west side went straight into the quantizer's rounding adder.

Fix: the controller registers the selected operand and duplicates the select, writes the 32 x 16
products as carry-save trees over several stages with registered final adds, and splits the wide
fullness and target adders. Each lane registers its own copy of the shifted deadzone, so only a
local register reaches the adders.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
   * - before
     - -238.8
     - -47.0
     - 457
   * - after (RTL of 22:15, six lanes)
     - +41.5
     - 0
     - 0

Clocks were ideal and hold was not judged in either run.
