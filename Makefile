CONFIG := signoff/bintulu_hae.toml
CONFIG_ECO := signoff/bintulu_hae_eco83.toml
JOBS ?= 8

.PHONY: help ci function early check-floorplan signoff own-checks own-checks-eco83 handoff model clean

help:
	@echo "make ci          checks that CI runs: function, flow to global placement, early sign-off, floorplan check"
	@echo "make function    signoff lock, design, bench, coverage and mutants on the RTL"
	@echo "make signoff     every level from a clean checkout to GDS, then the whole sign-off run"
	@echo "make handoff     GDS, LEF, Liberty, netlist, SPEF and SDC for integration, after make signoff"
	@echo "make handoff-compare   the timing models' port slacks against flat timing, after make handoff"
	@echo "make model       Murphi models (outside CI)"

# FUNCTION
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/function

# FLOW
-include flow/flow.mk
-include eco/eco.mk

# SIGN-OFF
# The whole run in both modes and every corner, then the project's own scripts, which also run when
# the command finds a miss, then the 83 MHz ECO rounds on a copy of the final database and their own
# sign-off. RECORD=1 renews runs/signoff.csv.
SIGNOFF_OUT := build/signoff/bintulu_hae
RECORD ?= 0

signoff: gds
	@status=0; \
	signoff run $(CONFIG) -j $(JOBS) --out $(SIGNOFF_OUT) $(if $(filter 1,$(RECORD)),--record) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory signoff-eco83 || status=1; \
	exit $$status

own-checks:
	FLOW_BUILD=$(FLOW_BUILD) SIGNOFF_OUT=$(SIGNOFF_OUT) tests/own_checks.sh

own-checks-eco83:
	FLOW_BUILD=$(ECO83_BUILD) SIGNOFF_OUT=$(ECO83_SIGNOFF_OUT) OWN_CHECKS_DIR=build/own_checks_eco83 \
	  CORE_CLK_PERIOD_NS=$(ECO83_PERIOD_NS) tests/own_checks.sh

# HAND-OFF VIEWS
# For each database, in its own folder under build/handoff: the GDS with the macros merged, the
# abstract, the netlist, the sign-off run's parasitics, a timing model for each corner and the
# constraints of each mode at that database's core_clk period. Run after make signoff and make
# signoff-eco83.
HANDOFF := build/handoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_OPENROAD := openroad -no_init -no_splash -exit -threads 3

.PHONY: handoff-80 handoff-83 handoff-check

# Arguments: views folder, database folder, sign-off folder, core_clk period in ns. The timing models
# come from a copy of the func constraints without the clock ports' driving cell, since
# write_timing_model counts that cell into every arc. The data inputs' driving cell is counted the same
# way into every input check, and the integrator's driver comes on top, so each corner's model is
# written with the slew that the cell gives at each input port instead, taken in a first session.
define handoff_views
	rm -rf $(HANDOFF)/$(1) $(HANDOFF)/work/$(1)
	mkdir -p $(HANDOFF)/$(1) $(HANDOFF)/work/$(1)
	cp $(2)/final.gds $(HANDOFF)/$(1)/bintulu_hae.gds
	cp $(2)/final.v $(HANDOFF)/$(1)/bintulu_hae.v
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(3)/parasitics/$$corner.spef $(HANDOFF)/$(1)/bintulu_hae_$$corner.spef || exit 1; \
	done
	for mode in func shift; do \
	  abstract=; test $$mode = shift || abstract=HANDOFF_LEF=$(HANDOFF)/$(1)/bintulu_hae.lef; \
	  env $$abstract FLOW_BUILD=$(2) CORE_CLK_PERIOD_NS=$(4) HANDOFF_CORNER=ss_100C_1v60 \
	    HANDOFF_SDC=constraints/bintulu_hae_$$mode.sdc HANDOFF_SPEF=$(3)/parasitics/ss_100C_1v60.spef \
	    HANDOFF_SDC_OUT=$(HANDOFF)/$(1)/bintulu_hae_$$mode.sdc \
	    $(HANDOFF_OPENROAD) -log $(HANDOFF)/work/$(1)/$$mode.log flow/scripts/handoff.tcl > /dev/null || exit 1; \
	done
	sed '/^set_driving_cell .*get_ports {core_clk pclk}/d' constraints/bintulu_hae_func.sdc > $(HANDOFF)/work/$(1)/model.sdc
	! grep -q 'set_driving_cell .*core_clk' $(HANDOFF)/work/$(1)/model.sdc
	for corner in $(HANDOFF_CORNERS); do \
	  FLOW_BUILD=$(2) CORE_CLK_PERIOD_NS=$(4) HANDOFF_CORNER=$$corner HANDOFF_SDC=$(HANDOFF)/work/$(1)/model.sdc \
	    HANDOFF_SPEF=$(3)/parasitics/$$corner.spef HANDOFF_SLEWS_OUT=$(HANDOFF)/work/$(1)/slews_$$corner.sdc \
	    $(HANDOFF_OPENROAD) -log $(HANDOFF)/work/$(1)/slews_$$corner.log flow/scripts/handoff.tcl > /dev/null || exit 1; \
	  sed '/^set_driving_cell .*all_inputs -no_clocks/d' $(HANDOFF)/work/$(1)/model.sdc \
	    | cat - $(HANDOFF)/work/$(1)/slews_$$corner.sdc > $(HANDOFF)/work/$(1)/model_$$corner.sdc; \
	  ! grep -q '^set_driving_cell' $(HANDOFF)/work/$(1)/model_$$corner.sdc || exit 1; \
	  FLOW_BUILD=$(2) CORE_CLK_PERIOD_NS=$(4) HANDOFF_CORNER=$$corner HANDOFF_SDC=$(HANDOFF)/work/$(1)/model_$$corner.sdc \
	    HANDOFF_SPEF=$(3)/parasitics/$$corner.spef HANDOFF_LIB=$(HANDOFF)/$(1)/bintulu_hae_$$corner.lib \
	    $(HANDOFF_OPENROAD) -log $(HANDOFF)/work/$(1)/$$corner.log flow/scripts/handoff.tcl > /dev/null || exit 1; \
	done
