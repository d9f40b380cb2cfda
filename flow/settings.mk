# FLOORPLAN
# The outline is frozen at the first full pass: 3:2 at 54% starting utilization, and a margin of 40 sites.
export CORE_WIDTH = 178.092
export CORE_HEIGHT = 118.8
export CORE_MARGIN = 2.16
export MACRO_CHANNEL = 20
export MACRO_HALO = 2
export TAP_DISTANCE = 25

# PLACEMENT
export PLACE_DENSITY = 0.62
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 20
export PLACE_REPAIR_ITERATIONS = 1000

# SLVT
# The budget holds idle power at 941 ps under its limit (specification, Vt budget). Each stage's target is the
# setup goal of 10 ps plus what the later stages took from the worst paths in the trial at 870 ps. The routed
# database's swap aims at ECO_VT_SETUP_MARGIN.
export SLVT_BUDGET = 4000
export SPEED_SWAP_PASSES = 10
export SPEED_SWAP_SLACK_PLACE = 60
export CTS_SPEED_SWAP_SLACK = 30

# Spare cells, in RVT for their leakage
export SPARE_CELLS = INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R \
  OAI22x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R BUFx4_ASAP7_75t_R
export SPARE_TIE = TIELOx1_ASAP7_75t_R
export SPARE_TIE_PIN = L
export SPARE_GROUPS = 80
export SPARE_BIN = 20

# Lane stripes
export LANE_UTILIZATION = 0.55
export LANE_CHANNEL = 1.08
export SPINE_WIDTH = 2.16

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# CLOCK TREE
export CTS_MIN_LAYER = M4
export CTS_ROOT_BUFFER = BUFx24_ASAP7_75t_L
export CTS_BUFFERS = BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_TREE_SIZES = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 40
export CTS_MACRO_CLUSTER_SIZE = 16
export CTS_MACRO_CLUSTER_DIAMETER = 40
export CTS_SRAM_GATE = ICGx4_ASAP7_75t_L
export CTS_REGISTER_GATE = ICGx4_ASAP7_75t_L
export CTS_GATE_SIZES = ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
export CTS_REGION_GATE = ICGx4_ASAP7_75t_L
export CTS_REGION_PULL = 0.25
export CTS_BRANCH_BUFFER = BUFx8_ASAP7_75t_L
export CTS_UNGATED_BUFFER = BUFx8_ASAP7_75t_L
export CTS_BALANCE_BUFFER = BUFx4_ASAP7_75t_L
export CTS_BALANCE_TOLERANCE = 5
# Estimated at SS. The estimate reads about 5 ps above the routed slew, and typical is about 0.8 of SS.
export CTS_GATE_SLEW = 70
export HOLD_SLACK_MARGIN = 10
export HOLD_MAX_BUFFER_PERCENT = 40

# ROUTING
# M2 carries the cells' pins and most short nets, so it gives up more capacity than the layers above.
export ROUTE_ADJUSTMENT = 0.25
export ROUTE_ADJUSTMENT_M2 = 0.4
export DRT_END_ITERATION = 64

# ECO
# Hold is judged on extracted parasitics here. The margin is the sign-off goal of 10 ps and 4 ps for what the flow
# and sign-off read apart on port paths.
export ECO_HOLD_MARGIN = 14
export ECO_HOLD_BUFFER = BUFx2_ASAP7_75t_R
export ECO_HOLD_PASSES = 6
# An endpoint takes hold buffers only with this much setup slack, room for a few buffers at SS.
export ECO_HOLD_SETUP = 80
# The Vt swap leaves this much setup slack, because the port budgets follow the mean register clock arrival, which
# moves a little when swapped flops load the tree differently.
export ECO_VT_SETUP_MARGIN = 20
export ECO_VT_PASSES = 16
export ECO_VT_SLEW = 150
