# -----------------------------------------------------------------------------
# handoff.mk
# Hand-off set of both levels
# -----------------------------------------------------------------------------
# The rules below expand the Makefile's folders and stamps as they are read,
# so this file is included after them. A change of the top that is handed
# off sets the HANDOFF_ variables below ahead of it.
ifeq ($(and $(BUILD),$(TILE),$(TOP),$(call hashes,Makefile)),)
$(error flow/handoff.mk needs BUILD, TILE, TOP and hashes: include it after their definitions)
endif

# -----------------------------------------------------------------------------
# Hand-off set
# -----------------------------------------------------------------------------
HANDOFF      := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_TCL  := $(OPENROAD) -exit -no_init

# Top of the set and the bench of its workload run. The bench's stamp is
# the hash of its sources, or the step that writes them into the build.
HANDOFF_TOP         ?= $(TOP)
HANDOFF_BENCH       ?= tb/lisbon_nse_tb.sv
HANDOFF_MODELS      ?= tb/history_sram_model.sv
HANDOFF_BENCH_STAMP ?= $(call hashes,$(HANDOFF_BENCH) $(HANDOFF_MODELS))

# Files of one level: NAME
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .def .lef .v _physical.v _func.sdc _shift.sdc \
                  _scan.txt _scan_order.txt _power.rpt _power_run.rpt \
                  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))

# Antenna figures of the kit's cells and macros
ANTENNA_LEFS := $(KIT)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)

# Layout and views of one level: NAME, build folder. The DEF, the netlist
# and the parasitics come out of the session that writes the final database,
# so they follow it.
define handoff_level
$(HANDOFF)/$(1)/$(1).gds: $(2)/final/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).def: $(2)/final/final.odb
	@mkdir -p $$(@D)
	cp $(2)/final/final.def $$@

$(HANDOFF)/$(1)/$(1)_%.lib: $(2)/views/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_%.spef: $(2)/final/final.odb
	@mkdir -p $$(@D)
	cp $(2)/final/$(1)_$$*.spef $$@


# Logical netlist without fill and antenna cells, physical netlist with them
$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_physical.v &: $(2)/final/final.odb $(call hashes,scripts/handoff/netlists.tcl)
	@mkdir -p $$(@D) $(HANDOFF_WORK)/logs
	NETLIST_DB=$(2)/final/final.odb NETLIST_FLOW=$(2)/final/final.v \
	  NETLIST_LOGICAL=$(HANDOFF)/$(1)/$(1).v NETLIST_PHYSICAL=$(HANDOFF)/$(1)/$(1)_physical.v \
	  $(HANDOFF_TCL) scripts/handoff/netlists.tcl > $(HANDOFF_WORK)/logs/$(1)_netlists.log 2>&1

# Constraints of each mode, evaluated on the final layout and written with
# every value resolved, then read on their own and timed again
$(HANDOFF)/$(1)/$(1)_%.sdc: constraints/$(1)_%.sdc $(2)/final/final.odb $(call hashes,scripts/handoff/write_sdc.tcl) \
                            $$(if $$(filter lisbon_nse,$(1)),$(TILE_ROUTED_VIEWS))
	@mkdir -p $$(@D) $(HANDOFF_WORK)/logs
	rm -f $$@
	for step in write check; do \
	  SDC_STEP=$$$$step SDC_LEVEL=$(1) SDC_MODE=$$* SDC_BUILD=$(BUILD) SDC_FOLDER=$(2) SDC_OUT=$$@.new \
	    SDC_TIMING=$(HANDOFF_WORK)/logs/$(1)_$$*.slack \
	    $(HANDOFF_TCL) scripts/handoff/write_sdc.tcl > $(HANDOFF_WORK)/logs/$(1)_$$*_sdc_$$$$step.log 2>&1 || exit 1; \
	done
	mv $$@.new $$@

# Chains, order and shift protocol
$(HANDOFF)/$(1)/$(1)_scan.txt $(HANDOFF)/$(1)/$(1)_scan_order.txt &: $(HANDOFF)/$(1)/$(1)_shift.sdc \
    $(TILE)/final/final.odb $(2)/final/final.odb $(call hashes,scripts/handoff/scan_description.py scripts/netlist.py)
	$(PYTHON) scripts/handoff/scan_description.py $(1) --tile $(TILE)/final/final.v --top $(2)/final/final.v \
	  --sdc $(HANDOFF)/$(1)/$(1)_shift.sdc --out $(HANDOFF)/$(1)/$(1)_scan.txt \
	  --order $(HANDOFF)/$(1)/$(1)_scan_order.txt > $(HANDOFF_WORK)/logs/$(1)_scan.log 2>&1
endef

$(eval $(call handoff_level,nse_tile,$(TILE)))
$(eval $(call handoff_level,lisbon_nse,$(HANDOFF_TOP)))

# Abstracts with antenna figures. The tile's views already carry them, and
# the top's take the tile's pins from that abstract.
$(HANDOFF)/nse_tile/nse_tile.lef: $(TILE)/views/nse_tile.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/lisbon_nse/lisbon_nse.lef: $(HANDOFF_TOP)/views/lisbon_nse.lef $(HANDOFF_TOP)/final/final.odb \
                                      $(TILE)/views/nse_tile.lef $(call hashes,flow/antenna_lef.tcl)
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	ANTENNA_DB=$(HANDOFF_TOP)/final/final.odb ANTENNA_ABSTRACT=$(HANDOFF_TOP)/views/lisbon_nse.lef ANTENNA_OUT=$@ \
	  ANTENNA_LEFS="$(ANTENNA_LEFS) $(TILE)/views/nse_tile.lef" \
	  $(HANDOFF_TCL) flow/antenna_lef.tcl > $(HANDOFF_WORK)/logs/lisbon_nse_lef.log 2>&1

