# -----------------------------------------------------------------------------
# Makefile
# Stage-by-stage build of the tile and the top
# -----------------------------------------------------------------------------
SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_THREADS ?= 4
OPENROAD     ?= openroad
SIGNOFF      ?= signoff
SIGNOFF_ARGS ?=
PYTHON       ?= python3
export FLOW_THREADS

BUILD := build
HASH  := $(BUILD)/hash

# -----------------------------------------------------------------------------
# Content hashes
# -----------------------------------------------------------------------------
# A checkout is laid anew with fresh dates, so stages depend on stamps that
# hold a source file's hash. A stamp is rewritten only when that content
# changes, and its date then moves the stages behind it.
$(HASH)/%.sha: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $* > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

hashes = $(patsubst %,$(HASH)/%.sha,$(1))

# Wall time and peak memory of a step go to LEVEL/logs/STEP.time
TIMED = /usr/bin/time -f "%e s wall, %M kB peak" -o

# One OpenROAD stage: LEVEL, STAGE
define openroad_stage
	@mkdir -p $(BUILD)/$(1)/logs
	rm -f $(BUILD)/$(1)/$(2).odb
	$(TIMED) $(BUILD)/$(1)/logs/$(2).time \
	  $(OPENROAD) -exit -no_init flow/$(1)/$(2).tcl > $(BUILD)/$(1)/logs/$(2).log 2>&1
	@test -f $(BUILD)/$(1)/$(2).odb
endef

# Synthesis in the stock flow: LEVEL. Its two steps must run in order, so
# the stock make runs one job whatever this one was given.
define orfs_synth
	rm -rf $(BUILD)/$(1)/orfs
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/synth
	$(TIMED) $(BUILD)/$(1)/logs/synth.time \
	$(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1)/orfs NUM_CORES=$(FLOW_THREADS) \
	  do-yosys-canonicalize do-yosys > $(BUILD)/$(1)/logs/synth.log 2>&1
	cp $(BUILD)/$(1)/orfs/results/ihp-sg13g2/$(1)/base/1_2_yosys.v $(BUILD)/$(1)/synth/1_synth.v
	cp $(BUILD)/$(1)/orfs/reports/ihp-sg13g2/$(1)/base/synth_stat.txt $(BUILD)/$(1)/synth/synth_stat.txt
endef

