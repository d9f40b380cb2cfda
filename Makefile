# FLOW SETTINGS
BUILD ?= build
THREADS ?= 6
RTL_DIR ?= rtl
.DEFAULT_GOAL := place

FLOW_DIR = $(abspath $(BUILD))/flow
RESULTS = $(FLOW_DIR)/results
LOGS = $(FLOW_DIR)/logs
REPORTS = $(FLOW_DIR)/reports
OBJECTS = $(FLOW_DIR)/objects
STAMPS = $(FLOW_DIR)/stamps

# ICG cells are kept for the instantiated clock gates. DFFHQx4 is barred so that every flop maps to DFFHQN,
# which has an SDFH scan twin. SLVT cells come only from the speed swap.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* *_SL

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_DIR) \
	RESULTS_DIR=$(RESULTS) \
	LOG_DIR=$(LOGS) \
	REPORTS_DIR=$(REPORTS) \
	OBJECTS_DIR=$(OBJECTS) \
	NUM_CORES=$(THREADS) \
	RTL_DIR=$(RTL_DIR) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

OPENROAD = source $(OBJECTS)/vars.sh && \
	RESULTS=$(RESULTS) REPORTS=$(REPORTS) THREADS=$(THREADS) \
	openroad -no_init -no_splash -threads $(THREADS) -exit

# The same at a speed grade's core period, for the views and checks of the grade that the flow was not built at
OPENROAD_GRADE = source $(OBJECTS)/vars.sh && CORE_PERIOD=$(GRADE_PERIOD) \
	RESULTS=$(RESULTS) REPORTS=$(REPORTS) THREADS=$(THREADS) \
	openroad -no_init -no_splash -threads $(THREADS) -exit