endef

handoff: handoff-80 handoff-83

handoff-80:
	$(call handoff_views,80mhz,$(FLOW_BUILD),$(SIGNOFF_OUT),12.5)

handoff-83:
	$(call handoff_views,83mhz,$(ECO83_BUILD),$(ECO83_SIGNOFF_OUT),$(ECO83_PERIOD_NS))

# READ-BACK OF THE VIEWS
# Abstract, netlist, timing models, constraints and parasitics in OpenROAD, the GDS in KLayout. The
# check must also fail on a copy of the 80 MHz views whose slow-corner model is cut short.
define handoff_check
	HANDOFF_VIEWS=$(1) $(HANDOFF_OPENROAD) flow/scripts/handoff_check.tcl > $(1).check.log 2>&1; status=$$?; \
	$(PYTHON_EXE) flow/scripts/handoff_check.py $(1)/bintulu_hae.gds $(1)/bintulu_hae.lef >> $(1).check.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL) ' $(1).check.log; exit $$status
endef

handoff-check:
	$(call handoff_check,$(HANDOFF)/80mhz)
	$(call handoff_check,$(HANDOFF)/83mhz)
	rm -rf $(HANDOFF)/bad && mkdir -p $(HANDOFF)/bad
	ln -s $(abspath $(HANDOFF)/80mhz)/* $(HANDOFF)/bad/
	rm $(HANDOFF)/bad/bintulu_hae_ss_100C_1v60.lib
	sed -f tests/cases/handoff_cut_model.sed $(HANDOFF)/80mhz/bintulu_hae_ss_100C_1v60.lib > $(HANDOFF)/bad/bintulu_hae_ss_100C_1v60.lib
	@if ( $(call handoff_check,$(HANDOFF)/bad) ) > /dev/null; then \
	  echo "the hand-off check passed the cut timing model of tests/cases"; exit 1; \
	fi
	grep '^FAIL bintulu_hae_ss_100C_1v60.lib unreadable' $(HANDOFF)/bad.check.log

# TIMING MODELS AGAINST FLAT TIMING
# For each database and corner: the port slacks of the flat netlist with its SPEF against those of
# the block's timing model in a wrapper, on the constraints that the model was written with as the
# flat netlist resolves them (flow/scripts/handoff_compare.tcl), compared within 20 ps by
# flow/scripts/handoff_compare.py. The check must also fail when the slow corner's model is read in
# place of the fast one's. Run after make handoff.
COMPARE_TOLERANCE_NS := 0.02

.PHONY: handoff-compare
handoff-compare:
	@status=0; \
	for corner in $(HANDOFF_CORNERS); do \
	  echo "== 80 MHz, $$corner"; \
	  flow/scripts/handoff_compare.sh $(HANDOFF)/80mhz $(HANDOFF)/work/80mhz $(FLOW_BUILD) 12.5 $$corner $$corner \
	    $(HANDOFF)/compare/80mhz $(COMPARE_TOLERANCE_NS) || status=1; \
	  echo "== 83 MHz, $$corner"; \
	  flow/scripts/handoff_compare.sh $(HANDOFF)/83mhz $(HANDOFF)/work/83mhz $(ECO83_BUILD) $(ECO83_PERIOD_NS) $$corner \
	    $$corner $(HANDOFF)/compare/83mhz $(COMPARE_TOLERANCE_NS) || status=1; \
	done; \
	echo "== bad case: 80 MHz at ff_n40C_1v95 on the slow corner's model"; \
	if flow/scripts/handoff_compare.sh $(HANDOFF)/80mhz $(HANDOFF)/work/80mhz $(FLOW_BUILD) 12.5 ff_n40C_1v95 \
	    ss_100C_1v60 $(HANDOFF)/compare/bad $(COMPARE_TOLERANCE_NS) > $(HANDOFF)/compare/bad.log 2>&1; then \
	  echo "the comparison passed the slow corner's model at the fast corner"; status=1; \
	else grep '^FAIL' $(HANDOFF)/compare/bad.log; fi; \
	exit $$status

# MODELS
-include model/model.mk

ci: global-place function early check-floorplan

clean:
	rm -rf build/*