# -----------------------------------------------------------------------------
# Workload power
# -----------------------------------------------------------------------------
# Gate-level runs of the bench's workload on both final netlists give the
# activity of both levels, once over the whole run and once over the power
# window of the top's sign-off configuration (the 16 steps). The top's
# netlist is the instance netlist of a wrapper that takes the bench's dut,
# so its scope is one level down. Pins of cells whose names hold the SAIF's
# divider go to a table.
WORKLOAD_SAIF        := $(HANDOFF_WORK)/activity/workload.saif
WORKLOAD_PINS        := $(HANDOFF_WORK)/activity/workload_pins.txt
WORKLOAD_WINDOW_SAIF := $(HANDOFF_WORK)/activity/window.saif
WORKLOAD_WINDOW_PINS := $(HANDOFF_WORK)/activity/window_pins.txt
WORKLOAD_TOP         := TOP/lisbon_nse_tb/dut/netlist

$(WORKLOAD_SAIF) $(WORKLOAD_PINS) $(WORKLOAD_WINDOW_SAIF) $(WORKLOAD_WINDOW_PINS) &: \
    $(TILE)/final/final.odb $(HANDOFF_TOP)/final/final.odb $(HANDOFF_BENCH_STAMP) \
    $(call hashes,scripts/handoff/activity.py scripts/scan_shift/clock_gates.v signoff/lisbon_nse.toml)
	@mkdir -p $(HANDOFF_WORK)/logs
	$(PYTHON) scripts/handoff/activity.py --top $(HANDOFF_TOP)/final/final.v --tile $(TILE)/final/final.v \
	  --bench $(HANDOFF_BENCH) $(addprefix --model ,$(HANDOFF_MODELS)) \
	  --work $(HANDOFF_WORK)/activity --saif $(WORKLOAD_SAIF) --pins $(WORKLOAD_PINS) \
	  --window signoff/lisbon_nse.toml --window-saif $(WORKLOAD_WINDOW_SAIF) --window-pins $(WORKLOAD_WINDOW_PINS) \
	  > $(HANDOFF_WORK)/logs/activity.log 2>&1

TILE_SCOPES  := $(foreach index,0 1 2 3 4 5,$(WORKLOAD_TOP)/g_tile[$(index)].u_tile)
POWER_INPUTS := $(WORKLOAD_SAIF) $(WORKLOAD_WINDOW_SAIF) $(call hashes,scripts/handoff/power.tcl)

# Report of one level on one activity: NAME, report suffix, SAIF, pin table
define handoff_power
$(HANDOFF)/nse_tile/nse_tile_$(1).rpt: $(HANDOFF)/nse_tile/nse_tile_func.sdc $(TILE)/final/final.odb $(POWER_INPUTS)
	POWER_LEVEL=nse_tile POWER_BUILD=$(BUILD) POWER_SAIF=$(2) POWER_PINS=$(3) \
	  POWER_SCOPES="$(TILE_SCOPES)" \
	  POWER_SDC=$$< POWER_OUT=$$@ \
	  $(HANDOFF_TCL) scripts/handoff/power.tcl > $(HANDOFF_WORK)/logs/nse_tile_$(1).log 2>&1

$(HANDOFF)/lisbon_nse/lisbon_nse_$(1).rpt: $(HANDOFF)/lisbon_nse/lisbon_nse_func.sdc $(HANDOFF_TOP)/final/final.odb \
                                           $(HANDOFF)/nse_tile/nse_tile_$(1).rpt $(TILE_ROUTED_VIEWS) $(POWER_INPUTS)
	POWER_LEVEL=lisbon_nse POWER_BUILD=$(BUILD) POWER_SAIF=$(2) POWER_PINS=$(3) \
	  POWER_FOLDER=$(HANDOFF_TOP) POWER_SCOPES=$(WORKLOAD_TOP) \
	  POWER_SDC=$$< POWER_TILES=$(HANDOFF)/nse_tile/nse_tile_$(1).rpt POWER_OUT=$$@ \
	  $(HANDOFF_TCL) scripts/handoff/power.tcl > $(HANDOFF_WORK)/logs/lisbon_nse_$(1).log 2>&1
endef

$(eval $(call handoff_power,power,$(WORKLOAD_WINDOW_SAIF),$(WORKLOAD_WINDOW_PINS)))
$(eval $(call handoff_power,power_run,$(WORKLOAD_SAIF),$(WORKLOAD_PINS)))

# -----------------------------------------------------------------------------
# Manifest
# -----------------------------------------------------------------------------
HANDOFF_FILES := $(call handoff_files,nse_tile) $(call handoff_files,lisbon_nse)

# Paths in the manifest count from the hand-off folder, so that
# 'sha256sum -c MANIFEST' checks the set there.
$(HANDOFF)/MANIFEST: $(HANDOFF_FILES)
	cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES)) > MANIFEST

.PHONY: handoff
handoff: $(HANDOFF)/MANIFEST
