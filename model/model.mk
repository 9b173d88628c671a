MODEL_BUILD ?= build/model
MODEL_RUN = MODEL_BUILD=$(MODEL_BUILD) sh model/run.sh

# A chunk freed twice fails one of two checks, and the two verifier threads may reach either first.
MODEL_DOUBLE_RELEASE = chunk pushed while binned or allocated\|painted bit missed by a pass that began after the paint

# MODEL CHECKING
# Each base model must pass, and each variant with one protection removed must give its counterexample.
.PHONY: model model-revocation model-sweep-lookup
model: model-revocation model-sweep-lookup
	@echo "model checking summary:"
	@cat $(MODEL_BUILD)/summary.txt

model-revocation:
	@command -v rumur > /dev/null || { echo "FAIL: rumur not installed (run model/install.sh)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@rm -f $(MODEL_BUILD)/summary.txt
	@$(MODEL_RUN) model/revocation.m revocation pass
	@$(MODEL_RUN) model/revocation.m revocation_cpu_copies_freed \
	  "chunk reallocated while a tagged capability to it remains in memory" CPU_COPIES_FREED=true
	@$(MODEL_RUN) model/revocation.m revocation_release_during_paint \
	  "$(MODEL_DOUBLE_RELEASE)" RELEASE_WAITS_FOR_PAINTER=false
	@$(MODEL_RUN) model/revocation.m revocation_early_pass_end \
	  "epoch made even with a tag clear in flight" PASS_END_WAITS_FOR_B=false
	@$(MODEL_RUN) model/revocation.m revocation_no_init_pass \
	  "chunk reallocated while a tagged capability to it remains in memory" INIT_PASS=false
	@$(MODEL_RUN) model/revocation.m revocation_no_double_free_check \
	  "$(MODEL_DOUBLE_RELEASE)" DOUBLE_FREE_CHECK=false

model-sweep-lookup: model-revocation
	@$(MODEL_RUN) model/sweep_lookup.m sweep_lookup pass
	@$(MODEL_RUN) model/sweep_lookup.m sweep_lookup_mask_forward \
	  "bit painted before the pass was missed" FORWARD_WHOLE_WORD=false CHECK_EXACT=false
	@$(MODEL_RUN) model/sweep_lookup.m sweep_lookup_no_next_edge \
	  "S4 does not see the current bitmap word" FORWARD_NEXT_EDGE=false
	@$(MODEL_RUN) model/sweep_lookup.m sweep_lookup_no_next_edge_safety \
	  pass FORWARD_NEXT_EDGE=false CHECK_EXACT=false BEAT_COUNT=1
