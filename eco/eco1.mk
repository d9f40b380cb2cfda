# METAL ECO 1
# ECO 1 changes two functions on the base layers of release 1.1 with the spare cells and metal alone. The base's RTL,
# bench, model and cases stay as they are. ECO 1's versions are a copy of them with the patches of eco/ applied in
# name order, and the copy's synthesis, with the base's script, is the reference netlist of the ECO's sign-off.
ECO1_DIR = $(abspath $(BUILD))/eco1
ECO1_SRC = $(ECO1_DIR)/src
ECO1_PATCHES = $(sort $(wildcard eco/*.patch))
ECO1_BASE_FILES = $(shell git ls-files rtl tb model tests design.json 2>/dev/null || find rtl tb model tests design.json -type f)

.PHONY: eco1_src eco1_synth

eco1_src: $(ECO1_SRC)/.applied $(ECO1_DIR)/design.json

# The copy is made again whenever a patch or a base file changes, and the patched generator writes the copy's cases.
$(ECO1_DIR)/stamps/src.md5: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; md5sum $(ECO1_PATCHES) $(ECO1_BASE_FILES) > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(ECO1_SRC)/.applied: $(ECO1_DIR)/stamps/src.md5
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	tar -cf - $(ECO1_BASE_FILES) | tar -xf - -C $(ECO1_SRC)
	for patch in $(ECO1_PATCHES); do patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	cd $(ECO1_SRC) && python3 model/make_cases.py
	touch $@

# The reference netlist: the copy's RTL through the base's synthesis script and settings.
eco1_synth: $(ECO1_DIR)/flow/results/1_2_yosys.v

$(ECO1_DIR)/flow/results/1_2_yosys.v: $(ECO1_SRC)/.applied
	$(MAKE) --no-print-directory synth BUILD=$(ECO1_DIR) RTL_DIR=$(ECO1_SRC)/rtl

# The sign-off runs from the repository's root, so the copy's design file names its files from there.
$(ECO1_DIR)/design.json: $(ECO1_SRC)/.applied eco/design_json.py
	python3 eco/design_json.py $(ECO1_SRC)/design.json $(patsubst $(CURDIR)/%,%,$(ECO1_SRC)) $@

# LAYOUT
# The ECO runs on the base's final database and writes its own results beside the copy. It shares the base's flow
# settings, libraries and constraints.
ECO1_FLOW = $(ECO1_DIR)/flow
ECO1_RESULTS = $(ECO1_FLOW)/results
ECO1_REPORTS = $(ECO1_FLOW)/reports
ECO1_LOGS = $(ECO1_FLOW)/logs
ECO1_OBJECTS = $(ECO1_FLOW)/objects
ECO1_STAMPS = $(ECO1_DIR)/stamps

OPENROAD_ECO1 = source $(OBJECTS)/vars.sh && \
	RESULTS=$(ECO1_RESULTS) REPORTS=$(ECO1_REPORTS) THREADS=$(THREADS) \
	openroad -no_init -no_splash -threads $(THREADS) -exit

ORFS_ECO1 = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(ECO1_FLOW) \
	RESULTS_DIR=$(ECO1_RESULTS) \
	LOG_DIR=$(ECO1_LOGS) \
	REPORTS_DIR=$(ECO1_REPORTS) \
	OBJECTS_DIR=$(ECO1_OBJECTS) \
	NUM_CORES=$(THREADS) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

$(ECO1_STAMPS)/%.md5: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; md5sum $(filter-out FORCE,$^) > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(ECO1_STAMPS)/route.md5: $(RESULTS)/6_final.odb eco/eco1.tcl eco/eco1_gates.tcl flow/libraries.tcl constraints/func.sdc \
  $(OBJECTS)/vars_final.sh
$(ECO1_STAMPS)/final.md5: $(ECO1_RESULTS)/5_4_eco.odb flow/final.tcl flow/libraries.tcl constraints/func.sdc \
  $(OBJECTS)/vars_final.sh
$(ECO1_STAMPS)/gds.md5: $(ECO1_RESULTS)/6_final.def $(OBJECTS)/vars_final.sh

.PHONY: eco1 eco1_gds

eco1: $(ECO1_RESULTS)/6_final.odb
eco1_gds: $(ECO1_RESULTS)/6_final.gds

$(ECO1_RESULTS)/5_4_eco.odb: $(ECO1_STAMPS)/route.md5
	@mkdir -p $(@D) $(ECO1_LOGS) $(ECO1_REPORTS)
	export BASE_DB=$(RESULTS)/6_final.odb && $(OPENROAD_ECO1) eco/eco1.tcl 2>&1 | tee $(ECO1_LOGS)/5_4_eco1.log

# The base's final stage writes the database, DEF and netlist, then extracts in the same session.
$(ECO1_RESULTS)/6_final.odb: $(ECO1_STAMPS)/final.md5
	$(OPENROAD_ECO1) flow/final.tcl 2>&1 | tee $(ECO1_LOGS)/6_final.log

$(ECO1_RESULTS)/6_final.def $(ECO1_RESULTS)/6_final.v $(ECO1_RESULTS)/6_final.spef: $(ECO1_RESULTS)/6_final.odb

$(ECO1_RESULTS)/6_final.gds: $(ECO1_STAMPS)/gds.md5
	$(ORFS_ECO1) do-gds

# COMPARISON WITH THE BASE
# The router can move wires of nets that the ECO did not touch, clock wires among them, so hold at FF is compared
# endpoint by endpoint and the clock report with the base's, and any endpoint under the hold goal fails.
.PHONY: eco1_compare

eco1_compare: $(ECO1_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_final.spef $(ECO1_RESULTS)/6_final.def \
  $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef $(RESULTS)/6_final.def $(OBJECTS)/vars.sh
	@mkdir -p $(ECO1_REPORTS)
	$(MAKE) --no-print-directory hold_endpoints HOLD_DB=$(RESULTS)/6_final.odb HOLD_PARASITICS=$(RESULTS)/6_final.spef \
	  HOLD_ENDPOINTS=$(ECO1_REPORTS)/hold_base.txt
	$(MAKE) --no-print-directory hold_endpoints HOLD_DB=$(ECO1_RESULTS)/6_final.odb \
	  HOLD_PARASITICS=$(ECO1_RESULTS)/6_final.spef HOLD_ENDPOINTS=$(ECO1_REPORTS)/hold_eco1.txt
	source $(OBJECTS)/vars.sh && SPEF_SLOW=$(RESULTS)/6_final.spef SPEF_FAST=$(RESULTS)/6_final.spef \
	  CLOCK_DB=$(RESULTS)/6_final.odb CLOCK_REPORT=$(ECO1_REPORTS)/clock_base.rpt \
	  openroad -no_init -no_splash -exit scripts/clock_report.tcl > $(ECO1_LOGS)/clock_base.log 2>&1 || true
	$(MAKE) --no-print-directory eco1_clock_report
	python3 eco/eco1_compare.py --hold-base $(ECO1_REPORTS)/hold_base.txt --hold-eco $(ECO1_REPORTS)/hold_eco1.txt \
	  --clock-base $(ECO1_REPORTS)/clock_base.rpt --clock-eco $(ECO1_REPORTS)/clock.rpt \
	  --def-base $(RESULTS)/6_final.def --def-eco $(ECO1_RESULTS)/6_final.def --touched $(ECO1_REPORTS)/eco1_touched.txt \
	  | tee $(ECO1_REPORTS)/eco1_compare.rpt
	python3 scripts/hold_compare.py $(ECO1_REPORTS)/hold_base.txt $(ECO1_REPORTS)/hold_eco1.txt --margin 10 \
	  | tee -a $(ECO1_REPORTS)/eco1_compare.rpt

# The comparison must fail once an endpoint of the ECO falls under the hold goal.
.PHONY: eco1_compare_bad

eco1_compare_bad: $(ECO1_REPORTS)/hold_eco1.txt
	@mkdir -p $(ECO1_OBJECTS)
	awk 'NR == 1 {$$3 = "5.00"} {print}' $< > $(ECO1_OBJECTS)/hold_under_goal.txt
	! python3 eco/eco1_compare.py --hold-base $(ECO1_REPORTS)/hold_base.txt --hold-eco $(ECO1_OBJECTS)/hold_under_goal.txt \
	  --clock-base $(ECO1_REPORTS)/clock_base.rpt --clock-eco $(ECO1_REPORTS)/clock.rpt \
	  --def-base $(RESULTS)/6_final.def --def-eco $(ECO1_RESULTS)/6_final.def --touched $(ECO1_REPORTS)/eco1_touched.txt \
	  > $(ECO1_OBJECTS)/hold_under_goal.log
	grep "^FAIL 1 endpoints under the hold goal of 10 ps" $(ECO1_OBJECTS)/hold_under_goal.log

# OWN CHECKS
# The base's own checks, run on the ECO's final database and netlist. The scan chains are the base's, since the ECO
# touches no flop.
.PHONY: eco1_scan_sim eco1_reset_xcheck eco1_clock_report eco1_cell_shares eco1_power_ratio eco1_own_checks

eco1_scan_sim: $(ECO1_RESULTS)/6_final.v $(RESULTS)/3_scan_chains.txt $(OBJECTS)/vars.sh
	source $(OBJECTS)/vars.sh && python3 scripts/scan_shift_sim.py --netlist $(ECO1_RESULTS)/6_final.v \
	  --chains $(RESULTS)/3_scan_chains.txt --work $(ECO1_FLOW)/scan_sim

eco1_reset_xcheck: $(ECO1_RESULTS)/6_final.v $(OBJECTS)/vars.sh
	source $(OBJECTS)/vars.sh && python3 scripts/reset_xcheck.py --netlist $(ECO1_RESULTS)/6_final.v \
	  --work $(ECO1_FLOW)/reset_xcheck

eco1_clock_report: $(ECO1_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_final.spef $(OBJECTS)/vars.sh
	source $(OBJECTS)/vars.sh && SPEF_SLOW=$(ECO1_RESULTS)/6_final.spef SPEF_FAST=$(ECO1_RESULTS)/6_final.spef \
	  CLOCK_DB=$(ECO1_RESULTS)/6_final.odb CLOCK_REPORT=$(ECO1_REPORTS)/clock.rpt \
	  openroad -no_init -no_splash -exit scripts/clock_report.tcl

eco1_cell_shares: $(ECO1_RESULTS)/6_final.odb $(OBJECTS)/vars.sh
	source $(OBJECTS)/vars.sh && SHARES_DB=$(ECO1_RESULTS)/6_final.odb SHARES_REPORT=$(ECO1_REPORTS)/cell_shares.rpt \
	  openroad -no_init -no_splash -exit scripts/cell_shares.tcl

eco1_power_ratio: $(ECO1_RESULTS)/6_final.v $(ECO1_RESULTS)/6_final.spef $(ECO1_DIR)/design.json $(OBJECTS)/vars.sh
	source $(OBJECTS)/vars.sh && python3 scripts/power_ratio.py --netlist $(ECO1_RESULTS)/6_final.v \
	  --spef $(ECO1_RESULTS)/6_final.spef --sdc constraints/func.sdc --design $(ECO1_DIR)/design.json \
	  --work $(ECO1_FLOW)/power_ratio \
	  --report $(ECO1_REPORTS)/power_ratio.rpt

ECO1_OWN_CHECKS = eco1_compare eco1_compare_bad eco1_scan_sim eco1_reset_xcheck eco1_cell_shares eco1_power_ratio eco1_check_spares \
  eco1_check_spares_bad

eco1_own_checks: $(ECO1_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_final.v $(ECO1_RESULTS)/6_final.spef
	@failed=""; for check in $(ECO1_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "ECO 1 own checks failed:$$failed"; exit 1; fi; echo "ECO 1 own checks passed"

# SIGN-OFF
ECO1_SIGNOFF_CONFIG = signoff/maracaibo_rc_eco1.toml
ECO1_SIGNOFF_OUT = $(SIGNOFF_DIR)/maracaibo_rc-eco1

.PHONY: eco1_signoff eco1_signoff_run

eco1_signoff: $(ECO1_RESULTS)/6_final.gds $(ECO1_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_final.v \
  $(ECO1_RESULTS)/6_final.spef $(ECO1_DIR)/flow/results/1_2_yosys.v $(ECO1_DIR)/design.json
	@status=0; $(MAKE) --no-print-directory eco1_signoff_run || status=1; \
	  $(MAKE) --no-print-directory eco1_own_checks || status=1; exit $$status

eco1_signoff_run: $(ECO1_RESULTS)/6_final.gds $(ECO1_RESULTS)/6_final.odb $(ECO1_DIR)/flow/results/1_2_yosys.v \
  $(ECO1_DIR)/design.json
	signoff run $(ECO1_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO1_SIGNOFF_OUT)

# HAND-OFF
# ECO 1's views come from its own results through the base's hand-off rules, in a build folder of their own whose
# flow has no stage that could rebuild those results.
.PHONY: eco1_handoff

ECO1_HANDOFF = $(ECO1_DIR)/views/handoff

eco1_handoff: $(ECO1_RESULTS)/6_final.gds $(ECO1_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_final.v $(ECO1_RESULTS)/6_final.spef \
  $(HANDOFF)/$(HANDOFF_NAME).lef
	$(MAKE) --no-print-directory handoff BUILD=$(ECO1_DIR)/views HANDOFF_FROM=$(ECO1_RESULTS) ECO1_VIEWS=1
	python3 eco/lef_compare.py $(HANDOFF)/$(HANDOFF_NAME).lef $(ECO1_HANDOFF)/$(HANDOFF_NAME).lef
	$(MAKE) --no-print-directory eco1_lef_compare_bad

# The comparison must fail on a copy of the base's LEF with the first pin shape moved. The address matches a RECT line, not
# the RECT inside DIRECTION.
.PHONY: eco1_lef_compare_bad

eco1_lef_compare_bad: $(HANDOFF)/$(HANDOFF_NAME).lef
	@mkdir -p $(ECO1_OBJECTS)
	sed '0,/^ *RECT /s/RECT  */RECT 1/' $< > $(ECO1_OBJECTS)/pin_moved.lef
	! python3 eco/lef_compare.py $< $(ECO1_OBJECTS)/pin_moved.lef > $(ECO1_OBJECTS)/pin_moved.log
	grep "^FAIL 0 pins in one view only, 1 pins changed" $(ECO1_OBJECTS)/pin_moved.log

# The hand-off builds the base's views and then ECO 1's, which are the released part's.
ifndef ECO1_VIEWS
handoff: eco1_handoff
endif

# CI
.PHONY: eco1_ci

eco1_ci: $(ECO1_SRC)/.applied $(ECO1_DIR)/design.json
	cd $(ECO1_SRC) && python3 -m pytest -q tests/test_model.py
	signoff run $(ECO1_SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/ci_eco1

# LAYOUT PICTURE
# The final layout with the spare cells that the ECO used marked.
.PHONY: eco1_image

eco1_image: $(ECO1_RESULTS)/6_final.def $(OBJECTS)/vars.sh
	source $(OBJECTS)/vars.sh && \
	  LEF_FILES="$$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS" DEF_FILE=$(ECO1_RESULTS)/6_final.def \
	  USED_SPARES=$(ECO1_REPORTS)/eco1_spares_used.txt IMAGE_FILE=$(ECO1_FLOW)/final.png \
	  klayout -zz -r flow/layout_image.py
