# -----------------------------------------------------------------------------
# handoff.mk
# Top level views and the hand-off set of both levels
# -----------------------------------------------------------------------------
# The rules below expand the Makefile's folders and stamps as they are read,
# so this file is included after them.
ifeq ($(and $(BUILD),$(TILE),$(TOP),$(call hashes,Makefile)),)
$(error flow/handoff.mk needs BUILD, TILE, TOP and hashes: include it after their definitions)
endif

HANDOFF_CORNERS := slow typ fast

# -----------------------------------------------------------------------------
# Top level views
# -----------------------------------------------------------------------------
TOP_ROUTED_VIEWS := $(TOP)/views/lisbon_nse.lef \
                    $(foreach corner,$(HANDOFF_CORNERS),$(TOP)/views/lisbon_nse_$(corner).lib)
TOP_VIEW_INPUTS  := $(TILE)/views/nse_tile.lef \
                    $(foreach corner,$(HANDOFF_CORNERS),$(TILE)/views/nse_tile_$(corner).lib) \
                    $(call hashes,flow/lisbon_nse/views.tcl flow/lisbon_nse/settings.tcl flow/setup.tcl \
                                  constraints/lisbon_nse_func.sdc)

# Each corner in its own session
$(TOP_ROUTED_VIEWS) &: $(TOP)/final/final.odb $(TOP_VIEW_INPUTS)
	@mkdir -p $(TOP)/views $(TOP)/logs
	rm -f $(TOP_ROUTED_VIEWS)
	for corner in $(HANDOFF_CORNERS); do \
	  VIEW_CORNER=$$corner $(OPENROAD) -exit -no_init flow/lisbon_nse/views.tcl \
	    > $(TOP)/logs/views_$$corner.log 2>&1 || exit 1; \
	done
	@for view in $(TOP_ROUTED_VIEWS); do test -f $$view || exit 1; done

.PHONY: top-views
top-views: $(TOP_ROUTED_VIEWS)

# -----------------------------------------------------------------------------
# Hand-off set
# -----------------------------------------------------------------------------
HANDOFF := $(BUILD)/handoff

# Files of one level: NAME
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v _func.sdc _shift.sdc \
                  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))

# Copies of one level: NAME, build folder. The netlist and the parasitics
# come out of the session that writes the final database, so they follow it.
define handoff_level
$(HANDOFF)/$(1)/$(1).gds: $(2)/final/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).lef: $(2)/views/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_%.lib: $(2)/views/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $(2)/final/final.odb
	@mkdir -p $$(@D)
	cp $(2)/final/final.v $$@

$(HANDOFF)/$(1)/$(1)_%.spef: $(2)/final/final.odb
	@mkdir -p $$(@D)
	cp $(2)/final/$(1)_$$*.spef $$@

$(HANDOFF)/$(1)/$(1)_%.sdc: constraints/$(1)_%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(eval $(call handoff_level,nse_tile,$(TILE)))
$(eval $(call handoff_level,lisbon_nse,$(TOP)))

HANDOFF_FILES := $(call handoff_files,nse_tile) $(call handoff_files,lisbon_nse)

# Paths in the manifest count from the hand-off folder, so that
# 'sha256sum -c MANIFEST' checks the set there.
$(HANDOFF)/MANIFEST: $(HANDOFF_FILES)
	cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES)) > MANIFEST

.PHONY: handoff
handoff: $(HANDOFF)/MANIFEST
