# ============================================================================
# Makefile : stages of the tile and the top, from synthesis to GDS
# ============================================================================

include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
export THREADS   ?= 8
PYTHON           ?= python3

TILE := build/mmtp_tile
TOP  := build/mmtp

RTL      := rtl/mmtp_pkg.sv $(filter-out rtl/mmtp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
PLATFORM := $(FLOW_HOME)/platforms/asap7
SRAM_LIB := $(PLATFORM)/lib/NLDM/fakeram7_256x32.lib
SRAM_LEF := $(PLATFORM)/lef/fakeram7_256x32.lef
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

# GDS streaming: the platform's layer map, its LEFs and the cell layouts
KLAYOUT_TECH := $(PLATFORM)/KLayout/asap7.lyt
CELL_LEFS    := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS     := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
STREAM_CMD    = $(PYTHON) flow/stream_gds.py --tech $(KLAYOUT_TECH)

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

# One layout stage of a level after placement: level folder, design, stage,
# the stage it starts from, its script and its other inputs. Each stage keeps
# its database and DEF, and the next one starts from them.
define layout_stage
$(1)/$(3)/inputs.sha256: $(1)/$(4)/$(2).odb $(5) $(6) FORCE
	$$(call stamp)

$(1)/$(3)/$(2).odb $(1)/$(3)/$(2).def &: $(1)/$(3)/inputs.sha256
	$$(call logged,$$(call LAYOUT_ENV,$(2),$(1)) $$(PNR_CMD) $(5),$(1)/logs/$(3).log)
endef

.PHONY: all place route final gds views tile top check check-tile check-top clean-tile clean-top FORCE
.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-groute tile-route tile-eco tile-final tile-gds tile-views tile-abstract
.PHONY: top-synth top-floorplan top-place top-cts top-groute top-route top-eco top-final top-gds
.DELETE_ON_ERROR:

all: gds views

place: tile-place top-place
route: tile-route top-route
final: tile-final top-final
gds:   tile-gds top-gds
views: tile-views
tile:  tile-gds tile-views
top:   top-gds

FORCE:

# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------
tile-synth:     $(TILE)/synth/mmtp_tile.v
tile-floorplan: $(TILE)/floorplan/mmtp_tile.odb $(TILE)/floorplan/mmtp_tile.png
tile-place:     $(TILE)/place/mmtp_tile.odb $(TILE)/place/mmtp_tile.png
tile-cts:       $(TILE)/cts/mmtp_tile.odb
tile-groute:    $(TILE)/groute/mmtp_tile.odb
tile-route:     $(TILE)/route/mmtp_tile.odb
tile-eco:       $(TILE)/eco/mmtp_tile.odb
tile-final:     $(TILE)/final/mmtp_tile.odb $(TILE)/final/mmtp_tile.png
tile-gds:       $(TILE)/final/mmtp_tile.gds tile-final
tile-views:     $(TILE_VIEWS)
tile-abstract:  tile-views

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

$(eval $(call layout_stage,$(TILE),mmtp_tile,cts,place,flow/mmtp_tile_cts.tcl,$(TILE_FLOW) flow/clock_figures.tcl))
$(eval $(call layout_stage,$(TILE),mmtp_tile,groute,cts,flow/groute.tcl,$(TILE_FLOW) flow/clock_figures.tcl))
$(eval $(call layout_stage,$(TILE),mmtp_tile,route,groute,flow/route.tcl,$(TILE_FLOW)))
$(eval $(call layout_stage,$(TILE),mmtp_tile,eco,route,flow/eco.tcl,$(TILE_FLOW) flow/clock_figures.tcl))
$(eval $(call layout_stage,$(TILE),mmtp_tile,final,eco,flow/final.tcl,$(TILE_FLOW) flow/clock_figures.tcl))

$(TILE)/final/mmtp_tile.gds: $(TILE)/final/mmtp_tile.def flow/stream_gds.py
	$(call logged,$(STREAM_CMD) --def $< --lef $(CELL_LEFS) --gds $(CELL_GDS) --out $@,$(TILE)/logs/gds.log)

# The views are written from the routed tile, each corner's timing view in a
# session of its own.
$(TILE)/views/inputs.sha256: $(TILE)/final/mmtp_tile.odb $(TILE_FLOW) flow/mmtp_tile_abstract.tcl FORCE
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
top-cts:       $(TOP)/cts/mmtp.odb
top-groute:    $(TOP)/groute/mmtp.odb
top-route:     $(TOP)/route/mmtp.odb
top-eco:       $(TOP)/eco/mmtp.odb
top-final:     $(TOP)/final/mmtp.odb $(TOP)/final/mmtp.png
top-gds:       $(TOP)/final/mmtp.gds top-final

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

$(eval $(call layout_stage,$(TOP),mmtp,cts,place,flow/mmtp_cts.tcl,$(TILE_VIEWS) $(TOP_FLOW) flow/clock_figures.tcl flow/mmtp_clocks.tcl))
$(eval $(call layout_stage,$(TOP),mmtp,groute,cts,flow/groute.tcl,$(TILE_VIEWS) $(TOP_FLOW) flow/clock_figures.tcl))
$(eval $(call layout_stage,$(TOP),mmtp,route,groute,flow/route.tcl,$(TILE_VIEWS) $(TOP_FLOW)))
$(eval $(call layout_stage,$(TOP),mmtp,eco,route,flow/eco.tcl,$(TILE_VIEWS) $(TOP_FLOW) flow/clock_figures.tcl flow/mmtp_clocks.tcl))
$(eval $(call layout_stage,$(TOP),mmtp,final,eco,flow/final.tcl,$(TILE_VIEWS) $(TOP_FLOW) flow/clock_figures.tcl))

# The kit ships no layout of the SRAM, which stays an empty cell.
$(TOP)/final/mmtp.gds: $(TOP)/final/mmtp.def $(TILE)/final/mmtp_tile.gds $(TILE)/views/mmtp_tile.lef flow/stream_gds.py
	$(call logged,$(STREAM_CMD) --def $< --lef $(CELL_LEFS) $(SRAM_LEF) $(TILE)/views/mmtp_tile.lef \
	    --gds $(CELL_GDS) $(TILE)/final/mmtp_tile.gds --empty 'fakeram7_256x32' --out $@,$(TOP)/logs/gds.log)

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
# The flow to GDS and the tile's views, the floorplan and scan check, the
# project's checks on the routed layouts, and sign-off's whole run at the
# tile and then at the top, whose levels check reads the tile's run. Each
# part runs in a make of its own, because the checks choose their layout
# when make reads this file.
SIGNOFF ?= signoff

.PHONY: ci ci-bench ci-early signoff-tile signoff-top

ci:
	$(MAKE) all
	$(MAKE) check
	$(MAKE) checks
	$(MAKE) signoff-tile
	$(MAKE) signoff-top

signoff-tile:
	$(SIGNOFF) run signoff/mmtp_tile.toml

signoff-top:
	$(SIGNOFF) run signoff/mmtp.toml

# Sign-off's source checks alone, while the layout is not wanted
ci-bench:
	$(SIGNOFF) run signoff/mmtp_tile.toml --only lock,design,bench,mutants --out build/signoff/ci_tile
	$(SIGNOFF) run signoff/mmtp.toml --only lock,design,bench,mutants --out build/signoff/ci_top

ci-early: $(TILE)/place/mmtp_tile.def $(TOP)/place/mmtp.def
	$(SIGNOFF) run signoff/mmtp_tile.toml --early $(TILE)/place/mmtp_tile.def
	$(SIGNOFF) run signoff/mmtp.toml --early $(TOP)/place/mmtp.def

# ============================================================================
# Project checks
# ============================================================================
# Flat timing, scan shift, reset without unknowns and equivalence, each on the
# last layout of both levels.
include tools/sim.mk tools/equiv.mk

CHECKS        := build/checks
CHECK_THREADS := 4

.PHONY: checks flat-timing flat-timing-SS flat-timing-FF scan-sim scan-sim-tile scan-sim-top
.PHONY: xstate xstate-3 xstate-4 xstate-5 equiv equiv-tile equiv-top

checks: flat-timing scan-sim xstate equiv

# ----------------------------------------------------------------------------
# Layout netlists
# ----------------------------------------------------------------------------
# The routed layout once it exists, the placed one until then.
last_stage  = $(if $(wildcard build/$(1)/final/$(1).def),final,place)
TILE_STAGE := $(call last_stage,mmtp_tile)
TOP_STAGE  := $(call last_stage,mmtp)

TILE_NETLIST := $(CHECKS)/netlist/mmtp_tile.v
TOP_NETLIST  := $(CHECKS)/netlist/mmtp.v

NETLIST_CMD = DESIGN=$(1) LAYOUT_DEF=$(2) TILE_VIEWS=$(TILE)/views \
    NETLIST_OUT=$(CHECKS)/netlist/$(1).v \
    FUNCTIONAL_OUT=$(CHECKS)/netlist/$(1)_functional.v \
    SPEF_OUT=$(CHECKS)/netlist/$(1)_estimated.spef \
    openroad -threads $(CHECK_THREADS) -exit checks/layout_netlist.tcl

$(TILE_NETLIST) $(CHECKS)/netlist/mmtp_tile_functional.v $(CHECKS)/netlist/mmtp_tile_estimated.spef &: \
        $(TILE)/$(TILE_STAGE)/mmtp_tile.def checks/layout_netlist.tcl
	$(call logged,$(call NETLIST_CMD,mmtp_tile,$<),$(CHECKS)/logs/netlist_tile.log)

$(TOP_NETLIST) $(CHECKS)/netlist/mmtp_functional.v $(CHECKS)/netlist/mmtp_estimated.spef &: \
        $(TOP)/$(TOP_STAGE)/mmtp.def checks/layout_netlist.tcl
	$(call logged,$(call NETLIST_CMD,mmtp,$<),$(CHECKS)/logs/netlist_top.log)

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# A routed SPEF is taken where the level has one, named by corner or not.
routed_spef = $(firstword $(wildcard build/$(1)/final/$(1)_$(2).spef build/$(1)/final/$(1).spef))
level_spef  = $(or $(call routed_spef,$(1),$(2)),$(CHECKS)/netlist/$(1)_estimated.spef)
spef_kind   = $(if $(call routed_spef,$(1),$(2)),extracted,estimated from placement)

FLAT_SDC := constraints/mmtp_func.sdc

FLAT_CMD = CORNER=$(1) SDC=$(FLAT_SDC) \
    TOP_NETLIST=$(TOP_NETLIST) TILE_NETLIST=$(TILE_NETLIST) \
    TOP_SPEF=$(call level_spef,mmtp,$(1)) TILE_SPEF=$(call level_spef,mmtp_tile,$(1)) \
    PARASITICS="top $(call spef_kind,mmtp,$(1)), tile $(call spef_kind,mmtp_tile,$(1))" \
    CLOCK_TREE=$(if $(filter final,$(TOP_STAGE)),1,0) REPORT=$(CHECKS)/flat_timing_$(1).txt \
    sta -no_init -no_splash -threads $(CHECK_THREADS) -exit checks/flat_timing.tcl

flat-timing: flat-timing-SS flat-timing-FF

flat-timing-SS flat-timing-FF: flat-timing-%: $(TILE_NETLIST) $(TOP_NETLIST) $(FLAT_SDC)
	$(call logged,$(call FLAT_CMD,$*),$(CHECKS)/logs/flat_timing_$*.log)
	@grep -E "^(PASS|FAIL)" $(CHECKS)/flat_timing_$*.txt

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# The kit models RVT cells only. The LVT and SLVT copies, which have the same
# function, are made by renaming.
CELL_MODELS := $(CHECKS)/cells/cells.f

$(CELL_MODELS):
	@mkdir -p $(@D)
	@for model in $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v; do \
	    for flavour in R L SL; do \
	        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $(@D)/$$(basename $$model .v)_$$flavour.v; \
	    done; \
	done
	@ls $(CURDIR)/$(@D)/*.v > $@

scan-sim: scan-sim-tile scan-sim-top

scan-sim-tile: $(TILE_NETLIST) $(CELL_MODELS)
	$(call logged,$(call sim_netlist,$(CELL_MODELS),$(TILE_NETLIST) checks/scan_shift_tb.sv,scan_shift_tb,,\
	    +chains=$(TILE)/reports/scan_chains.txt),$(CHECKS)/logs/scan_shift_tile.log)
	@grep "^scan shift:" $(CHECKS)/logs/scan_shift_tile.log

scan-sim-top: $(TILE_NETLIST) $(TOP_NETLIST) $(CELL_MODELS)
	$(call logged,$(call sim_netlist,$(CELL_MODELS),tb/models/fakeram7_256x32.sv $(TILE_NETLIST) $(TOP_NETLIST) \
	    checks/scan_shift_tb.sv,scan_shift_tb,MMTP_TOP,+chains=$(TOP)/reports/scan_chains.txt \
	    +tile_chains=$(TILE)/reports/scan_chains.txt),$(CHECKS)/logs/scan_shift_top.log)
	@grep "^scan shift:" $(CHECKS)/logs/scan_shift_top.log

# ----------------------------------------------------------------------------
# Reset without unknowns
# ----------------------------------------------------------------------------
# The seed sets the order and spacing of the two reset releases. Seed 3
# releases the control reset first, seed 4 both together at their minimum
# lengths and seed 5 the core reset first.
XSTATE_FILES := $(RTL) tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram7_256x32.sv checks/xstate_tb.sv
XSTATE_RUNS  := xstate-3 xstate-4 xstate-5

xstate: $(XSTATE_RUNS)

$(XSTATE_RUNS): xstate-%:
	$(call logged,$(call sim_rtl,$(XSTATE_FILES),xstate_tb,$*),$(CHECKS)/logs/xstate_$*.log)
	@grep -E "^(core reset|x check)" $(CHECKS)/logs/xstate_$*.log

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The top is proved with the tiles as black boxes, which the tile's own
# proof covers.
equiv: equiv-tile equiv-top

TILE_EQUIV = $(call equiv_run,mmtp_tile,$(1),$(CHECKS)/equiv/mmtp_tile,core_clk,,$(EQUIV_BUDGET_TILE),$(2))
TOP_EQUIV  = $(call equiv_run,mmtp,$(1),$(CHECKS)/equiv/mmtp,core_clk ctrl_clk,mmtp_tile,$(EQUIV_BUDGET_TOP),$(2))

equiv-tile: $(CHECKS)/netlist/mmtp_tile_functional.v
	$(call logged,$(call TILE_EQUIV,$<,$(CHECKS)/equiv_mmtp_tile.txt),$(CHECKS)/logs/equiv_tile.log)
	@grep -E "^(time|verdict)" $(CHECKS)/equiv_mmtp_tile.txt

equiv-top: $(CHECKS)/netlist/mmtp_functional.v
	$(call logged,$(call TOP_EQUIV,$<,$(CHECKS)/equiv_mmtp.txt),$(CHECKS)/logs/equiv_top.log)
	@grep -E "^(time|verdict)" $(CHECKS)/equiv_mmtp.txt

# ============================================================================
# Pictures for the documents
# ============================================================================
# Smaller copies of the final layouts, committed under doc/images.
.PHONY: images

images: $(TILE)/final/mmtp_tile.def $(TOP)/final/mmtp.def $(TILE)/views/mmtp_tile.lef
	$(call logged,PICTURE_WIDTH=1200 PICTURE_OUT=doc/images/mmtp_tile_final.png $(call PICTURE_CMD,mmtp_tile,$(TILE),final),$(TILE)/logs/picture_doc.log)
	$(call logged,PICTURE_WIDTH=1600 PICTURE_OUT=doc/images/mmtp_final.png $(call PICTURE_CMD,mmtp,$(TOP),final),$(TOP)/logs/picture_doc.log)
