FLOW_BUILD := build/flow
# OUTLINE CANDIDATES
# OUTLINE=NAME builds the floorplan that flow/outline/NAME.tcl sets, in a folder of its own. Without it
# the release floorplan of flow/settings.tcl is built.
OUTLINE ?=
ifneq ($(OUTLINE),)
FLOW_BUILD := build/outline/$(OUTLINE)
OUTLINE_SETTINGS := flow/outline/$(OUTLINE).tcl
endif
export OUTLINE
PYTHON_EXE ?= python3
# Every stage runs on a fixed number of threads, since the tools repeat a result exactly only at the
# same count. Twelve leave three of this machine's fifteen cores to the rest.
FLOW_THREADS := 12
FLOW_SDC ?= constraints/bintulu_hae.sdc
SRAM_VIEWS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
VIEWS := $(foreach sram,$(SRAMS),$(FLOW_BUILD)/views/$(sram).lef $(FLOW_BUILD)/views/$(sram)_TT_1p8V_25C.lib \
           $(FLOW_BUILD)/views/$(sram)_ss_100C_1v60.lib $(FLOW_BUILD)/views/$(sram)_ff_n40C_1v95.lib)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

ORFS_WORK := $(FLOW_BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/sky130hd/bintulu_hae/base
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
        WORK_HOME=$(ORFS_WORK) NUM_CORES=$(FLOW_THREADS)
OPENROAD := openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)
FLOW_LOGS := $(FLOW_BUILD)/logs

export FLOW_BUILD FLOW_SDC FLOW_THREADS

.PHONY: synth floorplan global-place place cts route detail-route eco drv layer-rc final gds flow-image early check-floorplan FORCE

# CONTENT STAMPS
# A stage runs again when the content of its inputs changes, not their dates: the stamp is rewritten
# only when the digest of its inputs differs from the one it holds.
define content_stamp
$(FLOW_BUILD)/$(1).inputs: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# MACRO VIEWS
$(FLOW_BUILD)/views/%_TT_1p8V_25C.lib: $(SRAM_VIEWS)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# The kit has a typical Liberty only. The slow and fast views scale it by how the kit's dfxtp_1 and
# buf_4 change between corners, and every slack through a macro is an estimate.
SRAM_CORNERS := ss_100C_1v60 ff_n40C_1v95
CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

define sram_corner_view
$(FLOW_BUILD)/views/%_$(1).lib: $(SRAM_VIEWS)/lib/%_TT_1p8V_25C.lib flow/scripts/sram_corner_view.tcl \
    $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib $(CELL_LIB_DIR)/sky130_fd_sc_hd__$(1).lib
	@mkdir -p $$(@D)
	tclsh flow/scripts/sram_corner_view.tcl $(1) $(CELL_LIB_DIR) $$< $$@
endef
$(foreach corner,$(SRAM_CORNERS),$(eval $(call sram_corner_view,$(corner))))

# The LEF's met1 and met2 obstructions start 0.62 um inside the outline, and routes in that band
# touched the macro's own met1 in the GDS (1,280 shorts in LVS, R06). Its pins are on met3 and met4,
# so the copy obstructs met1 and met2 over the whole outline.
$(FLOW_BUILD)/views/%.lef: $(SRAM_VIEWS)/lef/%.lef
	@mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< | \
	  awk '/^ *SIZE/ { width = $$2; height = $$4 } /^ *OBS/ { obs = 1 } \
	       obs && /LAYER +met[12] ;/ { print; whole = 1; next } \
	       whole && /RECT/ { printf "      RECT  0 0 %s %s ;\n", width, height; whole = 0; next } \
	       { whole = 0; print }' > $@

# SYNTHESIS
SYNTH_INPUTS := $(RTL_FILES) design.json $(FLOW_SDC) flow/config.mk flow/scripts/synth.tcl $(VIEWS)
$(eval $(call content_stamp,synth,$(SYNTH_INPUTS)))

ifeq ($(OUTLINE),)
$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.inputs
	@mkdir -p $(FLOW_LOGS) $(FLOW_BUILD)/reports
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	$(OPENROAD) -log $(FLOW_LOGS)/synth_report.log flow/scripts/synth_report.tcl
else
# A candidate outline places the release netlist.
$(FLOW_BUILD)/synth.v: FORCE
	$(MAKE) --no-print-directory OUTLINE= FLOW_BUILD=build/flow synth
	@mkdir -p $(FLOW_LOGS) $(FLOW_BUILD)/reports
	@cmp -s build/flow/synth.v $@ || cp build/flow/synth.v $@
