# SPARE CELLS
# The spare check runs on the ECO's final database. SPARES_DB can point at an earlier stage of it.
SPARES_DB ?= $(ECO1_RESULTS)/6_final.odb

.PHONY: eco1_check_spares eco1_check_spares_bad

eco1_check_spares: $(SPARES_DB) $(OBJECTS)/vars.sh
	@mkdir -p $(ECO1_REPORTS)
	source $(OBJECTS)/vars.sh && SPARES_REPORT=$(ECO1_REPORTS)/spares.rpt \
	  openroad -no_init -no_splash -exit -db $(SPARES_DB) eco/check_spares.tcl

# The check must fail on the floating input, and only on it, once one input of a used spare is cut.
eco1_check_spares_bad: $(SPARES_DB) $(OBJECTS)/vars.sh
	@mkdir -p $(ECO1_OBJECTS)
	source $(OBJECTS)/vars.sh && BAD_DB=$(ECO1_OBJECTS)/spares_floating.odb \
	  openroad -no_init -no_splash -exit -db $(SPARES_DB) tests/cases/spares_floating.tcl \
	  | tee $(ECO1_OBJECTS)/spares_floating_cut.log
	source $(OBJECTS)/vars.sh && ! SPARES_REPORT=$(ECO1_OBJECTS)/spares_floating.rpt \
	  openroad -no_init -no_splash -exit -db $(ECO1_OBJECTS)/spares_floating.odb eco/check_spares.tcl \
	  > $(ECO1_OBJECTS)/spares_floating.log 2>&1
	pin=$$(sed -n 's/^Disconnected \([^ ]*\) .*/\1/p' $(ECO1_OBJECTS)/spares_floating_cut.log) && test -n "$$pin" && \
	  grep "^FAIL [0-9]* inputs of used spares float" $(ECO1_OBJECTS)/spares_floating.log | grep -F "$$pin"
	! grep "^FAIL" $(ECO1_OBJECTS)/spares_floating.log | grep -v float
