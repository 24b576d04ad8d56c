# ============================================================================
# clock.mk : core clock report and clock tree picture
# ============================================================================
# Included by the Makefile after its flat timing section.

.PHONY: clock-report clock-picture

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The routed layouts of both levels and the flat inputs of the checks. Each
# can be pointed at another build from the command line.
CLOCK_TILE_DIR     := $(TILE)
CLOCK_TOP_DIR      := $(TOP)
CLOCK_TILE_VIEWS   := $(CLOCK_TILE_DIR)/views
CLOCK_TOP_NETLIST  := $(TOP_NETLIST)
CLOCK_TILE_NETLIST := $(TILE_NETLIST)
CLOCK_FLAT_SPEF    := $(FLAT_SPEF)
CLOCK_HANDOFF      := $(HANDOFF)/mmtp

CLOCK_OUT     := $(CHECKS)/clock
CLOCK_PARTS   := $(CLOCK_OUT)/parts
CLOCK_PICTURE := doc/images/mmtp_clock_tree.png

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------
# Each level runs in openroad on its own layout, and the flat top in sta at
# one corner a session. The report joins their tables.
CLOCK_LEVEL_CMD = PART=level DESIGN=$(1) LAYOUT_DEF=$(2)/final/$(1).def LAYOUT_SPEF=$(2)/final/$(1).spef \
    TILE_VIEWS=$(CLOCK_TILE_VIEWS) SDC=constraints/$(1)_func.sdc OUT=$(CLOCK_PARTS)/level_$(1).tsv \
    openroad -threads $(CHECK_THREADS) -exit checks/clock_report.tcl

CLOCK_FLAT_CMD = PART=flat CORNER=$(1) SDC=$(CLOCK_HANDOFF)/mmtp_func_$(1).sdc \
    TOP_NETLIST=$(CLOCK_TOP_NETLIST) TILE_NETLIST=$(CLOCK_TILE_NETLIST) FLAT_SPEF=$(CLOCK_FLAT_SPEF) \
    OUT=$(CLOCK_PARTS)/flat_$(1).tsv sta -no_init -no_splash -threads $(CHECK_THREADS) -exit checks/clock_report.tcl

CLOCK_REPORT_CMD = PART=report PART_DIR=$(CLOCK_PARTS) OUT=$(CLOCK_OUT)/clock_report.txt \
    TILE_LAYOUT=$(CLOCK_TILE_DIR)/final TILE_VIEWS=$(CLOCK_TILE_VIEWS) TOP_LAYOUT=$(CLOCK_TOP_DIR)/final \
    TOP_NETLIST=$(CLOCK_TOP_NETLIST) TILE_NETLIST=$(CLOCK_TILE_NETLIST) FLAT_SPEF=$(CLOCK_FLAT_SPEF) \
    HANDOFF=$(CLOCK_HANDOFF) sta -no_init -no_splash -exit checks/clock_report.tcl

# A part that fails leaves no table and does not stop the others. The report
# then fails each figure of that part.
define clock_part
	@mkdir -p $(dir $(2))
	@echo "  $(2)"
	@$(1) > $(2) 2>&1 || { tail -5 $(2); echo "  failed, see $(2)"; }
endef

CLOCK_INPUTS := $(CLOCK_TILE_DIR)/final/mmtp_tile.def $(CLOCK_TOP_DIR)/final/mmtp.def \
    $(CLOCK_TILE_VIEWS)/mmtp_tile.lef $(foreach corner,SS FF,$(CLOCK_TILE_VIEWS)/mmtp_tile_$(corner).lib) \
    $(CLOCK_TOP_NETLIST) $(CLOCK_TILE_NETLIST) $(CLOCK_FLAT_SPEF) \
    $(foreach corner,SS FF,$(CLOCK_HANDOFF)/mmtp_func_$(corner).sdc)

# The tables of an earlier run are removed first, so that a part that fails
# now cannot pass on an old figure.
clock-report: $(CLOCK_INPUTS) checks/clock_report.tcl signoff/pending
	@rm -rf $(CLOCK_PARTS) $(CLOCK_OUT)/clock_report.txt
	$(call clock_part,$(call CLOCK_LEVEL_CMD,mmtp_tile,$(CLOCK_TILE_DIR)),$(CLOCK_OUT)/logs/level_mmtp_tile.log)
	$(call clock_part,$(call CLOCK_LEVEL_CMD,mmtp,$(CLOCK_TOP_DIR)),$(CLOCK_OUT)/logs/level_mmtp.log)
	$(call clock_part,$(call CLOCK_FLAT_CMD,SS),$(CLOCK_OUT)/logs/flat_SS.log)
	$(call clock_part,$(call CLOCK_FLAT_CMD,FF),$(CLOCK_OUT)/logs/flat_FF.log)
	$(call logged,$(CLOCK_REPORT_CMD),$(CLOCK_OUT)/logs/report.log)
	@grep -E "^(PASS|FAIL|PENDING)" $(CLOCK_OUT)/clock_report.txt

# ----------------------------------------------------------------------------
# Clock tree picture
# ----------------------------------------------------------------------------
clock-picture: $(CLOCK_TOP_DIR)/final/mmtp.def $(CLOCK_TILE_VIEWS)/mmtp_tile.lef checks/clock_picture.py
	$(call logged,$(PYTHON) checks/clock_picture.py --def $< --tile-lef $(CLOCK_TILE_VIEWS)/mmtp_tile.lef \
	    --sram-lef $(SRAM_LEF) --width 1600 --out $(CLOCK_PICTURE),$(CLOCK_OUT)/logs/picture.log)
	@tail -1 $(CLOCK_OUT)/logs/picture.log
