# ============================================================================
# power.mk : power breakdown of both levels from their sign-off runs
# ============================================================================

POWER_DIR          ?= build/checks/power
POWER_TILE_SIGNOFF ?= build/signoff/mmtp_tile
POWER_TOP_SIGNOFF  ?= build/signoff/mmtp
POWER_TILE_SYNTH   ?= build/mmtp_tile/synth/mmtp_tile.v
POWER_TOP_SYNTH    ?= build/mmtp/synth/mmtp.v
POWER_CONFIG       ?= signoff/mmtp.toml signoff/mmtp.limits.toml
POWER_HOLD_NAMES   ?= hold[0-9]+
POWER_THREADS      ?= 3

# The top's own figure of the before layout (run B0), which release 1.3 must
# undercut by a tenth
POWER_BEFORE_OWN   ?= 29.3070
PYTHON             ?= python3

.PHONY: power-breakdown power-breakdown-tile power-breakdown-top

power-breakdown: power-breakdown-tile power-breakdown-top

# ----------------------------------------------------------------------------
# Timer facts
# ----------------------------------------------------------------------------
# $(call power_inputs,SIGNOFF_DIR)
power_inputs = $(addprefix $(1)/,power/power.tcl power/ports.sdc power/mode.sdc activity/activity.tcl \
    layout/final.odb parasitics/TT.spef)

$(POWER_DIR)/mmtp_tile_facts.tsv: $(call power_inputs,$(POWER_TILE_SIGNOFF)) checks/power_breakdown.tcl
	$(call logged,SIGNOFF_DIR=$(POWER_TILE_SIGNOFF) FACTS=$@ \
	    openroad -no_splash -no_init -threads $(POWER_THREADS) -exit checks/power_breakdown.tcl,$(POWER_DIR)/logs/mmtp_tile_facts.log)

$(POWER_DIR)/mmtp_facts.tsv: $(call power_inputs,$(POWER_TOP_SIGNOFF)) checks/power_breakdown.tcl
	$(call logged,SIGNOFF_DIR=$(POWER_TOP_SIGNOFF) FACTS=$@ \
	    openroad -no_splash -no_init -threads $(POWER_THREADS) -exit checks/power_breakdown.tcl,$(POWER_DIR)/logs/mmtp_facts.log)

# ----------------------------------------------------------------------------
# Breakdowns and verdicts
# ----------------------------------------------------------------------------
# The synthesized netlists are read, never made here. As prerequisites they
# would rebuild synthesis, and the tile's layout behind the top's, whenever
# the sources have moved on since the sign-off run.
POWER_CMD = $(PYTHON) checks/power_breakdown.py --hold-names '$(POWER_HOLD_NAMES)'

power-breakdown-tile: $(POWER_DIR)/mmtp_tile_facts.tsv $(addprefix $(POWER_TILE_SIGNOFF)/,report.json power/instances.tsv) \
                      checks/power_breakdown.py
	$(POWER_CMD) --report $(POWER_TILE_SIGNOFF)/report.json --table $(POWER_TILE_SIGNOFF)/power/instances.tsv \
	    --facts $< --synth $(POWER_TILE_SYNTH) --out $(POWER_DIR)/mmtp_tile_breakdown.txt

power-breakdown-top: $(POWER_DIR)/mmtp_facts.tsv $(addprefix $(POWER_TOP_SIGNOFF)/,report.json power/instances.tsv) \
                     $(POWER_TILE_SIGNOFF)/report.json $(POWER_CONFIG) checks/power_breakdown.py
	$(POWER_CMD) --report $(POWER_TOP_SIGNOFF)/report.json --table $(POWER_TOP_SIGNOFF)/power/instances.tsv \
	    --facts $< --synth $(POWER_TOP_SYNTH) --tile-report $(POWER_TILE_SIGNOFF)/report.json \
	    --config $(POWER_CONFIG) --before-own $(POWER_BEFORE_OWN) --out $(POWER_DIR)/mmtp_breakdown.txt
