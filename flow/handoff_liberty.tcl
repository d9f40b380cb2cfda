# CORNER
# One corner a session, because with several loaded the fast model takes the slow corner's clock-to-output.
source $::env(PLATFORM_TCL)
suppress_message STA 1111
suppress_message STA 1140
set corner $::env(HANDOFF_CORNER)
foreach file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $file
}

# DESIGN
# The model is built on the netlist, not the database, because the database's supply ports would become plain input
# pins of the model.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(HANDOFF_SPEF)
report_parasitic_annotation
read_sdc $::env(HANDOFF_SDC)

# MODEL
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name $::env(DESIGN_NAME) $::env(HANDOFF_LIBERTY)
