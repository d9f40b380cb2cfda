# HAND-OFF VIEWS
# The views are built from the final database of the sign-off run. HANDOFF_FROM can point at the results of another
# build, which is then only read.
HANDOFF = $(abspath $(BUILD))/handoff
HANDOFF_FROM ?= $(RESULTS)
HANDOFF_NAME = maracaibo_rc

HANDOFF_CORNER_ss = slow
HANDOFF_CORNER_ff = fast

# Both speed grades share every view but the constraints, which carry each grade's core period.
HANDOFF_VIEWS = $(addprefix $(HANDOFF)/$(HANDOFF_NAME), .gds .lef .v _ss.lib _ff.lib _ss.spef _ff.spef _func.sdc _shift.sdc \
  _fast_func.sdc _fast_shift.sdc)

.PHONY: handoff handoff_check_ss handoff_check_ff handoff_check_fast_ss handoff_check_fast_ff handoff_check_lef \
  handoff_check_bad pin_table

handoff: handoff_check_ss handoff_check_ff handoff_check_fast_ss handoff_check_fast_ff handoff_check_lef \
  handoff_check_bad
	@echo "Hand-off views in $(HANDOFF)"

$(HANDOFF)/$(HANDOFF_NAME).gds: $(HANDOFF_FROM)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(HANDOFF_NAME).v: $(HANDOFF_FROM)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

# ASAP7 has one set of extraction rules, so both corners get the one extraction of the final database.
$(HANDOFF)/$(HANDOFF_NAME)_ss.spef $(HANDOFF)/$(HANDOFF_NAME)_ff.spef: $(HANDOFF_FROM)/6_final.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(HANDOFF_NAME).lef: $(HANDOFF_FROM)/6_final.odb flow/handoff_lef.tcl $(OBJECTS)/vars.sh
	@mkdir -p $(@D) $(LOGS)
	export HANDOFF_DB=$< HANDOFF_LEF=$@ && \
	  $(OPENROAD) flow/handoff_lef.tcl 2>&1 | tee $(LOGS)/handoff_lef.log

$(HANDOFF)/$(HANDOFF_NAME)_fast_%.sdc: GRADE_PERIOD = 870
$(HANDOFF)/$(HANDOFF_NAME)_%.sdc: GRADE_PERIOD = 941

# The SDC of each mode and grade is read on the final database at both corners, so that every reference pin can be
# named.
$(HANDOFF)/$(HANDOFF_NAME)_fast_%.sdc: constraints/%.sdc $(HANDOFF_FROM)/6_final.odb $(HANDOFF_FROM)/6_final.spef \
  flow/handoff_sdc.tcl flow/libraries.tcl $(OBJECTS)/vars.sh
	@mkdir -p $(@D) $(LOGS)
	export HANDOFF_DB=$(HANDOFF_FROM)/6_final.odb HANDOFF_SPEF=$(HANDOFF_FROM)/6_final.spef HANDOFF_MODE=$* \
	  HANDOFF_SDC=$@ && $(OPENROAD_GRADE) flow/handoff_sdc.tcl 2>&1 | tee $(LOGS)/handoff_sdc_fast_$*.log

$(HANDOFF)/$(HANDOFF_NAME)_%.sdc: constraints/%.sdc $(HANDOFF_FROM)/6_final.odb $(HANDOFF_FROM)/6_final.spef \
  flow/handoff_sdc.tcl flow/libraries.tcl $(OBJECTS)/vars.sh
	@mkdir -p $(@D) $(LOGS)
	export HANDOFF_DB=$(HANDOFF_FROM)/6_final.odb HANDOFF_SPEF=$(HANDOFF_FROM)/6_final.spef HANDOFF_MODE=$* \
	  HANDOFF_SDC=$@ && $(OPENROAD_GRADE) flow/handoff_sdc.tcl 2>&1 | tee $(LOGS)/handoff_sdc_$*.log

$(HANDOFF)/$(HANDOFF_NAME)_%.lib: $(HANDOFF)/$(HANDOFF_NAME).v $(HANDOFF)/$(HANDOFF_NAME)_%.spef \
  $(HANDOFF)/$(HANDOFF_NAME)_func.sdc flow/handoff_liberty.tcl $(OBJECTS)/vars.sh
	export HANDOFF_CORNER=$(HANDOFF_CORNER_$*) HANDOFF_LIBRARY=$(HANDOFF_NAME)_$* HANDOFF_LIBERTY=$@ \
	  HANDOFF_NETLIST=$(HANDOFF)/$(HANDOFF_NAME).v HANDOFF_SPEF=$(HANDOFF)/$(HANDOFF_NAME)_$*.spef \
	  HANDOFF_SDC=$(HANDOFF)/$(HANDOFF_NAME)_func.sdc && \
	  $(OPENROAD) flow/handoff_liberty.tcl 2>&1 | tee $(LOGS)/handoff_liberty_$*.log