endif

synth: $(FLOW_BUILD)/synth.v

# FLOORPLAN, SCAN REPLACEMENT AND POWER GRID
FLOORPLAN_INPUTS := $(FLOW_BUILD)/synth.v $(FLOW_SDC) $(VIEWS) flow/settings.tcl $(OUTLINE_SETTINGS) flow/scripts/load.tcl \
                    flow/scripts/floorplan.tcl flow/scripts/arrangement_rows.tcl \
                    $(if $(OUTLINE),flow/scripts/arrangement_turned.tcl) flow/scripts/pdn.tcl
$(eval $(call content_stamp,floorplan,$(FLOORPLAN_INPUTS)))

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.inputs
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	$(OPENROAD) -log $(FLOW_LOGS)/floorplan.log flow/scripts/floorplan.tcl

floorplan: $(FLOW_BUILD)/floorplan.odb

# GLOBAL PLACEMENT AND SCAN STITCHING
GLOBAL_PLACE_INPUTS := $(FLOW_BUILD)/floorplan.odb $(FLOW_SDC) flow/settings.tcl $(OUTLINE_SETTINGS) flow/scripts/load.tcl \
                       flow/scripts/global_place.tcl flow/scripts/scan_stitch.tcl
$(eval $(call content_stamp,global_place,$(GLOBAL_PLACE_INPUTS)))

$(FLOW_BUILD)/global_place.odb: $(FLOW_BUILD)/global_place.inputs
	$(OPENROAD) -log $(FLOW_LOGS)/global_place.log flow/scripts/global_place.tcl

global-place: $(FLOW_BUILD)/global_place.odb

# REPAIR AND DETAILED PLACEMENT
PLACE_INPUTS := $(FLOW_BUILD)/global_place.odb $(FLOW_SDC) flow/settings.tcl $(OUTLINE_SETTINGS) flow/scripts/load.tcl \
                flow/scripts/place.tcl
$(eval $(call content_stamp,place,$(PLACE_INPUTS)))

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/place.inputs
	$(OPENROAD) -log $(FLOW_LOGS)/place.log flow/scripts/place.tcl

place: $(FLOW_BUILD)/place.odb

# CLOCK TREE AND HOLD REPAIR
CTS_INPUTS := $(FLOW_BUILD)/place.odb $(FLOW_SDC) flow/settings.tcl $(OUTLINE_SETTINGS) flow/scripts/load.tcl flow/scripts/cts.tcl \
              flow/scripts/clock_report.tcl
$(eval $(call content_stamp,cts,$(CTS_INPUTS)))

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/cts.inputs
	$(OPENROAD) -log $(FLOW_LOGS)/cts.log flow/scripts/cts.tcl

cts: $(FLOW_BUILD)/cts.odb

# ROUTING
ROUTE_INPUTS := $(FLOW_BUILD)/cts.odb $(FLOW_SDC) flow/settings.tcl $(OUTLINE_SETTINGS) flow/scripts/load.tcl flow/scripts/route.tcl \
                flow/scripts/clock_report.tcl flow/layer_rc_slow.tcl flow/layer_rc_fast.tcl
$(eval $(call content_stamp,route,$(ROUTE_INPUTS)))

$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/route.inputs
	$(OPENROAD) -log $(FLOW_LOGS)/route.log flow/scripts/route.tcl

route: $(FLOW_BUILD)/route.odb

# DETAILED ROUTE AND FILL
# The iteration count is written to a file of its own, so that a change of it also redoes the stage.
# DETAIL_ROUTE_ITERATIONS is the index of the last iteration; 64 lets the router go on until it
# converges or gives up. R10's placement left 36 violations after twelve iterations (37 minutes on
# 12 threads, from 48,808 after the first), still falling, so the cap of twelve that R09 needed is
# gone.
DETAIL_ROUTE_ITERATIONS ?= 64
export DETAIL_ROUTE_ITERATIONS

$(FLOW_BUILD)/detail_route.setting: FORCE
	@mkdir -p $(@D)
	@echo "iterations $(DETAIL_ROUTE_ITERATIONS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

