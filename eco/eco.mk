ECO83_BUILD := build/eco83
ECO83_SIGNOFF_OUT := build/signoff/bintulu_hae_eco83
ECO83_PERIOD_NS := 12.048
ECO83_THREADS := 12
ECO83_OPENROAD := openroad -no_init -no_splash -exit -threads $(ECO83_THREADS)

.PHONY: eco83 signoff-eco83

# TIMING ECO ROUNDS
# Each round repairs setup at core_clk 12.048 ns on parasitics that extract.tcl wrote at the slow and
# fast corners with the kit's decks of those corners, each in a session of its own, because OpenRCX
# reorders the wires that the round's router then reads. The session after
# the last round writes final.odb, final.def and final.v. Rounds stop when setup meets at
# ss_100C_1v60, when a round's route leaves violations, when the 1,000 changed cells less a reserve
# for antenna diodes are spent, or after ECO83_ROUNDS. Each round is proved equivalent and held to
# the frozen start before the next one.
ECO83_ROUNDS ?= 3
ECO83_ROUTE_ITERATIONS ?= 64
ECO83_ENV := FLOW_BUILD=$(ECO83_BUILD) FLOW_SDC=$(FLOW_SDC) CORE_CLK_PERIOD_NS=$(ECO83_PERIOD_NS)
# The round's setup margin covers its estimate's optimism: the changed nets are timed on placement
# estimates, and R17's first round read +0.056 ns on them and -0.043 ns extracted, R18's +0.060 and
# -0.032.
ECO83_ROUND_ENV := ECO_ROUNDS=$(ECO83_ROUNDS) ECO_CELL_BUDGET=1000 ECO_CELL_RESERVE=50 ECO_SETUP_MARGIN=0.15 \
                   ECO_ROUTE_ITERATIONS=$(ECO83_ROUTE_ITERATIONS)
# The rounds run again when the content of their inputs or settings changes, not their dates (the
# flow's content stamp; the stamp lies outside the rounds' folder, which each run empties).
$(FLOW_BUILD)/eco83.setting: FORCE
	@mkdir -p $(@D)
	@echo "$(ECO83_ENV) $(ECO83_ROUND_ENV) threads $(ECO83_THREADS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

ECO83_INPUTS := $(FLOW_BUILD)/final.odb $(FLOW_SDC) $(VIEWS) flow/settings.tcl flow/scripts/load.tcl \
                flow/scripts/extract.tcl flow/scripts/eco_procs.tcl flow/scripts/drv_procs.tcl eco/round.tcl \
                $(FLOW_BUILD)/eco83.setting
$(eval $(call content_stamp,eco83,$(ECO83_INPUTS)))

$(ECO83_BUILD)/final.odb: $(FLOW_BUILD)/eco83.inputs
	rm -rf $(ECO83_BUILD)
	mkdir -p $(ECO83_BUILD)/reports $(ECO83_BUILD)/logs
	cp -a $(FLOW_BUILD)/views $(ECO83_BUILD)/views
	cp $(FLOW_BUILD)/reports/scan_chains.txt $(ECO83_BUILD)/reports/
	cp $(FLOW_BUILD)/final.odb $(ECO83_BUILD)/round0.odb
	@for round in $$(seq 1 $$(($(ECO83_ROUNDS) + 1))); do \
	  previous=$$((round - 1)); \
	  echo "extraction of round$$previous.odb, $$(date +%T)"; \
	  pids=""; for corner in slow fast; do \
	    $(ECO83_ENV) EXTRACT_STAGE=round$$previous EXTRACT_NAME=extract$$previous EXTRACT_CORNER=$$corner \
	      $(ECO83_OPENROAD) -log $(ECO83_BUILD)/logs/extract$${previous}_$$corner.log flow/scripts/extract.tcl \
	      > /dev/null & \
	    pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || { echo "extraction of round$$previous.odb failed"; exit 1; }; done; \
	  log=$(ECO83_BUILD)/logs/round$$round.log; \
	  echo "round $$round, $$(date +%T)"; \
	  $(ECO83_ENV) $(ECO83_ROUND_ENV) ECO_ROUND=$$round \
	    $(ECO83_OPENROAD) -log $$log eco/round.tcl > /dev/null || { tail -20 $$log; exit 1; }; \
	  test -f $(ECO83_BUILD)/round$$round.odb || break; \
	  echo "equivalence and frozen check of round $$round, $$(date +%T)"; \
	  signoff run $(CONFIG_ECO) -D eco_database=round$$round --only equiv,frozen -j $(ECO83_THREADS) \
	    --out build/signoff/eco83_round$$round > $(ECO83_BUILD)/logs/signoff_round$$round.log 2>&1 || \
	    { tail -20 $(ECO83_BUILD)/logs/signoff_round$$round.log; exit 1; }; \
	done
	cat $(ECO83_BUILD)/reports/summary.txt

# The flow's GDS rule, run on the ECO's folder
eco83: $(ECO83_BUILD)/final.odb
	$(MAKE) --no-print-directory -f flow/flow.mk -o $(ECO83_BUILD)/final.odb FLOW_BUILD=$(ECO83_BUILD) \
	  $(ECO83_BUILD)/final.gds

# SIGN-OFF AT 83 MHZ
# The whole run, then the own checks on the ECO database and its slow-corner parasitics.
signoff-eco83: eco83
	@status=0; \
	signoff run $(CONFIG_ECO) -j $(ECO83_THREADS) --out $(ECO83_SIGNOFF_OUT) $(if $(filter 1,$(RECORD)),--record) || status=1; \
	$(MAKE) --no-print-directory own-checks-eco83 || status=1; \
	exit $$status
