# -----------------------------------------------------------------------------
# rev1.mk
# Release 1.2 functional change on the released top
# -----------------------------------------------------------------------------
# The change is revision 1 of the top (ID bits 15:8). Its RTL and testbench
# are patches on the release 1.1 files, applied to a copy in the build
# folder, and its layout is a scripted change of the signed-off database.
# The top's repair rounds (flow/lisbon_nse/eco.tcl) are a different stage.
REV1         := $(BUILD)/lisbon_nse_rev1
REV1_SRC     := $(REV1)/src
REV1_RTL     := $(addprefix $(REV1_SRC)/,$(TOP_RTL))

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------
# The RTL and the testbench are copied and patched apart, so that a bench
# change leaves the synthesis and the layout as they are.
$(REV1_SRC)/rtl.applied: $(call hashes,eco/rev1_rtl.patch $(TOP_RTL))
	rm -rf $(REV1_SRC)/rtl $@
	@mkdir -p $(REV1_SRC)
	cp -r rtl $(REV1_SRC)/
	patch -d $(REV1_SRC) -p1 --no-backup-if-mismatch --forward < eco/rev1_rtl.patch
	touch $@

$(REV1_SRC)/tb.applied: $(call hashes,eco/rev1_tb.patch tb/lisbon_nse_tb.sv)
	rm -rf $(REV1_SRC)/tb $@
	@mkdir -p $(REV1_SRC)
	cp -r tb $(REV1_SRC)/
	patch -d $(REV1_SRC) -p1 --no-backup-if-mismatch --forward < eco/rev1_tb.patch
	touch $@