# Placement picture: LEVEL, LEFs. OpenROAD writes the DEF and KLayout draws it.
KIT       := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_LEFS  := $(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef
SRAM_LEFS := $(foreach macro,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,\
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)

# Layout picture of a later stage: LEVEL, LEFs, database, picture name, width
define stage_image
	@mkdir -p $(BUILD)/$(1)/images $(BUILD)/$(1)/logs
	IMAGE_DB=$(3) IMAGE_DEF=$(BUILD)/$(1)/images/$(4).def \
	  $(OPENROAD) -exit -no_init flow/image.tcl > $(BUILD)/$(1)/logs/image_$(4).log 2>&1
	klayout -zz -r flow/image.py -rd def_file=$(BUILD)/$(1)/images/$(4).def \
	  -rd png=$(BUILD)/$(1)/images/$(4).png -rd "lefs=$(2)" -rd width=$(5) \
	  -rd map_file=$(KIT)/sg13g2.map -rd lyp=$(KIT)/sg13g2.lyp >> $(BUILD)/$(1)/logs/image_$(4).log 2>&1
	rm -f $(BUILD)/$(1)/images/$(4).def
endef

define image
$(call stage_image,$(1),$(2),$(BUILD)/$(1)/place.odb,place,2000)
endef

COMMON_TCL := flow/setup.tcl flow/tracks.tcl flow/stages.tcl flow/parasitics.tcl
SCAN_TCL   := flow/scan_chains.tcl

# -----------------------------------------------------------------------------
# Tile
# -----------------------------------------------------------------------------
TILE     := $(BUILD)/nse_tile
TILE_RTL := rtl/nse_pkg.sv rtl/nse_clock_gate.sv rtl/nse_reset_sync.sv \
            rtl/nse_lane.sv rtl/nse_tile_ctrl.sv rtl/nse_tile.sv
TILE_SDC := constraints/nse_tile_func.sdc
TILE_SET := flow/nse_tile/settings.tcl $(COMMON_TCL) $(TILE_SDC)

$(TILE)/synth/1_synth.v: $(call hashes,$(TILE_RTL) $(TILE_SDC) flow/nse_tile/config.mk)
	$(call orfs_synth,nse_tile)

$(TILE)/floorplan.odb: $(TILE)/synth/1_synth.v $(call hashes,flow/nse_tile/floorplan.tcl $(TILE_SET))
	$(call openroad_stage,nse_tile,floorplan)

$(TILE)/scan.odb: $(TILE)/floorplan.odb $(call hashes,flow/nse_tile/scan.tcl $(SCAN_TCL) $(TILE_SET))
	$(call openroad_stage,nse_tile,scan)

$(TILE)/pdn.odb: $(TILE)/scan.odb $(call hashes,flow/nse_tile/pdn.tcl $(TILE_SET))
	$(call openroad_stage,nse_tile,pdn)

$(TILE)/place.odb: $(TILE)/pdn.odb $(call hashes,flow/nse_tile/place.tcl $(SCAN_TCL) $(TILE_SET))
	$(call openroad_stage,nse_tile,place)

# Timing views, each corner in its own session
TILE_VIEWS := $(TILE)/abstract/nse_tile.lef \
              $(foreach corner,slow typ fast,$(TILE)/abstract/nse_tile_$(corner).lib)

$(TILE_VIEWS) &: $(TILE)/place.odb $(call hashes,flow/nse_tile/abstract.tcl constraints/nse_tile_func.sdc $(COMMON_TCL))
	@mkdir -p $(TILE)/abstract $(TILE)/logs
	rm -f $(TILE_VIEWS)
	for corner in slow typ fast; do \
	  VIEW_CORNER=$$corner $(OPENROAD) -exit -no_init flow/nse_tile/abstract.tcl \
	    > $(TILE)/logs/abstract_$$corner.log 2>&1 || exit 1; \
	done
	@for view in $(TILE_VIEWS); do test -f $$view || exit 1; done

# Clock tree, routing and the final layout
CLOSE_TCL := flow/corners.tcl $(TILE_SET)

$(TILE)/cts.odb: $(TILE)/place.odb $(call hashes,flow/nse_tile/cts.tcl $(CLOSE_TCL))
	$(call openroad_stage,nse_tile,cts)

$(TILE)/groute.odb: $(TILE)/cts.odb $(call hashes,flow/nse_tile/groute.tcl $(CLOSE_TCL))
	$(call openroad_stage,nse_tile,groute)

$(TILE)/route.odb: $(TILE)/groute.odb $(call hashes,flow/nse_tile/route.tcl $(CLOSE_TCL))
	$(call openroad_stage,nse_tile,route)

$(TILE)/final/final.odb: $(TILE)/route.odb $(call hashes,flow/nse_tile/final.tcl $(CLOSE_TCL))
	@mkdir -p $(TILE)/final $(TILE)/logs
	rm -f $@
	$(TIMED) $(TILE)/logs/final.time \
	  $(OPENROAD) -exit -no_init flow/nse_tile/final.tcl > $(TILE)/logs/final.log 2>&1
	@test -f $@

$(TILE)/final/final.gds: $(TILE)/final/final.odb $(call hashes,flow/stream.py)
	rm -f $@
	$(TIMED) $(TILE)/logs/stream.time \
	  klayout -zz -r flow/stream.py -rd def_file=$(TILE)/final/final.def -rd top=nse_tile \
	  -rd "lefs=$(KIT_LEFS)" -rd gds_files=$(KIT)/gds/sg13g2_stdcell.gds \
	  -rd lyt=$(KIT)/sg13g2.lyt -rd map_file=$(KIT)/sg13g2.map -rd out=$@ \
	  > $(TILE)/logs/stream.log 2>&1
	@test -f $@

# Hand-off views of the routed tile, each corner in its own session. The
# abstract gets the antenna figures of the cells on each pin's net, so that
# the top's router sees the gates and drivers behind the tile's pins.
TILE_ROUTED_VIEWS := $(TILE)/views/nse_tile.lef \
                     $(foreach corner,slow typ fast,$(TILE)/views/nse_tile_$(corner).lib)

$(TILE_ROUTED_VIEWS) &: $(TILE)/final/final.odb $(call hashes,flow/nse_tile/views.tcl flow/antenna_lef.tcl $(TILE_SET))
	@mkdir -p $(TILE)/views $(TILE)/logs
	rm -f $(TILE_ROUTED_VIEWS)
	for corner in slow typ fast; do \
	  VIEW_CORNER=$$corner $(OPENROAD) -exit -no_init flow/nse_tile/views.tcl \
	    > $(TILE)/logs/views_$$corner.log 2>&1 || exit 1; \
	done
	ANTENNA_DB=$(TILE)/final/final.odb ANTENNA_ABSTRACT=$(TILE)/views/nse_tile_abstract.lef \
	  ANTENNA_LEFS="$(KIT)/lef/sg13g2_stdcell.lef" ANTENNA_OUT=$(TILE)/views/nse_tile.lef \
	  $(OPENROAD) -exit -no_init flow/antenna_lef.tcl > $(TILE)/logs/views_antenna.log 2>&1
	@for view in $(TILE_ROUTED_VIEWS); do test -f $$view || exit 1; done

$(TILE)/images/final.png: $(TILE)/final/final.odb
	$(call stage_image,nse_tile,$(KIT_LEFS),$(TILE)/final/final.odb,final,900)

.PHONY: tile-cts tile-groute tile-route tile-final tile-views tile-final-image tile-signoff
tile-cts:         $(TILE)/cts.odb
tile-groute:      $(TILE)/groute.odb
tile-route:       $(TILE)/route.odb
tile-final:       $(TILE)/final/final.odb $(TILE)/final/final.gds
tile-views:       $(TILE_ROUTED_VIEWS)
tile-final-image: $(TILE)/images/final.png

# The top's check 'levels' reads the tile's run from its default folder.
tile-signoff: tile-final tile-views
	$(SIGNOFF) run signoff/nse_tile.toml -j $(FLOW_THREADS) $(SIGNOFF_ARGS)

.PHONY: tile-synth tile-floorplan tile-scan tile-pdn tile-place tile-abstract tile-early tile-check tile-image
tile-synth:     $(TILE)/synth/1_synth.v
tile-floorplan: $(TILE)/floorplan.odb
tile-scan:      $(TILE)/scan.odb
tile-pdn:       $(TILE)/pdn.odb
tile-place:     $(TILE)/place.odb
tile-abstract:  $(TILE_VIEWS)

tile-early: $(TILE)/place.odb
	$(SIGNOFF) run signoff/nse_tile.toml --early $(TILE)/place.odb

tile-check: $(TILE)/place.odb
	CHECK_LEVEL=nse_tile $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

tile-image: $(TILE)/place.odb
	$(call image,nse_tile,$(KIT_LEFS))

# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------
TOP     := $(BUILD)/lisbon_nse
TOP_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_SDC := constraints/lisbon_nse_func.sdc
TOP_SET := $(call hashes,flow/lisbon_nse/settings.tcl $(COMMON_TCL) $(TOP_SDC)) $(TILE_ROUTED_VIEWS)

$(TOP)/synth/1_synth.v: $(call hashes,$(TOP_RTL) $(TOP_SDC) flow/lisbon_nse/config.mk) $(TILE_VIEWS)
	$(call orfs_synth,lisbon_nse)

$(TOP)/floorplan.odb: $(TOP)/synth/1_synth.v $(call hashes,flow/lisbon_nse/floorplan.tcl) $(TOP_SET)
	$(call openroad_stage,lisbon_nse,floorplan)

$(TOP)/scan.odb: $(TOP)/floorplan.odb $(call hashes,flow/lisbon_nse/scan.tcl $(SCAN_TCL)) $(TOP_SET)
	$(call openroad_stage,lisbon_nse,scan)

$(TOP)/pdn.odb: $(TOP)/scan.odb $(call hashes,flow/lisbon_nse/pdn.tcl) $(TOP_SET)
	$(call openroad_stage,lisbon_nse,pdn)

$(TOP)/place.odb: $(TOP)/pdn.odb $(call hashes,flow/lisbon_nse/place.tcl $(SCAN_TCL)) $(TOP_SET)
	$(call openroad_stage,lisbon_nse,place)

# Clock tree, routing and the final layout, on the routed tile's views. The
# clock tree stage takes the tile master from them in place of the abstract
# that the floorplan read.
TOP_CLOSE := $(call hashes,flow/corners.tcl flow/lisbon_nse/clock.tcl flow/lisbon_nse/balance.tcl) $(TOP_SET) $(TILE_ROUTED_VIEWS)

$(TOP)/cts.odb: $(TOP)/place.odb $(call hashes,flow/lisbon_nse/cts.tcl) $(TOP_CLOSE)
	$(call openroad_stage,lisbon_nse,cts)

$(TOP)/groute.odb: $(TOP)/cts.odb $(call hashes,flow/lisbon_nse/groute.tcl) $(TOP_CLOSE)
	$(call openroad_stage,lisbon_nse,groute)

$(TOP)/route.odb: $(TOP)/groute.odb $(call hashes,flow/lisbon_nse/route.tcl) $(TOP_CLOSE)
	$(call openroad_stage,lisbon_nse,route)

# Repair on extracted wires and the clock balance across the hierarchy, as an
# ECO on the routed database
$(TOP)/eco.odb: $(TOP)/route.odb $(call hashes,flow/lisbon_nse/eco.tcl flow/lisbon_nse/rework.tcl flow/lisbon_nse/balance.tcl flow/extract.tcl \
                                    flow/lisbon_nse/mode_timing.tcl constraints/lisbon_nse_shift.sdc) $(TOP_CLOSE)
	$(call openroad_stage,lisbon_nse,eco)

# Hold alone once more on the rounds' extracted result, with no clock edit
$(TOP)/hold.odb: $(TOP)/eco.odb $(call hashes,flow/lisbon_nse/hold.tcl flow/lisbon_nse/rework.tcl flow/extract.tcl) $(TOP_CLOSE)
	$(call openroad_stage,lisbon_nse,hold)

$(TOP)/final/final.odb: $(TOP)/hold.odb $(call hashes,flow/lisbon_nse/final.tcl) $(TOP_CLOSE)
	@mkdir -p $(TOP)/final $(TOP)/logs
	rm -f $@
	$(TIMED) $(TOP)/logs/final.time \
	  $(OPENROAD) -exit -no_init flow/lisbon_nse/final.tcl > $(TOP)/logs/final.log 2>&1
	@test -f $@

# The tile's own GDS is merged where it exists, else the tile stays a black
# box in the stream.
SRAM_GDS := $(foreach macro,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,\
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(macro).gds)
TOP_LEFS := $(KIT_LEFS) $(SRAM_LEFS) $(abspath $(TILE)/views/nse_tile.lef)

$(TOP)/final/final.gds: $(TOP)/final/final.odb $(call hashes,flow/stream.py) $(wildcard $(TILE)/final/final.gds)
	rm -f $@
	$(TIMED) $(TOP)/logs/stream.time \
	  klayout -zz -r flow/stream.py -rd def_file=$(TOP)/final/final.def -rd top=lisbon_nse \
	  -rd "lefs=$(TOP_LEFS)" -rd "gds_files=$(KIT)/gds/sg13g2_stdcell.gds $(SRAM_GDS)" \
	  -rd block_gds=$(TILE)/final/final.gds -rd black_boxes=nse_tile \
	  -rd lyt=$(KIT)/sg13g2.lyt -rd map_file=$(KIT)/sg13g2.map -rd out=$@ \
	  > $(TOP)/logs/stream.log 2>&1
	@test -f $@

$(TOP)/images/final.png: $(TOP)/final/final.odb
	$(call stage_image,lisbon_nse,$(TOP_LEFS),$(TOP)/final/final.odb,final,2000)

# Hand-off views of the routed top, each corner in its own session
HANDOFF_CORNERS  := slow typ fast
TOP_ROUTED_VIEWS := $(TOP)/views/lisbon_nse.lef \
                    $(foreach corner,$(HANDOFF_CORNERS),$(TOP)/views/lisbon_nse_$(corner).lib)
TOP_VIEW_INPUTS  := $(TILE)/views/nse_tile.lef \
                    $(foreach corner,$(HANDOFF_CORNERS),$(TILE)/views/nse_tile_$(corner).lib) \
                    $(call hashes,flow/lisbon_nse/views.tcl flow/lisbon_nse/settings.tcl flow/setup.tcl \
                                  constraints/lisbon_nse_func.sdc)

$(TOP_ROUTED_VIEWS) &: $(TOP)/final/final.odb $(TOP_VIEW_INPUTS)
	@mkdir -p $(TOP)/views $(TOP)/logs
	rm -f $(TOP_ROUTED_VIEWS)
	for corner in $(HANDOFF_CORNERS); do \
	  VIEW_CORNER=$$corner $(OPENROAD) -exit -no_init flow/lisbon_nse/views.tcl \
	    > $(TOP)/logs/views_$$corner.log 2>&1 || exit 1; \
	done
	@for view in $(TOP_ROUTED_VIEWS); do test -f $$view || exit 1; done

.PHONY: top-cts top-groute top-route top-eco top-hold top-final top-final-image top-views top-signoff
top-cts:         $(TOP)/cts.odb
top-groute:      $(TOP)/groute.odb
top-route:       $(TOP)/route.odb
top-eco:         $(TOP)/eco.odb
top-hold:        $(TOP)/hold.odb
top-final:       $(TOP)/final/final.odb $(TOP)/final/final.gds
top-final-image: $(TOP)/images/final.png
top-views:       $(TOP_ROUTED_VIEWS)

top-signoff: top-final top-views tile-signoff
	$(SIGNOFF) run signoff/lisbon_nse.toml -j $(FLOW_THREADS) $(SIGNOFF_ARGS)

.PHONY: top-synth top-floorplan top-scan top-pdn top-place top-early top-check top-image
top-synth:     $(TOP)/synth/1_synth.v
top-floorplan: $(TOP)/floorplan.odb
top-scan:      $(TOP)/scan.odb
top-pdn:       $(TOP)/pdn.odb
top-place:     $(TOP)/place.odb

top-early: $(TOP)/synth/1_synth.v
	$(SIGNOFF) run signoff/lisbon_nse.toml --early $(TOP)/synth/1_synth.v

top-check: $(TOP)/place.odb
	CHECK_LEVEL=lisbon_nse $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

top-image: $(TOP)/place.odb
	$(call image,lisbon_nse,$(KIT_LEFS) $(SRAM_LEFS) $(TILE)/abstract/nse_tile.lef)

# Hand-off set of both levels
include flow/handoff.mk

# Own history SRAM model against the kit's
include flow/sram_compare.mk

# Gated modules proven equal to release 1.3
include flow/gate_equiv.mk

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
.PHONY: ci-flow
ci-flow: tile-place tile-check tile-early top-early

# Every landing check, as .ci/run calls it
.PHONY: ci
ci:
	bash scripts/ci.sh

# -----------------------------------------------------------------------------
# Reference model and bench cases
# -----------------------------------------------------------------------------
.PHONY: model model-test
model:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) model/test_model.py

