CONFIG := signoff/bintulu_hae.toml
CONFIG_ECO := signoff/bintulu_hae_eco83.toml
JOBS ?= 8

.PHONY: help ci function early check-floorplan signoff model clean

help:
	@echo "make ci          checks that CI runs: function, flow to global placement, early sign-off, floorplan check"
	@echo "make function    signoff lock, design, bench and mutants on the RTL"
	@echo "make signoff     every level from a clean checkout to GDS, then the whole sign-off run"
	@echo "make model       Murphi models (outside CI)"

# FUNCTION
function:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(JOBS) --out build/signoff/function

# FLOW
-include flow/flow.mk

# MODELS
-include model/model.mk

ci: global-place function early check-floorplan

clean:
	rm -rf build/*