# -----------------------------------------------------------------------------
# Synthesis of the patched RTL, with release 1.1's settings
# -----------------------------------------------------------------------------
$(REV1)/synth/1_synth.v: $(REV1_SRC)/rtl.applied $(call hashes,$(TOP_SDC) flow/lisbon_nse/config.mk) $(TILE_VIEWS)
	rm -rf $(REV1)/orfs
	@mkdir -p $(REV1)/logs $(REV1)/synth
	$(TIMED) $(REV1)/logs/synth.time \
	$(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=flow/lisbon_nse/config.mk WORK_HOME=$(REV1)/orfs NUM_CORES=$(FLOW_THREADS) \
	  VERILOG_FILES="$(filter-out %/nse_lane.sv %/nse_tile_ctrl.sv %/nse_tile.sv,$(REV1_RTL))" \
	  do-yosys-canonicalize do-yosys > $(REV1)/logs/synth.log 2>&1
	cp $(REV1)/orfs/results/ihp-sg13g2/lisbon_nse/base/1_2_yosys.v $@
	cp $(REV1)/orfs/reports/ihp-sg13g2/lisbon_nse/base/synth_stat.txt $(REV1)/synth/synth_stat.txt

.PHONY: rev1-sources rev1-synth
rev1-sources: $(REV1_SRC)/rtl.applied $(REV1_SRC)/tb.applied
rev1-synth:   $(REV1)/synth/1_synth.v

# -----------------------------------------------------------------------------
# Layout change on release 1.1's signed-off top
# -----------------------------------------------------------------------------
REV1_TCL := $(call hashes,flow/rev1/common.tcl flow/corners.tcl flow/lisbon_nse/settings.tcl \
                          flow/lisbon_nse/clock.tcl $(COMMON_TCL) $(TOP_SDC)) $(TILE_ROUTED_VIEWS)

$(REV1)/reports/11_0_probes_release.rpt: $(TOP)/final/final.odb $(call hashes,flow/rev1/probes.tcl) $(REV1_TCL)
	@mkdir -p $(REV1)/logs $(REV1)/reports
	$(OPENROAD) -exit -no_init flow/rev1/probes.tcl > $(REV1)/logs/probes_release.log 2>&1
	@test -f $@

$(REV1)/change.odb: $(TOP)/final/final.odb $(call hashes,flow/rev1/change.tcl) $(REV1_TCL)
	@mkdir -p $(REV1)/logs
	rm -f $@
	$(TIMED) $(REV1)/logs/change.time \
	  $(OPENROAD) -exit -no_init flow/rev1/change.tcl > $(REV1)/logs/change.log 2>&1
	@test -f $@

$(REV1)/final/final.odb: $(REV1)/change.odb $(call hashes,flow/rev1/final.tcl) $(REV1_TCL)
	@mkdir -p $(REV1)/final $(REV1)/logs
	rm -f $@
	$(TIMED) $(REV1)/logs/final.time \
	  $(OPENROAD) -exit -no_init flow/rev1/final.tcl > $(REV1)/logs/final.log 2>&1
	@test -f $@

$(REV1)/final/final.gds: $(REV1)/final/final.odb $(call hashes,flow/stream.py) $(wildcard $(TILE)/final/final.gds)
	rm -f $@
	$(TIMED) $(REV1)/logs/stream.time \
	  klayout -zz -r flow/stream.py -rd def_file=$(REV1)/final/final.def -rd top=lisbon_nse \
	  -rd "lefs=$(TOP_LEFS)" -rd "gds_files=$(KIT)/gds/sg13g2_stdcell.gds $(SRAM_GDS)" \
	  -rd block_gds=$(TILE)/final/final.gds -rd black_boxes=nse_tile \
	  -rd lyt=$(KIT)/sg13g2.lyt -rd map_file=$(KIT)/sg13g2.map -rd out=$@ \
	  > $(REV1)/logs/stream.log 2>&1
	@test -f $@

$(REV1)/images/final.png: $(REV1)/final/final.odb
	$(call stage_image,lisbon_nse_rev1,$(TOP_LEFS),$(REV1)/final/final.odb,final,2000)

.PHONY: rev1-change rev1-final rev1-probes rev1-final-image
rev1-probes:      $(REV1)/reports/11_0_probes_release.rpt
rev1-change:      $(REV1)/change.odb
rev1-final:       $(REV1)/final/final.odb $(REV1)/final/final.gds $(REV1)/reports/11_0_probes_release.rpt
rev1-final-image: $(REV1)/images/final.png

# -----------------------------------------------------------------------------
# Views and sign-off of the change
# -----------------------------------------------------------------------------
REV1_VIEWS := $(REV1)/views/lisbon_nse.lef \
              $(foreach corner,$(HANDOFF_CORNERS),$(REV1)/views/lisbon_nse_$(corner).lib)

$(REV1_VIEWS) &: $(REV1)/final/final.odb $(TOP_VIEW_INPUTS) $(call hashes,flow/rev1/views.tcl)
	@mkdir -p $(REV1)/views $(REV1)/logs
	rm -f $(REV1_VIEWS)
	for corner in $(HANDOFF_CORNERS); do \
	  VIEW_CORNER=$$corner $(OPENROAD) -exit -no_init flow/rev1/views.tcl \
	    > $(REV1)/logs/views_$$corner.log 2>&1 || exit 1; \
	done
	@for view in $(REV1_VIEWS); do test -f $$view || exit 1; done

.PHONY: rev1-views rev1-signoff
rev1-views: $(REV1_VIEWS)

# After the release's own sign-off, so that the two top runs never share
# the machine
rev1-signoff: rev1-sources rev1-synth rev1-final rev1-views top-signoff
	$(SIGNOFF) run signoff/lisbon_nse_rev1.toml -j $(FLOW_THREADS) $(SIGNOFF_ARGS)

# -----------------------------------------------------------------------------
# Hand-off
# -----------------------------------------------------------------------------
# Release 1.2 hands off the change's top with the released tile. Its
# workload runs on the patched bench, which needs its own model of the
# history macros.
HANDOFF_TOP         := $(REV1)
HANDOFF_BENCH       := $(REV1_SRC)/tb/lisbon_nse_tb.sv
HANDOFF_MODELS      := $(REV1_SRC)/tb/history_sram_model.sv
HANDOFF_BENCH_STAMP := $(REV1_SRC)/tb.applied

# -----------------------------------------------------------------------------
# The project's own checks on the change
# -----------------------------------------------------------------------------
# The tile is release 1.1's. The four-state run reads the patched RTL, and
# flat timing the netlist and parasitics that the change's sign-off run
# extracted, with the tile's.
REV1_SIGNED := $(BUILD)/signoff/lisbon_nse_rev1
REV1_CHECKS := $(BUILD)/checks/lisbon_nse_rev1

.PHONY: own-checks-rev1
own-checks-rev1: $(REV1_SRC)/rtl.applied
	$(PYTHON) scripts/xcheck/run_xcheck.py --design eco/rev1_design.json --work $(REV1_CHECKS)/xcheck
	$(PYTHON) scripts/gated_share.py $(TILE)/final/final.odb --work $(REV1_CHECKS)/gated_share
	$(PYTHON) scripts/scan_shift/run_scan_shift.py nse_tile --work $(REV1_CHECKS)/scan_shift/nse_tile
	$(PYTHON) scripts/scan_shift/run_scan_shift.py lisbon_nse --top $(REV1)/final/final.odb \
	  --work $(REV1_CHECKS)/scan_shift/lisbon_nse
	CHECK_LEVEL=nse_tile $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl
	CHECK_LEVEL=lisbon_nse CHECK_DB=$(REV1)/final/final.odb $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl
	FLAT_TOP=$(REV1_SIGNED)/layout/final.v FLAT_TILE=$(SIGNED_TILE)/layout/final.v FLAT_CLOCK_TREE=1 \
	  FLAT_TOP_SPEF=$(REV1_SIGNED)/parasitics/CORNER.spef FLAT_TILE_SPEF=$(SIGNED_TILE)/parasitics/CORNER.spef \
	  FLAT_REPORT_DIR=$(REV1_CHECKS)/flat_timing sta -exit scripts/flat_timing.tcl
	$(PYTHON) scripts/ir_sum.py $(SIGNED_TILE)/report.json $(REV1_SIGNED)/report.json