RTL_FILES = $(sort $(wildcard $(RTL_DIR)/*.v))

.PHONY: synth floorplan pdn global_place place check_floorplan check_floorplan_bad check_floorplan_flop_bad \
  check_floorplan_touch_bad early flow_ci \
  image clean_flow check_spares check_spares_bad check_spares_floating_bad spare_density

# CONTENT STAMPS
# A stamp is rewritten only when the checksums of its inputs or settings change, so a stage reruns on new
# content and never on a new date alone.
$(STAMPS)/%.md5: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { md5sum $(filter-out FORCE,$^); echo '$(DONT_USE_CELLS)'; } > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

FORCE:

# The flow's settings as ORFS resolves them, read by every own stage. Each stage is stamped with a copy that leaves
# out the later stages' settings, so that tuning the tree or the router never reruns placement.
$(OBJECTS)/vars.sh: flow/config.mk flow/settings.mk
	$(ORFS) vars

# The thread count changes no result, RESULTS_V and its kin list what the results folder holds at the time, and
# make's command line passes the sign-off settings through, so all of them are left out of every copy.
NEVER_STAMPED = THREADS=|NUM_CORES=|OPENROAD_ARGS=|RESULTS_[A-Z]+=|SIGNOFF_
LATER_THAN_early = |CTS_|HOLD_|ROUTE_|DRT_|ECO_
LATER_THAN_cts = |ROUTE_|DRT_|ECO_
LATER_THAN_route = |ECO_
LATER_THAN_final =

$(OBJECTS)/vars_%.sh: $(OBJECTS)/vars.sh
	@new=$@.$$$$.new; grep -v -E '^export ($(NEVER_STAMPED)$(LATER_THAN_$*))' $< > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# SYNTHESIS
$(STAMPS)/synth.md5: $(RTL_FILES) flow/config.mk constraints/func.sdc

synth: $(RESULTS)/1_2_yosys.v

$(RESULTS)/1_2_yosys.v: $(STAMPS)/synth.md5
	$(ORFS) clean_synth
	$(ORFS) $(RESULTS)/1_2_yosys.v

# FLOORPLAN
$(STAMPS)/floorplan.md5: $(RESULTS)/1_2_yosys.v flow/libraries.tcl flow/floorplan.tcl constraints/func.sdc $(OBJECTS)/vars_early.sh

floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.md5
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

# POWER GRID
$(STAMPS)/pdn.md5: $(RESULTS)/2_floorplan.odb flow/pdn.tcl $(OBJECTS)/vars_early.sh

pdn: $(RESULTS)/2_pdn.odb

$(RESULTS)/2_pdn.odb: $(STAMPS)/pdn.md5
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/2_pdn.log

# PLACEMENT
$(STAMPS)/global_place.md5: $(RESULTS)/2_pdn.odb flow/libraries.tcl flow/global_place.tcl constraints/func.sdc $(OBJECTS)/vars_early.sh

global_place: $(RESULTS)/3_1_global_place.odb

$(RESULTS)/3_1_global_place.odb: $(STAMPS)/global_place.md5
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOGS)/3_1_global_place.log

$(STAMPS)/place.md5: $(RESULTS)/3_1_global_place.odb flow/libraries.tcl flow/place.tcl flow/spares.tcl flow/spare_density.txt flow/speed_swap.tcl constraints/func.sdc $(OBJECTS)/vars_early.sh

place: $(RESULTS)/3_place.odb

$(RESULTS)/3_place.odb: $(STAMPS)/place.md5
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/3_place.log

# CHECKS
CHECK_DB ?= $(RESULTS)/3_place.odb

check_floorplan: $(CHECK_DB) $(OBJECTS)/vars.sh
	source $(OBJECTS)/vars.sh && openroad -no_init -no_splash -exit -db $(CHECK_DB) scripts/check_floorplan.tcl

# The same check on the tree's and the final database, which the own checks run
FLOORPLAN_STAGES = 4_cts 6_final

check_floorplan_at_%: $(RESULTS)/%.odb $(OBJECTS)/vars.sh
	@mkdir -p $(REPORTS)
	source $(OBJECTS)/vars.sh && openroad -no_init -no_splash -exit -db $< scripts/check_floorplan.tcl \
	  | tee $(REPORTS)/floorplan_$*.rpt

# The check must fail on the spare groups, and only on them, once those of the west quarter are gone.
check_floorplan_bad: $(CHECK_DB) $(OBJECTS)/vars.sh
	source $(OBJECTS)/vars.sh && BAD_DB=$(OBJECTS)/spares_removed.odb \
	  openroad -no_init -no_splash -exit -db $(CHECK_DB) tests/cases/spares_removed.tcl
	source $(OBJECTS)/vars.sh && ! openroad -no_init -no_splash -exit -db $(OBJECTS)/spares_removed.odb \
	  scripts/check_floorplan.tcl > $(OBJECTS)/spares_removed.log 2>&1
	grep "^FAIL every tile of logic has a spare group" $(OBJECTS)/spares_removed.log
	! grep "^FAIL" $(OBJECTS)/spares_removed.log | grep -v "spare group"

# The check must fail on the spare flops, and only on them, once one spare flop's clock pin is cut.
check_floorplan_flop_bad: $(CHECK_DB) $(OBJECTS)/vars.sh
	source $(OBJECTS)/vars.sh && BAD_DB=$(OBJECTS)/spares_flop_clock.odb \
	  openroad -no_init -no_splash -exit -db $(CHECK_DB) tests/cases/spares_flop_clock.tcl \
	  | tee $(OBJECTS)/spares_flop_clock_cut.log
	source $(OBJECTS)/vars.sh && ! openroad -no_init -no_splash -exit -db $(OBJECTS)/spares_flop_clock.odb \
	  scripts/check_floorplan.tcl > $(OBJECTS)/spares_flop_clock.log 2>&1
	pin=$$(sed -n 's/^Disconnected \([^ ]*\) .*/\1/p' $(OBJECTS)/spares_flop_clock_cut.log) && test -n "$$pin" && \
	  grep "^FAIL [0-9]* faults in the [0-9]* spare flops" $(OBJECTS)/spares_flop_clock.log | grep -F "$$pin"
	! grep "^FAIL" $(OBJECTS)/spares_flop_clock.log | grep -v "spare flops"

# The check must fail on the spare flops, and only on them, once one spare flop of a globally routed database has
# lost its dont_touch mark.
TOUCH_DB ?= $(RESULTS)/6_final.odb

check_floorplan_touch_bad: $(TOUCH_DB) $(OBJECTS)/vars.sh
	source $(OBJECTS)/vars.sh && BAD_DB=$(OBJECTS)/spares_flop_touch.odb \
	  openroad -no_init -no_splash -exit -db $(TOUCH_DB) tests/cases/spares_flop_touch.tcl \
	  | tee $(OBJECTS)/spares_flop_touch_clear.log
	source $(OBJECTS)/vars.sh && ! openroad -no_init -no_splash -exit -db $(OBJECTS)/spares_flop_touch.odb \
	  scripts/check_floorplan.tcl > $(OBJECTS)/spares_flop_touch.log 2>&1
	flop=$$(sed -n 's/^Cleared dont_touch on \([^ ]*\)$$/\1/p' $(OBJECTS)/spares_flop_touch_clear.log) && \
	  test -n "$$flop" && grep "^FAIL [0-9]* faults in the [0-9]* spare flops" $(OBJECTS)/spares_flop_touch.log | \
	  grep -F "$$flop is not dont_touch after global routing"
	! grep "^FAIL" $(OBJECTS)/spares_flop_touch.log | grep -v "spare flops"

# SPARE CELLS
# The spare check runs on the final database. SPARES_DB can point at an earlier stage or at an ECO's database.
SPARES_DB ?= $(RESULTS)/6_final.odb

check_spares: $(SPARES_DB) $(OBJECTS)/vars.sh
	@mkdir -p $(REPORTS)
	source $(OBJECTS)/vars.sh && SPARES_REPORT=$(REPORTS)/spares.rpt \
	  openroad -no_init -no_splash -exit -db $(SPARES_DB) scripts/check_spares.tcl

# The check must fail on the spare flops, and only on them, once one spare flop's scan enable is tied low.
check_spares_bad: $(SPARES_DB) $(OBJECTS)/vars.sh
	source $(OBJECTS)/vars.sh && BAD_DB=$(OBJECTS)/spares_flop_enable.odb \
	  openroad -no_init -no_splash -exit -db $(SPARES_DB) tests/cases/spares_flop_enable.tcl \
	  | tee $(OBJECTS)/spares_flop_enable_tie.log
	source $(OBJECTS)/vars.sh && ! SPARES_REPORT=$(OBJECTS)/spares_flop_enable.rpt \
	  openroad -no_init -no_splash -exit -db $(OBJECTS)/spares_flop_enable.odb scripts/check_spares.tcl \
	  > $(OBJECTS)/spares_flop_enable.log 2>&1
	pin=$$(sed -n 's/^Tied \([^ ]*\) .*/\1/p' $(OBJECTS)/spares_flop_enable_tie.log) && test -n "$$pin" && \
	  grep "^FAIL [0-9]* spare flops" $(OBJECTS)/spares_flop_enable.log | grep -F "$$pin"
	! grep "^FAIL" $(OBJECTS)/spares_flop_enable.log | grep -v "spare flops"

# The check must fail on the floating-input rule once one spare gate is used with an input left open (a scratch
# copy in the build folder; the database it reads is not changed), and on nothing but that pin: the block-wide
# floating-input rule names the same pin.
check_spares_floating_bad: $(SPARES_DB) $(OBJECTS)/vars.sh
	source $(OBJECTS)/vars.sh && BAD_DB=$(OBJECTS)/spares_used_floating.odb \
	  openroad -no_init -no_splash -exit -db $(SPARES_DB) tests/cases/spares_used_floating.tcl \
	  | tee $(OBJECTS)/spares_used_floating_edit.log
	source $(OBJECTS)/vars.sh && ! SPARES_REPORT=$(OBJECTS)/spares_used_floating.rpt \
	  openroad -no_init -no_splash -exit -db $(OBJECTS)/spares_used_floating.odb scripts/check_spares.tcl \
	  > $(OBJECTS)/spares_used_floating.log 2>&1
	pin=$$(sed -n 's/^Left \([^ ]*\) open;.*/\1/p' $(OBJECTS)/spares_used_floating_edit.log) && test -n "$$pin" && \
	  grep "^FAIL 1 inputs of used spares float or have no driver" $(OBJECTS)/spares_used_floating.log | \
	  grep -F "$$pin (open)" && \
	  ! grep "^FAIL" $(OBJECTS)/spares_used_floating.log | grep -v -F "$$pin (open)"

# LAYOUT COMPARISON
# A run that should rebuild an earlier layout is compared with that run's results folder (COMPARE_WITH): netlist
# and DEF byte for byte, the GDS and SPEF without their time stamps.
.PHONY: compare_layout compare_layout_bad

compare_layout: $(RESULTS)/6_final.v $(RESULTS)/6_final.def $(RESULTS)/6_final.gds $(RESULTS)/6_final.spef
	test -n "$(COMPARE_WITH)"
	python3 scripts/compare_layout.py $(COMPARE_WITH) $(RESULTS)

# The comparison must fail on the GDS alone once one point of the GDS is moved by one database unit.
compare_layout_bad: $(RESULTS)/6_final.v $(RESULTS)/6_final.def $(RESULTS)/6_final.gds $(RESULTS)/6_final.spef
	rm -rf $(OBJECTS)/compare_bad && mkdir -p $(OBJECTS)/compare_bad
	for view in v def spef; do ln -s $(RESULTS)/6_final.$$view $(OBJECTS)/compare_bad/6_final.$$view; done
	python3 tests/cases/gds_moved_point.py $(RESULTS)/6_final.gds $(OBJECTS)/compare_bad/6_final.gds
	! python3 scripts/compare_layout.py $(RESULTS) $(OBJECTS)/compare_bad > $(OBJECTS)/compare_bad.log
	grep "^FAIL 6_final.gds" $(OBJECTS)/compare_bad.log
	test $$(grep -c "^PASS" $(OBJECTS)/compare_bad.log) -eq 3

# The spare groups follow the final cell density of an earlier run. DENSITY_RUN names that run in the table.
DENSITY_DB ?= $(RESULTS)/6_final.odb

spare_density: $(DENSITY_DB) $(OBJECTS)/vars.sh
	test -n "$(DENSITY_RUN)"
	source $(OBJECTS)/vars.sh && DENSITY_DB=$(DENSITY_DB) DENSITY_RUN=$(DENSITY_RUN) \
	  DENSITY_TABLE=flow/spare_density.txt openroad -no_init -no_splash -exit scripts/spare_density.tcl

EARLY_OUT ?= $(FLOW_DIR)/early

early: $(RESULTS)/3_place.odb $(FAST_DESIGN)
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.odb --out $(EARLY_OUT)
	signoff run $(SIGNOFF_CONFIG_FAST) --early $(RESULTS)/3_place.odb --out $(EARLY_OUT)_fast

# The CI share of the flow runs through global placement and its legalization, so that the
# floorplan check sees legal cells.
flow_ci: $(RESULTS)/3_place.odb $(OBJECTS)/vars.sh
	source $(OBJECTS)/vars.sh && openroad -no_init -no_splash -exit -db $< scripts/check_floorplan.tcl
	$(MAKE) --no-print-directory check_floorplan_bad
	$(MAKE) --no-print-directory check_floorplan_flop_bad
	$(MAKE) --no-print-directory early

# LAYOUT PICTURE
IMAGE_DB ?= $(RESULTS)/3_place.odb
IMAGE ?= $(FLOW_DIR)/placed.png

image: $(IMAGE_DB) $(OBJECTS)/vars.sh
	source $(OBJECTS)/vars.sh && echo "write_def $(OBJECTS)/image.def" | \
		openroad -no_init -no_splash -exit -db $< /dev/stdin
	source $(OBJECTS)/vars.sh && \
		LEF_FILES="$$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS" DEF_FILE=$(OBJECTS)/image.def IMAGE_FILE=$(IMAGE) \
		klayout -zz -r flow/layout_image.py

clean_flow:
	rm -rf $(FLOW_DIR)

# VERIFICATION
# Both speed grades judge the one layout. The fast grade's design file is the main one with its core period.
SIGNOFF_CONFIG = signoff/maracaibo_rc.toml
SIGNOFF_CONFIG_FAST = signoff/maracaibo_rc_fast.toml
SIGNOFF_JOBS ?= 8
SIGNOFF_DIR = $(abspath $(BUILD))/signoff
FAST_DESIGN = build/fast/design.json
GRADES = 941 870
GRADE_DESIGN_941 = design.json
GRADE_DESIGN_870 = $(FAST_DESIGN)

.PHONY: cases model_test bench gate_probe ci

$(FAST_DESIGN): design.json scripts/design_grade.py
	@mkdir -p $(@D)
	python3 scripts/design_grade.py design.json 0.870 $@

cases:
	python3 model/make_cases.py

model_test:
	python3 -m pytest -q tests/test_model.py

bench: $(FAST_DESIGN)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_DIR)/bench
	signoff run $(SIGNOFF_CONFIG_FAST) --only lock,design,bench --out $(SIGNOFF_DIR)/bench_fast

# The region gates' probe top reaches into the RTL, so it runs beside the sign-off bench, on the RTL only.
gate_probe:
	tb/gate_probe.sh $(abspath $(BUILD))/gate_probe

# CI: the model's own tests, the gate probe, the mutant proofs, the bench of both grades with coverage and mutants
# once, and the flow at the fast grade through detailed placement with the early sign-off of both grades
ci: model_test gate_probe formal $(FAST_DESIGN)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/ci
	signoff run $(SIGNOFF_CONFIG_FAST) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/ci_fast
	$(MAKE) flow_ci

# SCAN
$(STAMPS)/scan.md5: $(RESULTS)/3_place.odb flow/libraries.tcl flow/scan_stitch.tcl flow/sink_order.tcl constraints/func.sdc $(OBJECTS)/vars_early.sh

.PHONY: scan scan_sim reset_xcheck clock_report cell_shares hold_buffers power_ratio

scan: $(RESULTS)/3_scan.odb

$(RESULTS)/3_scan.odb: $(STAMPS)/scan.md5
	$(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(LOGS)/3_scan.log

$(RESULTS)/3_scan.v $(RESULTS)/3_scan_chains.txt: $(RESULTS)/3_scan.odb

# CLOCK TREE
$(STAMPS)/cts.md5: $(RESULTS)/3_scan.odb flow/libraries.tcl flow/cts.tcl flow/speed_swap.tcl flow/sink_order.tcl constraints/func.sdc $(OBJECTS)/vars_cts.sh

.PHONY: cts

cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.md5
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/4_cts.log

# ROUTING
$(STAMPS)/grt.md5: $(RESULTS)/4_cts.odb flow/libraries.tcl flow/global_route.tcl constraints/func.sdc $(OBJECTS)/vars_route.sh
$(STAMPS)/route.md5: $(RESULTS)/5_1_grt.odb flow/libraries.tcl flow/detail_route.tcl $(OBJECTS)/vars_route.sh
$(STAMPS)/vt.md5: $(RESULTS)/5_2_route.odb flow/libraries.tcl flow/extract.tcl flow/leakage_recovery.tcl flow/speed_swap.tcl constraints/func.sdc \
  $(OBJECTS)/vars_final.sh
$(STAMPS)/eco.md5: $(RESULTS)/5_3_vt.odb flow/libraries.tcl flow/extract.tcl flow/eco.tcl constraints/func.sdc $(OBJECTS)/vars_final.sh
$(STAMPS)/final.md5: $(RESULTS)/5_4_eco.odb flow/libraries.tcl flow/final.tcl constraints/func.sdc $(OBJECTS)/vars_final.sh

.PHONY: grt route vt eco final gds

grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_2_route.odb
vt: $(RESULTS)/5_3_vt.odb
eco: $(RESULTS)/5_4_eco.odb
final: $(RESULTS)/6_final.odb
gds: $(RESULTS)/6_final.gds

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.md5
	$(OPENROAD) flow/global_route.tcl 2>&1 | tee $(LOGS)/5_1_grt.log

$(RESULTS)/5_2_route.odb: $(STAMPS)/route.md5
	$(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(LOGS)/5_2_route.log

# Once timing is met, cells with slack to spare go from LVT to RVT to recover leakage. The swap keeps every
# footprint and pin, so the routing stands, and the slower cells lift hold on many short paths before the ECO.
$(RESULTS)/5_3_vt.odb: $(STAMPS)/vt.md5
	export EXTRACT_DB=$(RESULTS)/5_2_route.odb EXTRACT_SPEF=$(RESULTS)/5_3_vt_before.spef && \
	  $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/5_3_extract.log
	$(OPENROAD) flow/leakage_recovery.tcl 2>&1 | tee $(LOGS)/5_3_vt.log

# The ECO mends what extraction of the swapped database shows, and reroutes only the nets that it touched.
$(RESULTS)/5_4_eco.odb: $(STAMPS)/eco.md5
	export EXTRACT_DB=$(RESULTS)/5_3_vt.odb EXTRACT_SPEF=$(RESULTS)/5_4_eco_before.spef && \
	  $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/5_4_extract.log
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/5_4_eco.log

$(RESULTS)/6_final.odb: $(STAMPS)/final.md5
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(LOGS)/6_final.log

$(RESULTS)/6_final.def $(RESULTS)/6_final.v $(RESULTS)/6_final.spef: $(RESULTS)/6_final.odb

$(STAMPS)/gds.md5: $(RESULTS)/6_final.def $(OBJECTS)/vars_final.sh

$(RESULTS)/6_final.gds: $(STAMPS)/gds.md5
	$(ORFS) do-gds

# SIGN-OFF
# The whole sign-off of both speed grades, in both modes, on the final database, then the project's own checks.
# Each keeps going after a miss, so that one report shows every miss.
SIGNOFF_OUT = $(SIGNOFF_DIR)/maracaibo_rc
SIGNOFF_OUT_FAST = $(SIGNOFF_DIR)/maracaibo_rc_fast

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the main figures.
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff_run signoff_run_fast own_checks

signoff: $(RESULTS)/6_final.gds $(RESULTS)/6_final.odb $(RESULTS)/6_final.v $(RESULTS)/6_final.spef
	@status=0; $(MAKE) --no-print-directory signoff_run || status=1; \
	  $(MAKE) --no-print-directory signoff_run_fast || status=1; \
	  $(MAKE) --no-print-directory own_checks || status=1; exit $$status

signoff_run: $(RESULTS)/6_final.gds $(RESULTS)/6_final.odb $(RESULTS)/1_2_yosys.v
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)

signoff_run_fast: $(RESULTS)/6_final.gds $(RESULTS)/6_final.odb $(RESULTS)/1_2_yosys.v $(FAST_DESIGN)
	signoff run $(SIGNOFF_CONFIG_FAST) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT_FAST)

# OWN CHECKS
# Each is phony, so that a failing check keeps its report. SCAN_NETLIST and XCHECK_NETLIST can point at an earlier
# netlist while the layout is not finished.
SCAN_NETLIST ?= $(RESULTS)/6_final.v
XCHECK_NETLIST ?= $(RESULTS)/6_final.v

scan_sim: $(SCAN_NETLIST) $(RESULTS)/3_scan_chains.txt $(OBJECTS)/vars.sh
	source $(OBJECTS)/vars.sh && python3 scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) \
	  --chains $(RESULTS)/3_scan_chains.txt --work $(FLOW_DIR)/scan_sim

