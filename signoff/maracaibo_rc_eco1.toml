include = "signoff/maracaibo_rc_common.toml"
name = "maracaibo_rc-eco1"
design = "build/eco1/design.json"
patience = 4

# The patched copy's RTL through the base's synthesis script is the reference of equivalence. The layout is the ECO
# on the base's final database. The gate simulation of the base's final netlist with ECO 1's bench sets the layout
# to the base's (-D layout=build/flow/results).
[vars]
layout = "build/eco1/flow/results"

[files]
synth = "build/eco1/flow/results/1_2_yosys.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

# METAL-ONLY FOOTPRINT
# Every cell, tap, filler, spare and macro of release 1.1 stays in place and of its master, with the clock tree, the
# pins and the outline. Signals end on M7, so the wires and vias from M7 up carry only the power grid.
[frozen]
start = "build/flow/results/6_final.odb"
keep = ["base_layers", "clock_tree", "pins", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "ECO 1 is a metal revision: it connects spare cells and reroutes signal wires on M1 to M7 only"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