DETAIL_ROUTE_INPUTS := $(FLOW_BUILD)/route.odb $(FLOW_SDC) flow/settings.tcl $(OUTLINE_SETTINGS) flow/scripts/load.tcl \
                       flow/scripts/detail_route.tcl flow/scripts/qring_face.tcl $(FLOW_BUILD)/detail_route.setting
$(eval $(call content_stamp,detail_route,$(DETAIL_ROUTE_INPUTS)))

$(FLOW_BUILD)/detail_route.odb: $(FLOW_BUILD)/detail_route.inputs
	@echo "detail route, $(DETAIL_ROUTE_ITERATIONS) iterations at most"
	$(OPENROAD) -log $(FLOW_LOGS)/detail_route.log flow/scripts/detail_route.tcl

detail-route: $(FLOW_BUILD)/detail_route.odb

# ROUTED REPAIR
# Extraction of the routed database at each corner with the kit's deck of that corner, each in a
# session of its own (extract.tcl), and its timing (extract_report.tcl); electrical, setup and hold
# repair on those SPEFs with an incremental route (eco.tcl); then extraction and timing of the
# repaired database. On R13's routed database the global route's estimate had left 12 slew misses
# at ss where the kit's max deck found 1,366, and 7 setup endpoints missed by up to 0.383 ns.
# ECO_ROUTE_ITERATIONS (default DETAIL_ROUTE_ITERATIONS) is the last iteration of its detailed route.
ECO_ROUTE_ITERATIONS ?= $(DETAIL_ROUTE_ITERATIONS)
export ECO_ROUTE_ITERATIONS
EXTRACT_CORNERS := slow typ fast

$(FLOW_BUILD)/eco.setting: FORCE
	@mkdir -p $(@D)
	@echo "iterations $(ECO_ROUTE_ITERATIONS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Extraction of STAGE.odb into NAME_CORNER.spef at the three corners side by side, then its timing
define extract_stage
	@pids=""; for corner in $(EXTRACT_CORNERS); do \
	  EXTRACT_STAGE=$(1) EXTRACT_NAME=$(2) EXTRACT_CORNER=$$corner \
	    $(OPENROAD) -log $(FLOW_LOGS)/$(2)_$$corner.log flow/scripts/extract.tcl > /dev/null & \
	  pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status -ne 0 ]; then echo "extraction of $(1).odb failed"; exit 1; fi
	EXTRACT_STAGE=$(1) EXTRACT_NAME=$(2) $(OPENROAD) -log $(FLOW_LOGS)/$(2)_report.log flow/scripts/extract_report.tcl
endef

ECO_INPUTS := $(FLOW_BUILD)/detail_route.odb $(FLOW_SDC) flow/settings.tcl $(OUTLINE_SETTINGS) flow/scripts/load.tcl \
              flow/scripts/extract.tcl flow/scripts/extract_report.tcl flow/scripts/eco_procs.tcl flow/scripts/eco.tcl \
              $(FLOW_BUILD)/eco.setting
$(eval $(call content_stamp,eco,$(ECO_INPUTS)))

$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/eco.inputs
	$(call extract_stage,detail_route,eco_before)
	$(OPENROAD) -log $(FLOW_LOGS)/eco.log flow/scripts/eco.tcl
	$(call extract_stage,eco,eco_after)

eco: $(FLOW_BUILD)/eco.odb

# FITTED WIRE PARASITICS
# flow/layer_rc_slow.tcl and flow/layer_rc_fast.tcl, which the route stage reads, are generated
# here and committed: per-layer resistance and capacitance fitted to the kit's extraction of the
# detailed route at ss and ff (eco_before_CORNER.spef). They are inputs of the route stage, so they
# are made on demand, from the build that is there, and not on the way to the final database.
layer-rc: $(FLOW_BUILD)/eco.odb
	$(OPENROAD) -log $(FLOW_LOGS)/routed_def.log flow/scripts/routed_def.tcl
	for corner in slow fast; do \
	  $(PYTHON_EXE) flow/scripts/fit_layer_rc.py $(FLOW_BUILD)/detail_route.def \
	    $(FLOW_BUILD)/eco_before_$$corner.spef $$corner flow/layer_rc_$$corner.tcl \
	    $(FLOW_BUILD)/reports/layer_rc_$$corner.txt $(PLATFORM_DIR)/setRC.tcl || exit 1; \
	done

