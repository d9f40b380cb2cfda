include = "signoff/maracaibo_rc.toml"

# ECO FOOTPRINT
# The hold ECO runs on the routed database after the Vt swap. It may add buffers and reroute their nets, and no
# cell that was there before may move or go.
[frozen]
start = "build/flow/results/5_3_vt.odb"
keep = ["placement", "clock_tree", "pins", "outline"]
reason = "the ECO locks every placed cell while its buffers are legalized"