reset_xcheck: $(XCHECK_NETLIST) $(OBJECTS)/vars.sh
	source $(OBJECTS)/vars.sh && python3 scripts/reset_xcheck.py --netlist $(XCHECK_NETLIST) \
	  --work $(FLOW_DIR)/reset_xcheck

CLOCK_DB ?= $(RESULTS)/6_final.odb
CLOCK_SPEF ?= SPEF_SLOW=$(RESULTS)/6_final.spef SPEF_FAST=$(RESULTS)/6_final.spef

# The clock report reads the constraints, whose gate enables and port budgets follow the core period, so it runs at
# both grades.
clock_report: $(addprefix clock_report_,$(GRADES))

clock_report_%: $(CLOCK_DB) $(OBJECTS)/vars.sh
	source $(OBJECTS)/vars.sh && export CORE_PERIOD=$* && $(CLOCK_SPEF) CLOCK_DB=$(CLOCK_DB) \
	  CLOCK_REPORT=$(REPORTS)/clock_$*.rpt openroad -no_init -no_splash -exit scripts/clock_report.tcl

cell_shares: $(CLOCK_DB) $(OBJECTS)/vars.sh
	source $(OBJECTS)/vars.sh && SHARES_DB=$(CLOCK_DB) SHARES_REPORT=$(REPORTS)/cell_shares.rpt \
	  openroad -no_init -no_splash -exit scripts/cell_shares.tcl