# ELECTRICAL REPAIR OF THE ROUTED DATABASE
# Rounds of drv.tcl on the routed repair's database, each on the previous one's parasitics at ss and
# ff (extract.tcl, a session a corner): buffers on the detailed route of nets whose wire breaks the
# slew limit, at macro outputs over their capacitance limit, and beside drivers at their family's
# largest size, and the other drivers one size up; then an incremental route. The round after the
# last, or one that finds nothing over DRV_SLEW_NS, writes drv.odb. R17's routed repair left 130
# slew misses at ss and 2 capacitance misses here. One round: in R18 the second round's detailed
# route (16 cells changed, 38 nets rerouted) spent over 25 minutes on one worker in its third
# iteration, and it was stopped. Within the round the selection is made again after the edits, up
# to DRV_PASSES times, so that the drivers of the cells that it sizes up are sized too, and a
# macro output counts from 95% of the read-data pins' 0.02756 pF limit.
DRV_ROUNDS ?= 1
DRV_ENV := DRV_ROUNDS=$(DRV_ROUNDS) DRV_SLEW_NS=0.485 DRV_SLACK_NS=0.3 DRV_BUFFER_SLACK_NS=0.15 DRV_PASSES=3 DRV_MACRO_CAP_PF=0.0262
DRV_INPUTS := $(FLOW_BUILD)/eco.odb $(FLOW_SDC) flow/settings.tcl $(OUTLINE_SETTINGS) flow/scripts/load.tcl flow/scripts/extract.tcl \
              flow/scripts/extract_report.tcl flow/scripts/eco_procs.tcl flow/scripts/drv_procs.tcl \
              flow/scripts/drv.tcl flow/scripts/drv_split.py $(FLOW_BUILD)/eco.setting
$(eval $(call content_stamp,drv,$(DRV_INPUTS)))

$(FLOW_BUILD)/drv.odb: $(FLOW_BUILD)/drv.inputs
	rm -f $(FLOW_BUILD)/drv.odb $(FLOW_BUILD)/drv[0-9]*.odb
	@for round in $$(seq 1 $$(($(DRV_ROUNDS) + 1))); do \
	  echo "electrical repair, round $$round, $$(date +%T)"; \
	  $(DRV_ENV) DRV_ROUND=$$round $(OPENROAD) -log $(FLOW_LOGS)/drv$$round.log flow/scripts/drv.tcl > /dev/null || \
	    { tail -20 $(FLOW_LOGS)/drv$$round.log; exit 1; }; \
	  test -f $(FLOW_BUILD)/drv.odb && break; \
	  test -f $(FLOW_BUILD)/drv$$round.odb || { echo "round $$round wrote no database"; exit 1; }; \
	  pids=""; for corner in slow fast; do \
	    EXTRACT_STAGE=drv$$round EXTRACT_NAME=drv$$round EXTRACT_CORNER=$$corner \
	      $(OPENROAD) -log $(FLOW_LOGS)/drv$${round}_$$corner.log flow/scripts/extract.tcl > /dev/null & \
	    pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || { echo "extraction of drv$$round.odb failed"; exit 1; }; done; \
	done
	test -f $(FLOW_BUILD)/drv.odb
	$(call extract_stage,drv,drv_after)

drv: $(FLOW_BUILD)/drv.odb

# FINAL DATABASE, DEF, NETLIST AND ABSTRACT
# Built from the routed repair. In R16 that repair's detailed route of 1,314 rerouted nets had not
# converged after 43 iterations; since the route stage repairs on wire parasitics fitted to the kit's
# extraction, the routed repair is left with the few misses that the detailed route adds.
FINAL_INPUTS := $(FLOW_BUILD)/drv.odb $(FLOW_SDC) flow/settings.tcl $(OUTLINE_SETTINGS) flow/scripts/load.tcl flow/scripts/final.tcl
$(eval $(call content_stamp,final,$(FINAL_INPUTS)))

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/final.inputs
	$(OPENROAD) -log $(FLOW_LOGS)/final.log flow/scripts/final.tcl

final: $(FLOW_BUILD)/final.odb

