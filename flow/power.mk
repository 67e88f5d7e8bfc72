# -----------------------------------------------------------------------------
# power.mk
# Power breakdown, idle point and power window
# -----------------------------------------------------------------------------
ifeq ($(and $(BUILD),$(SIGNED_TOP),$(SIGNED_TILE)),)
$(error flow/power.mk needs BUILD, SIGNED_TOP and SIGNED_TILE: include it after their definitions)
endif

POWER_THREADS ?= 4

.PHONY: power-breakdown idle-power power-window

# Sign-off's power on its window, by part, summed back to sign-off's figure
power-breakdown:
	@mkdir -p $(BUILD)/power
	POWER_SIGNOFF=$(SIGNED_TILE) POWER_OUT=$(BUILD)/power/tile \
	  $(OPENROAD) -exit -no_init scripts/power_breakdown/instance_power.tcl > $(BUILD)/power/tile.log 2>&1
	POWER_SIGNOFF=$(SIGNED_TOP) POWER_OUT=$(BUILD)/power/top \
	  $(OPENROAD) -exit -no_init scripts/power_breakdown/instance_power.tcl > $(BUILD)/power/top.log 2>&1
	$(PYTHON) scripts/power_breakdown/breakdown.py --top-tables $(BUILD)/power/top --top-signoff $(SIGNED_TOP) \
	  --tile-tables $(BUILD)/power/tile --tile-signoff $(SIGNED_TILE) --label "solve window" \
	  --out $(BUILD)/power/window

# Own figure: clock running, RUN clear, no traffic, on the signed-off netlists
idle-power:
	$(PYTHON) scripts/idle_power/idle_power.py --top-signoff $(SIGNED_TOP) --tile-signoff $(SIGNED_TILE) \
	  --out $(BUILD)/idle_power --openroad $(OPENROAD) --threads $(POWER_THREADS)

# The configured window holds exactly the 16 steps of the workload run
power-window:
	$(PYTHON) scripts/power_window/power_window.py --work $(BUILD)/power_window --threads $(POWER_THREADS)