# -----------------------------------------------------------------------------
# Sign-off of every level, then the project's own checks
# -----------------------------------------------------------------------------
SIGNED_TILE := $(BUILD)/signoff/nse_tile
SIGNED_TOP  := $(BUILD)/signoff/lisbon_nse

# Slack histogram of the 100 worst setup endpoints of each level
include flow/slack_histogram.mk

# Power breakdown, idle point and power window
include flow/power.mk

.PHONY: signoff own-checks
signoff: tile-signoff top-signoff
	$(MAKE) --no-print-directory own-checks

# Flat timing reads the netlists and parasitics that the sign-off runs extracted.
own-checks: sram-compare sram-compare-negative gate-equiv gate-equiv-negative power-window power-breakdown idle-power
	$(PYTHON) scripts/xcheck/run_xcheck.py
	$(PYTHON) scripts/gated_share.py $(TILE)/final/final.odb
	$(PYTHON) scripts/gated_share.py $(TOP)/final/final.odb --top lisbon_nse
	$(PYTHON) scripts/scan_shift/run_scan_shift.py nse_tile
	$(PYTHON) scripts/scan_shift/run_scan_shift.py lisbon_nse
	CHECK_LEVEL=nse_tile $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl
	CHECK_LEVEL=lisbon_nse CHECK_DB=$(TOP)/final/final.odb $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl
	FLAT_TOP=$(SIGNED_TOP)/layout/final.v FLAT_TILE=$(SIGNED_TILE)/layout/final.v FLAT_CLOCK_TREE=1 \
	  FLAT_TOP_SPEF=$(SIGNED_TOP)/parasitics/CORNER.spef FLAT_TILE_SPEF=$(SIGNED_TILE)/parasitics/CORNER.spef \
	  sta -exit scripts/flat_timing.tcl
	$(PYTHON) scripts/ir_sum.py $(SIGNED_TILE)/report.json $(SIGNED_TOP)/report.json
	$(PYTHON) scripts/log_warnings.py $(TILE)/logs $(TOP)/logs --out $(BUILD)/reports/log_warnings.txt