# GDS
# The KLayout technology finds the LEFs relative to the DEF's folder, so it is generated there.
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
CELL_GDS := $(wildcard $(PLATFORM_DIR)/gds/*.gds)
SRAM_GDS := $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/gds/$(sram).gds)

$(FLOW_BUILD)/klayout.lyt: $(PLATFORM_DIR)/sky130hd.lyt $(VIEWS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	    $(filter %.lef,$(VIEWS)) \
	  --reference-dir $(FLOW_BUILD)

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/klayout.lyt
	klayout -zz -rd design_name=bintulu_hae -rd in_def=$(FLOW_BUILD)/final.def \
	  -rd in_files="$(CELL_GDS) $(SRAM_GDS)" -rd seal_file="" -rd out_file=$(FLOW_BUILD)/final.partial.gds \
	  -rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_LOGS)/gds.log 2>&1 || { tail -20 $(FLOW_LOGS)/gds.log; exit 1; }
	mv $(FLOW_BUILD)/final.partial.gds $@

gds: $(FLOW_BUILD)/final.gds

# STAGE PICTURES
$(FLOW_BUILD)/%.png: $(FLOW_BUILD)/%.odb flow/scripts/stage_image.tcl
	FLOW_STAGE=$* QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -gui \
	  -log $(FLOW_LOGS)/$*_image.log flow/scripts/stage_image.tcl

stage-images: $(FLOW_BUILD)/cts.png $(FLOW_BUILD)/route.png

# LAYOUT PICTURE
flow-image: $(FLOW_BUILD)/place.png

# CHECKS ON THE PLACED DESIGN
early: $(FLOW_BUILD)/global_place.odb
	signoff run signoff/bintulu_hae.toml --early $(FLOW_BUILD)/global_place.odb --out build/signoff/early

check-floorplan: $(FLOW_BUILD)/global_place.odb
	CHECK_DB=$(FLOW_BUILD)/global_place.odb CHECK_SETTINGS=flow/settings.tcl $(OPENROAD) tests/check_floorplan.tcl
	@if CHECK_DB=$(FLOW_BUILD)/global_place.odb CHECK_SETTINGS=tests/cases/bad_settings.tcl \
	    $(OPENROAD) tests/check_floorplan.tcl > $(FLOW_LOGS)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed the bad settings of tests/cases"; exit 1; \
	fi
	grep '^FAIL settings.layers' $(FLOW_LOGS)/check_floorplan_bad.log
	grep '^FAIL settings.chains' $(FLOW_LOGS)/check_floorplan_bad.log
	grep '^FAIL keepout.rows' $(FLOW_LOGS)/check_floorplan_bad.log

# OUTLINE JUDGEMENT
# Nets across cut lines and gaps of the placement, cell density in 50 um windows, the overflow map of
# each global route of the route stage that overflowed, and timing on its last global route at the
# release period and the 83 MHz one. Each tool fails on an input that it cannot read.
OUTLINE_REPORTS := $(FLOW_BUILD)/reports/outline
.PHONY: outline-report

outline-report: $(FLOW_BUILD)/route.odb
	@mkdir -p $(OUTLINE_REPORTS)
	! openroad -no_init -no_splash -exit -python flow/scripts/cut_table.py tests/cases/not_a_database.odb \
	  $(OUTLINE_REPORTS)/bad.txt 2> /dev/null
	! python3 flow/scripts/congestion_map.py tests/cases/congestion_bad_bbox.rpt $(OUTLINE_REPORTS)/bad.txt 2> /dev/null
	openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) -python flow/scripts/cut_table.py \
	  $(FLOW_BUILD)/place.odb $(OUTLINE_REPORTS)/cuts.txt
	for stage in place route; do \
	  DENSITY_DB=$(FLOW_BUILD)/$$stage.odb $(OPENROAD) flow/scripts/window_density.tcl \
	    > $(OUTLINE_REPORTS)/density_$$stage.txt || exit 1; \
	done
	for report in $(FLOW_BUILD)/reports/congestion_*.rpt; do \
	  test -e "$$report" || continue; \
	  python3 flow/scripts/congestion_map.py $$report $(OUTLINE_REPORTS)/map_$$(basename $$report .rpt).txt || exit 1; \
	done
	for period in 12.5 12.048; do \
	  CORE_CLK_PERIOD_NS=$$period OUTLINE_TIMING_REPORT=$(OUTLINE_REPORTS)/timing_$$period.txt \
	    $(OPENROAD) -log $(FLOW_LOGS)/outline_timing_$$period.log flow/scripts/outline_timing.tcl > /dev/null || exit 1; \
	done
	grep -h "GRT-0096" -A8 $(FLOW_LOGS)/route.log > $(OUTLINE_REPORTS)/overflow.txt
