# ============================================================================
# Makefile : synthesis and placement stages of the tile and the top
# ============================================================================

include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
export THREADS   ?= 8

TILE := build/mmtp_tile
TOP  := build/mmtp

RTL      := rtl/mmtp_pkg.sv $(filter-out rtl/mmtp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SRAM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib
CORNERS  := SS TT FF

# Top modules kept whole in synthesis, so that the layout can fence them.
TOP_KEEP := mmtp_reset_reg mmtp_control mmtp_ingest mmtp_mapper mmtp_broadcast mmtp_merge mmtp_fit mmtp_seg_out

FLOW_COMMON := tools/tools.mk $(PNR_HOOKS) flow/platform.tcl flow/common.tcl
TILE_FLOW   := $(FLOW_COMMON) flow/scan.tcl flow/mmtp_tile_settings.tcl constraints/mmtp_tile_func.sdc
TOP_FLOW    := $(FLOW_COMMON) flow/scan.tcl flow/mmtp_settings.tcl constraints/mmtp_func.sdc
TILE_VIEWS  := $(TILE)/views/mmtp_tile.lef $(foreach corner,$(CORNERS),$(TILE)/views/mmtp_tile_$(corner).lib)

LAYOUT_ENV  = DESIGN=$(1) BUILD_DIR=$(2) TILE_DIR=$(TILE)
PICTURE_CMD = QT_QPA_PLATFORM=offscreen $(call LAYOUT_ENV,$(1),$(2)) STAGE=$(3) openroad -exit flow/picture.tcl
CHECK_CMD   = QT_QPA_PLATFORM=offscreen $(call LAYOUT_ENV,$(1),$(2)) STAGE=$(3) openroad -exit flow/check_floorplan.tcl

# Run a command with its output in a log, and show the end of the log if it fails.
define logged
	@mkdir -p $(dir $(2))
	@echo "  $(2)"
	@$(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
endef

# A stamp holds the hashes of a stage's inputs, and any setting given as its
# argument, and is rewritten only when one of them changes. A stage so reruns
# on new content and never on new dates.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: all place tile top check check-tile check-top clean-tile clean-top FORCE
.PHONY: tile-synth tile-floorplan tile-place tile-abstract
.PHONY: top-synth top-floorplan top-place
.DELETE_ON_ERROR:

all: place

place: tile-place top-place
tile:  tile-synth tile-floorplan tile-place tile-abstract
top:   top-synth top-floorplan top-place

FORCE:

# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------
tile-synth:     $(TILE)/synth/mmtp_tile.v
tile-floorplan: $(TILE)/floorplan/mmtp_tile.odb $(TILE)/floorplan/mmtp_tile.png
tile-place:     $(TILE)/place/mmtp_tile.odb $(TILE)/place/mmtp_tile.png
tile-abstract:  $(TILE_VIEWS)

# The road loop needs slack left for the layout, so the tile is synthesized
# with 80 ps of setup margin on top of its SDC.
TILE_SYNTH_MARGIN := 80

$(TILE)/synth/inputs.sha256: $(RTL) constraints/mmtp_tile_func.sdc $(SYNTH_SCRIPT) $(FLOW_COMMON) FORCE
	$(call stamp,margin $(TILE_SYNTH_MARGIN))

$(TILE)/synth/mmtp_tile.v: $(TILE)/synth/inputs.sha256
	$(call logged,SYNTH_TOP=mmtp_tile SYNTH_RTL="$(RTL)" SYNTH_SDC=constraints/mmtp_tile_func.sdc \
	    SYNTH_MARGIN_PS=$(TILE_SYNTH_MARGIN) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(TILE)/reports SYNTH_THREADS=$(THREADS) \
	    $(SYNTH_CMD),$(TILE)/logs/synth.log)

$(TILE)/floorplan/inputs.sha256: $(TILE)/synth/mmtp_tile.v $(TILE_FLOW) flow/mmtp_tile_floorplan.tcl FORCE
	$(call stamp)

$(TILE)/floorplan/mmtp_tile.odb $(TILE)/floorplan/mmtp_tile.def &: $(TILE)/floorplan/inputs.sha256
	$(call logged,$(call LAYOUT_ENV,mmtp_tile,$(TILE)) $(PNR_CMD) flow/mmtp_tile_floorplan.tcl,$(TILE)/logs/floorplan.log)

$(TILE)/place/inputs.sha256: $(TILE)/floorplan/mmtp_tile.odb $(TILE_FLOW) flow/place.tcl FORCE
	$(call stamp)

$(TILE)/place/mmtp_tile.odb $(TILE)/place/mmtp_tile.def &: $(TILE)/place/inputs.sha256
	$(call logged,$(call LAYOUT_ENV,mmtp_tile,$(TILE)) $(PNR_CMD) flow/place.tcl,$(TILE)/logs/place.log)

# Each corner's timing view is written in a session of its own.
$(TILE)/views/inputs.sha256: $(TILE)/place/mmtp_tile.odb $(TILE_FLOW) flow/mmtp_tile_abstract.tcl FORCE
	$(call stamp)

$(TILE)/views/mmtp_tile.lef: $(TILE)/views/inputs.sha256
	$(call logged,$(call LAYOUT_ENV,mmtp_tile,$(TILE)) VIEW=lef $(PNR_CMD) flow/mmtp_tile_abstract.tcl,$(TILE)/logs/views_lef.log)

$(TILE)/views/mmtp_tile_%.lib: $(TILE)/views/inputs.sha256
	$(call logged,$(call LAYOUT_ENV,mmtp_tile,$(TILE)) VIEW=$* $(PNR_CMD) flow/mmtp_tile_abstract.tcl,$(TILE)/logs/views_$*.log)

$(TILE)/%/mmtp_tile.png: $(TILE)/%/mmtp_tile.def flow/picture.tcl flow/platform.tcl
	$(call logged,$(call PICTURE_CMD,mmtp_tile,$(TILE),$*),$(TILE)/logs/picture_$*.log)

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
top-synth:     $(TOP)/synth/mmtp.v
top-floorplan: $(TOP)/floorplan/mmtp.odb $(TOP)/floorplan/mmtp.png
top-place:     $(TOP)/place/mmtp.odb $(TOP)/place/mmtp.png

# The tile enters the top's synthesis as a black box timed by its SS view.
$(TOP)/synth/inputs.sha256: $(RTL) constraints/mmtp_func.sdc $(TILE)/views/mmtp_tile_SS.lib $(SYNTH_SCRIPT) $(FLOW_COMMON) FORCE
	$(call stamp,kept modules: $(TOP_KEEP))

$(TOP)/synth/mmtp.v: $(TOP)/synth/inputs.sha256
	$(call logged,SYNTH_TOP=mmtp SYNTH_RTL="$(RTL)" SYNTH_SDC=constraints/mmtp_func.sdc \
	    SYNTH_BLACKBOX=mmtp_tile SYNTH_MACRO_LIBS="$(SRAM_LIB) $(TILE)/views/mmtp_tile_SS.lib" SYNTH_KEEP="$(TOP_KEEP)" \
	    SYNTH_NETLIST=$@ SYNTH_REPORTS=$(TOP)/reports SYNTH_THREADS=$(THREADS) \
	    $(SYNTH_CMD),$(TOP)/logs/synth.log)

$(TOP)/floorplan/inputs.sha256: $(TOP)/synth/mmtp.v $(TILE_VIEWS) $(TOP_FLOW) flow/mmtp_floorplan.tcl FORCE
	$(call stamp)

$(TOP)/floorplan/mmtp.odb $(TOP)/floorplan/mmtp.def &: $(TOP)/floorplan/inputs.sha256
	$(call logged,$(call LAYOUT_ENV,mmtp,$(TOP)) $(PNR_CMD) flow/mmtp_floorplan.tcl,$(TOP)/logs/floorplan.log)

$(TOP)/place/inputs.sha256: $(TOP)/floorplan/mmtp.odb $(TILE_VIEWS) $(TOP_FLOW) flow/place.tcl FORCE
	$(call stamp)

$(TOP)/place/mmtp.odb $(TOP)/place/mmtp.def &: $(TOP)/place/inputs.sha256
	$(call logged,$(call LAYOUT_ENV,mmtp,$(TOP)) $(PNR_CMD) flow/place.tcl,$(TOP)/logs/place.log)

$(TOP)/%/mmtp.png: $(TOP)/%/mmtp.def $(TILE)/views/mmtp_tile.lef flow/picture.tcl flow/platform.tcl
	$(call logged,$(call PICTURE_CMD,mmtp,$(TOP),$*),$(TOP)/logs/picture_$*.log)

# ----------------------------------------------------------------------------
# Floorplan and scan checks
# ----------------------------------------------------------------------------
check: check-tile check-top

check-tile: $(TILE)/place/mmtp_tile.def
	$(call CHECK_CMD,mmtp_tile,$(TILE),place)

check-top: $(TOP)/place/mmtp.def
	$(call CHECK_CMD,mmtp,$(TOP),place)

# ----------------------------------------------------------------------------
# Cleaning
# ----------------------------------------------------------------------------
clean-tile:
	rm -rf $(TILE)

clean-top:
	rm -rf $(TOP)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Sign-off's source checks and mutants at both levels, the flow at full size
# as far as it goes, the floorplan and scan check, and sign-off's early run
# on each placed layout.
SIGNOFF ?= signoff

.PHONY: ci ci-bench ci-early

ci: ci-bench place check ci-early

ci-bench:
	$(SIGNOFF) run signoff/mmtp_tile.toml --only lock,design,bench,mutants --out build/signoff/ci_tile
	$(SIGNOFF) run signoff/mmtp.toml --only lock,design,bench,mutants --out build/signoff/ci_top

ci-early: $(TILE)/place/mmtp_tile.def $(TOP)/place/mmtp.def
	$(SIGNOFF) run signoff/mmtp_tile.toml --early $(TILE)/place/mmtp_tile.def
	$(SIGNOFF) run signoff/mmtp.toml --early $(TOP)/place/mmtp.def