HOLD_DB ?= $(RESULTS)/6_final.odb

hold_buffers: $(HOLD_DB) $(OBJECTS)/vars.sh
	source $(OBJECTS)/vars.sh && HOLD_DB=$(HOLD_DB) HOLD_REPORT=$(REPORTS)/hold_buffers.rpt \
	  openroad -no_init -no_splash -exit scripts/hold_buffers.tcl

# Hold at FF endpoint by endpoint on any stage's database, to compare stages with scripts/hold_compare.py.
HOLD_PARASITICS ?= $(RESULTS)/6_final.spef
HOLD_ENDPOINTS ?= $(REPORTS)/hold_endpoints.txt

.PHONY: hold_endpoints

hold_endpoints: $(HOLD_DB) $(OBJECTS)/vars.sh
	source $(OBJECTS)/vars.sh && HOLD_DB=$(HOLD_DB) HOLD_PARASITICS=$(HOLD_PARASITICS) \
	  HOLD_ENDPOINTS=$(HOLD_ENDPOINTS) openroad -no_init -no_splash -threads $(THREADS) -exit scripts/hold_endpoints.tcl

POWER_NETLIST ?= $(RESULTS)/6_final.v
POWER_SPEF ?= $(RESULTS)/6_final.spef

# Full load is lower at 941 ps, so idle binds there. Each grade runs its own bench period against its own SDC.
power_ratio: $(addprefix power_ratio_,$(GRADES))