# LOAD CHECKS
# Each view is read once by the tool that would use it, and a failed load fails the hand-off. At each grade the SS
# session reads the func constraints and the FF session the shift constraints, so that every file is read.
HANDOFF_CHECK_MODE_ss = func
HANDOFF_CHECK_MODE_ff = shift
HANDOFF_CHECK_MODE_fast_ss = fast_func
HANDOFF_CHECK_MODE_fast_ff = fast_shift

handoff_check_ss handoff_check_ff handoff_check_fast_ss handoff_check_fast_ff: handoff_check_%: $(HANDOFF_VIEWS) \
  flow/handoff_check_timing.tcl
	export HANDOFF_CORNER=$(HANDOFF_CORNER_$(lastword $(subst _, ,$*))) \
	  HANDOFF_LIBRARY=$(HANDOFF_NAME)_$(lastword $(subst _, ,$*)) \
	  HANDOFF_LIBERTY=$(HANDOFF)/$(HANDOFF_NAME)_$(lastword $(subst _, ,$*)).lib \
	  HANDOFF_NETLIST=$(HANDOFF)/$(HANDOFF_NAME).v HANDOFF_SPEF=$(HANDOFF)/$(HANDOFF_NAME)_$(lastword $(subst _, ,$*)).spef \
	  HANDOFF_SDC=$(HANDOFF)/$(HANDOFF_NAME)_$(HANDOFF_CHECK_MODE_$*).sdc HANDOFF_PORTS=$(OBJECTS)/handoff_ports_$*.txt && \
	  $(OPENROAD) flow/handoff_check_timing.tcl 2>&1 | tee $(LOGS)/handoff_check_$*.log

handoff_check_lef: handoff_check_ss $(HANDOFF)/$(HANDOFF_NAME).lef flow/handoff_check_lef.tcl
	@mkdir -p $(REPORTS)
	export HANDOFF_LEF=$(HANDOFF)/$(HANDOFF_NAME).lef HANDOFF_PORTS=$(OBJECTS)/handoff_ports_ss.txt \
	  HANDOFF_PINS=$(REPORTS)/handoff_lef_pins.txt && \
	  $(OPENROAD) flow/handoff_check_lef.tcl 2>&1 | tee $(LOGS)/handoff_check_lef.log

# BAD INPUT
# The SS session is run again on a copy of the SPEF without one signal net, and passes only when the driver check
# rejects that net. The copy stays in the build folder.
HANDOFF_BAD = $(OBJECTS)/handoff_bad

handoff_check_bad: $(HANDOFF_VIEWS) flow/handoff_check_timing.tcl scripts/spef_drop_net.tcl
	@mkdir -p $(HANDOFF_BAD) $(LOGS)
	tclsh scripts/spef_drop_net.tcl $(HANDOFF)/$(HANDOFF_NAME)_ss.spef $(HANDOFF_BAD)/dropped.spef > $(HANDOFF_BAD)/net.txt
	export HANDOFF_CORNER=slow HANDOFF_LIBRARY=$(HANDOFF_NAME)_ss HANDOFF_LIBERTY=$(HANDOFF)/$(HANDOFF_NAME)_ss.lib \
	  HANDOFF_NETLIST=$(HANDOFF)/$(HANDOFF_NAME).v HANDOFF_SPEF=$(HANDOFF_BAD)/dropped.spef \
	  HANDOFF_SDC=$(HANDOFF)/$(HANDOFF_NAME)_func.sdc && \
	  if $(OPENROAD) flow/handoff_check_timing.tcl > $(LOGS)/handoff_check_bad.log 2>&1; then \
	    echo "The hand-off check passed without parasitics on net $$(cat $(HANDOFF_BAD)/net.txt)"; exit 1; fi
	grep -F "drives net $$(cat $(HANDOFF_BAD)/net.txt) with" $(LOGS)/handoff_check_bad.log
	grep -F "1 driver without parasitics," $(LOGS)/handoff_check_bad.log

# PIN TABLE
# The pin table of the integration notes, printed from the final database.
pin_table: $(HANDOFF_FROM)/6_final.odb
	PIN_TABLE_DB=$< openroad -no_init -no_splash -exit scripts/pin_table.tcl