power_ratio_%: $(POWER_NETLIST) $(POWER_SPEF) $(OBJECTS)/vars.sh $(FAST_DESIGN)
	source $(OBJECTS)/vars.sh && export CORE_PERIOD=$* && python3 scripts/power_ratio.py \
	  --netlist $(POWER_NETLIST) --spef $(POWER_SPEF) --sdc constraints/func.sdc --design $(GRADE_DESIGN_$*) \
	  --work $(FLOW_DIR)/power_ratio_$* --report $(REPORTS)/power_ratio_$*.rpt

# Every own check runs, and the target fails at the end if any of them failed.
OWN_CHECKS = scan_sim reset_xcheck $(addprefix clock_report_,$(GRADES)) cell_shares $(addprefix power_ratio_,$(GRADES)) \
  check_spares check_spares_bad check_spares_floating_bad $(addprefix check_floorplan_at_,$(FLOORPLAN_STAGES)) \
  check_floorplan_touch_bad

own_checks: $(RESULTS)/6_final.odb $(RESULTS)/6_final.v $(RESULTS)/6_final.spef
	@failed=""; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks passed"

# FORMAL
# Equivalence proofs of the surviving mutants. Any result but the expected one fails.
.PHONY: formal

formal:
	python3 formal/run_formal.py --work $(abspath $(BUILD))/formal

# HAND-OFF
include flow/handoff.mk
