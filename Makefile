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

FLOW_COMMON := tools/tools.mk $(PNR_HOOKS) flow/platform.tcl flow/common.tcl flow/extract.tcl
FLOW_GATES  := flow/gates.tcl signoff/pending
TILE_FLOW   := $(FLOW_COMMON) $(FLOW_GATES) flow/scan.tcl flow/mmtp_tile_settings.tcl constraints/mmtp_tile_func.sdc \
               constraints/mmtp_tile_shift.sdc
TOP_FLOW    := $(FLOW_COMMON) $(FLOW_GATES) flow/scan.tcl flow/mmtp_settings.tcl constraints/mmtp_func.sdc \
               constraints/mmtp_shift.sdc
TILE_VIEWS  := $(TILE)/views/mmtp_tile.lef $(foreach corner,$(CORNERS),$(TILE)/views/mmtp_tile_$(corner).lib)

# Routed stages take their parasitics from sign-off's extractor, the
# installed OpenROAD's, which the layout tool runs on a DEF by this command.
EXTRACT_CMD := openroad -exit flow/extract.tcl

# The top's clock tree stage routes its trunk in a scratch session on a DEF.
HELD_ROUTE_CMD = env $(PNR_CMD) flow/route_held.tcl

LAYOUT_ENV  = DESIGN=$(1) BUILD_DIR=$(2) TILE_DIR=$(TILE) EXTRACT_CMD="$(EXTRACT_CMD)" \
    HELD_ROUTE_CMD="$(HELD_ROUTE_CMD)" PYTHON=$(PYTHON)
PICTURE_CMD = QT_QPA_PLATFORM=offscreen $(call LAYOUT_ENV,$(1),$(2)) STAGE=$(3) openroad -exit flow/picture.tcl
CHECK_CMD   = QT_QPA_PLATFORM=offscreen $(call LAYOUT_ENV,$(1),$(2)) STAGE=$(3) openroad -exit flow/check_floorplan.tcl
SPARE_CMD   = QT_QPA_PLATFORM=offscreen $(call LAYOUT_ENV,$(1),$(2)) STAGE=$(3) openroad -exit checks/spare_check.tcl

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
.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-groute tile-route tile-eco tile-recover tile-final tile-gds tile-views tile-abstract
.PHONY: top-synth top-floorplan top-place top-cts top-groute top-route top-eco top-recover top-final top-gds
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
tile-recover:   $(TILE)/recover/mmtp_tile.odb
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

$(TILE)/floorplan/inputs.sha256: $(TILE)/synth/mmtp_tile.v $(TILE_FLOW) flow/mmtp_tile_floorplan.tcl \
    tests/cases/release_1_2/mmtp_tile_pins.txt FORCE
	$(call stamp)

$(TILE)/floorplan/mmtp_tile.odb $(TILE)/floorplan/mmtp_tile.def &: $(TILE)/floorplan/inputs.sha256
	$(call logged,$(call LAYOUT_ENV,mmtp_tile,$(TILE)) $(PNR_CMD) flow/mmtp_tile_floorplan.tcl,$(TILE)/logs/floorplan.log)

$(TILE)/place/inputs.sha256: $(TILE)/floorplan/mmtp_tile.odb $(TILE_FLOW) flow/place.tcl flow/spares.tcl FORCE
	$(call stamp)

$(TILE)/place/mmtp_tile.odb $(TILE)/place/mmtp_tile.def &: $(TILE)/place/inputs.sha256
	$(call logged,$(call LAYOUT_ENV,mmtp_tile,$(TILE)) $(PNR_CMD) flow/place.tcl,$(TILE)/logs/place.log)

$(eval $(call layout_stage,$(TILE),mmtp_tile,cts,place,flow/mmtp_tile_cts.tcl,$(TILE_FLOW) flow/clock_figures.tcl))
$(eval $(call layout_stage,$(TILE),mmtp_tile,groute,cts,flow/groute.tcl,$(TILE_FLOW) flow/clock_figures.tcl))
$(eval $(call layout_stage,$(TILE),mmtp_tile,route,groute,flow/route.tcl,$(TILE_FLOW)))
$(eval $(call layout_stage,$(TILE),mmtp_tile,eco,route,flow/eco.tcl,$(TILE_FLOW) flow/clock_figures.tcl))
$(eval $(call layout_stage,$(TILE),mmtp_tile,recover,eco,flow/recover.tcl,$(TILE_FLOW) flow/clock_figures.tcl))
$(eval $(call layout_stage,$(TILE),mmtp_tile,final,recover,flow/final.tcl,$(TILE_FLOW) flow/clock_figures.tcl))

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
top-recover:   $(TOP)/recover/mmtp.odb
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

$(TOP)/place/inputs.sha256: $(TOP)/floorplan/mmtp.odb $(TILE_VIEWS) $(TOP_FLOW) flow/place.tcl flow/spares.tcl FORCE
	$(call stamp)

$(TOP)/place/mmtp.odb $(TOP)/place/mmtp.def &: $(TOP)/place/inputs.sha256
	$(call logged,$(call LAYOUT_ENV,mmtp,$(TOP)) $(PNR_CMD) flow/place.tcl,$(TOP)/logs/place.log)

$(eval $(call layout_stage,$(TOP),mmtp,cts,place,flow/mmtp_cts.tcl,$(TILE_VIEWS) $(TOP_FLOW) flow/clock_figures.tcl flow/mmtp_clocks.tcl \
    flow/mmtp_clock_trunk.tcl flow/route_held.tcl flow/held_wires.py))
$(eval $(call layout_stage,$(TOP),mmtp,groute,cts,flow/groute.tcl,$(TILE_VIEWS) $(TOP_FLOW) flow/clock_figures.tcl))
$(eval $(call layout_stage,$(TOP),mmtp,route,groute,flow/mmtp_route.tcl,$(TILE_VIEWS) $(TOP_FLOW) flow/held_wires.tcl \
    flow/held_wires.py flow/clock_figures.tcl flow/mmtp_clock_trunk.tcl))
$(eval $(call layout_stage,$(TOP),mmtp,eco,route,flow/eco.tcl,$(TILE_VIEWS) $(TOP_FLOW) flow/clock_figures.tcl flow/mmtp_clocks.tcl \
    flow/mmtp_clock_leaves.tcl))
$(eval $(call layout_stage,$(TOP),mmtp,recover,eco,flow/recover.tcl,$(TILE_VIEWS) $(TOP_FLOW) flow/clock_figures.tcl))
$(eval $(call layout_stage,$(TOP),mmtp,final,recover,flow/final.tcl,$(TILE_VIEWS) $(TOP_FLOW) flow/clock_figures.tcl))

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
	$(call SPARE_CMD,mmtp_tile,$(TILE),place)

check-top: $(TOP)/place/mmtp.def
	$(call CHECK_CMD,mmtp,$(TOP),place)
	$(call SPARE_CMD,mmtp,$(TOP),place)

# Each fault written into a copy of the routed tile must fail the spare
# check, and the loaded spare flop the scan check as well. A cluster of
# the top's west strip moved into the channel beside it must fail too.
SPARE_FAULTS    := missing moved untied loaded
SPARE_FAULT_DIR  = $(CHECKS)/spare_faults

.PHONY: spare-check-faults
spare-check-faults: $(TILE)/final/mmtp_tile.def $(TOP)/final/mmtp.def checks/spare_faults.tcl
	@for fault in $(SPARE_FAULTS); do \
	    dir=$(SPARE_FAULT_DIR)/$$fault; mkdir -p $$dir/final; \
	    DESIGN=mmtp_tile FAULT=$$fault FAULT_CLUSTER=r1c2 FAULT_SHIFT=5.4 LAYOUT_DEF=$< FAULT_DEF=$$dir/final/mmtp_tile.def \
	        openroad -exit checks/spare_faults.tcl > $(SPARE_FAULT_DIR)/$$fault.log 2>&1 || { tail $(SPARE_FAULT_DIR)/$$fault.log; exit 1; }; \
	    if $(call SPARE_CMD,mmtp_tile,$$dir,final) > $$dir/spare_check.txt 2>&1; then \
	        echo "spare check passed on fault $$fault"; exit 1; fi; \
	    echo "spare check failed on fault $$fault, as it must:"; grep '^FAIL' $$dir/spare_check.txt; \
	done
	@dir=$(SPARE_FAULT_DIR)/loaded; \
	if $(call CHECK_CMD,mmtp_tile,$$dir,final) > $$dir/scan_check.txt 2>&1; then \
	    echo "scan check passed on a loaded spare flop"; exit 1; fi; \
	echo "scan check failed on the loaded spare flop, as it must:"; grep '^FAIL' $$dir/scan_check.txt
	@dir=$(SPARE_FAULT_DIR)/channel; mkdir -p $$dir/final; \
	DESIGN=mmtp TILE_DIR=$(TILE) FAULT=moved FAULT_CLUSTER=west04 FAULT_SHIFT=8.1 LAYOUT_DEF=$(TOP)/final/mmtp.def \
	    FAULT_DEF=$$dir/final/mmtp.def openroad -exit checks/spare_faults.tcl > $(SPARE_FAULT_DIR)/channel.log 2>&1 \
	    || { tail $(SPARE_FAULT_DIR)/channel.log; exit 1; }; \
	if $(call SPARE_CMD,mmtp,$$dir,final) > $$dir/spare_check.txt 2>&1; then \
	    echo "spare check passed on a top cluster moved into the channel"; exit 1; fi; \
	echo "spare check failed on a top cluster moved into the channel, as it must:"; grep '^FAIL' $$dir/spare_check.txt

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
# Sign-off's source checks of both levels run beside the flow, each in a
# folder of its own. The flow stops on its own gates (flow/gates.tcl). The
# placement checks, sign-off's early run and equivalence then read the
# layouts that the flow left, each in a make of its own, because the checks
# choose their layout when make reads this file. The bench's probe runs and
# its runs at other sizes come last.
SIGNOFF       ?= signoff
SOURCE_CHECKS := lock,design,bench,mutants,coverage

.PHONY: ci ci-flow ci-source-tile ci-source-top ci-early signoff signoff-tile signoff-top
.PHONY: check-final

ci:
	$(MAKE) -j3 ci-flow ci-source-tile ci-source-top
	$(MAKE) check
	$(MAKE) ci-early
	$(MAKE) equiv
	$(MAKE) probes
	$(MAKE) sizes

ci-flow:
	$(MAKE) -j1 all

ci-source-tile:
	$(SIGNOFF) run signoff/mmtp_tile.toml --only $(SOURCE_CHECKS) --out build/signoff/ci_tile > build/ci_source_tile.log 2>&1 \
	    || { tail -60 build/ci_source_tile.log; exit 1; }
	@tail -3 build/ci_source_tile.log

ci-source-top:
	$(SIGNOFF) run signoff/mmtp.toml --only $(SOURCE_CHECKS) --out build/signoff/ci_top > build/ci_source_top.log 2>&1 \
	    || { tail -60 build/ci_source_top.log; exit 1; }
	@tail -3 build/ci_source_top.log

ci-early: $(TILE)/place/mmtp_tile.def $(TOP)/place/mmtp.def
	$(SIGNOFF) run signoff/mmtp_tile.toml --early $(TILE)/place/mmtp_tile.def
	$(SIGNOFF) run signoff/mmtp.toml --early $(TOP)/place/mmtp.def

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The whole run of each level, the tile first, because the top's levels check
# reads the tile's run. Only a last line of SIGNOFF PASS passes. RELEASE=1
# holds both to the release bars, and RECORD=1 writes the runs' figures to
# runs/signoff.csv in place of comparing them, for a new layout.
SIGNOFF_ARGS := $(if $(RELEASE),--release) $(if $(RECORD),--record)

signoff-tile signoff-top: signoff-%:
	@mkdir -p build
	$(SIGNOFF) run signoff/$(if $(filter tile,$*),mmtp_tile,mmtp).toml $(SIGNOFF_ARGS) > build/signoff_$*.log 2>&1; \
	    status=$$?; tail -25 build/signoff_$*.log; test $$status -eq 0 && tail -1 build/signoff_$*.log | grep -q '^SIGNOFF PASS'

# The floorplan, scan and Vt targets on the routed layouts of both levels
check-final: $(TILE)/final/mmtp_tile.def $(TOP)/final/mmtp.def
	$(call CHECK_CMD,mmtp_tile,$(TILE),final)
	$(call CHECK_CMD,mmtp,$(TOP),final)
	$(call SPARE_CMD,mmtp_tile,$(TILE),final)
	$(call SPARE_CMD,mmtp,$(TOP),final)

# Every level from its sources to GDS, sign-off's whole run at each level,
# then the project's checks. Each step runs in a make of its own with its
# log in build/signoff_logs, and the summary gives one verdict line a step. A step's label may hold an
# apostrophe: it is escaped for the shell's single quotes.
SIGNOFF_SUMMARY := build/signoff_summary.txt
SIGNOFF_LOGS    := build/signoff_logs

define signoff_step
	@started=$$(date +%s); \
	if $(MAKE) --no-print-directory $(2) > $(SIGNOFF_LOGS)/$(2).log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	printf '%-5s %-44s %5d s\n' $$verdict '$(subst ','\'',$(1))' $$(( $$(date +%s) - started )) | tee -a $(SIGNOFF_SUMMARY)
endef

signoff:
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS) && : > $(SIGNOFF_SUMMARY)
	@date -u '+started %Y-%m-%d %H:%M:%S UTC' | tee -a $(SIGNOFF_SUMMARY)
	$(call signoff_step,flow of both levels to GDS,all)
	$(call signoff_step,placement targets of both levels,check)
	$(call signoff_step,routed targets of both levels,check-final)
	$(call signoff_step,sign-off of mmtp_tile,signoff-tile)
	$(call signoff_step,sign-off of mmtp,signoff-top)
	$(call signoff_step,flat timing and road-loop report,road-loop-report)
	$(call signoff_step,flat timing verdicts,flat-timing-verdicts)
	$(call signoff_step,scan shift of mmtp_tile,scan-sim-tile)
	$(call signoff_step,scan shift of mmtp,scan-sim-top)
	$(call signoff_step,four-state reset,xstate)
	$(call signoff_step,clock and enable probes,probes)
	$(call signoff_step,equivalence of mmtp_tile,equiv-tile)
	$(call signoff_step,equivalence of mmtp,equiv-top)
	$(call signoff_step,latency report,latency-report)
	$(call signoff_step,hand-off views of both levels,handoff)
	$(call signoff_step,view accuracy against flat timing,view-accuracy)
	$(call signoff_step,LEF size and pins of release 1.2,lef-check)
	$(call signoff_step,core clock report,clock-report)
	$(call signoff_step,power breakdown of both levels,power-breakdown)
	$(call signoff_step,spare and scan checks on faulty copies,spare-check-faults)
	$(call signoff_step,trial metal-only change of both levels,trial)
	@date -u '+ended   %Y-%m-%d %H:%M:%S UTC' | tee -a $(SIGNOFF_SUMMARY)
	@! grep -q '^FAIL' $(SIGNOFF_SUMMARY)

# ============================================================================
# Project checks
# ============================================================================
# Flat timing, scan shift, reset without unknowns and equivalence, each on the
# last layout of both levels.
include tools/sim.mk tools/equiv.mk

CHECKS        := build/checks
HANDOFF       := build/handoff
CHECK_THREADS := 4

.PHONY: checks flat-timing flat-timing-SS flat-timing-FF scan-sim scan-sim-tile scan-sim-top
.PHONY: xstate xstate-3 xstate-4 xstate-5 equiv equiv-tile equiv-top

checks: flat-timing scan-sim xstate probes sizes equiv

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
# Flat timing takes the routed layouts of both levels. Their SPEF files are
# joined into one, in which each net through a tile pin is one network, and
# the top's hand-off SDC of the corner gives the port budgets against the
# reference register of the top's sign-off.
FLAT_SPEF  := $(CHECKS)/flat_spef/mmtp_flat.spef
FLAT_PARTS := $(CHECKS)/flat_spef/mmtp_flat_parts.tsv

$(FLAT_SPEF) $(FLAT_PARTS) &: $(TOP)/final/mmtp.odb $(TILE)/final/mmtp_tile.odb checks/stitch_spef.py
	$(call logged,$(PYTHON) checks/stitch_spef.py --top $(TOP)/final/mmtp.spef --tile $(TILE)/final/mmtp_tile.spef \
	    --cell mmtp_tile --tile-netlist $(TILE)/final/mmtp_tile.v --out $(FLAT_SPEF) --parts $(FLAT_PARTS),$(CHECKS)/logs/stitch_spef.log)

flat_sdc = $(HANDOFF)/mmtp/mmtp_func_$(1).sdc

FLAT_CMD = CORNER=$(1) SDC=$(call flat_sdc,$(1)) \
    TOP_NETLIST=$(TOP_NETLIST) TILE_NETLIST=$(TILE_NETLIST) FLAT_SPEF=$(FLAT_SPEF) FLAT_PARTS=$(FLAT_PARTS) \
    REPORT=$(CHECKS)/flat_timing_$(1).txt sta -no_init -no_splash -threads $(CHECK_THREADS) -exit checks/flat_timing.tcl

flat-timing: flat-timing-SS flat-timing-FF

flat-timing-SS flat-timing-FF: flat-timing-%: $(TILE_NETLIST) $(TOP_NETLIST) $(FLAT_SPEF) $(FLAT_PARTS) $(HANDOFF)/mmtp/mmtp_func_%.sdc
	$(call logged,$(call FLAT_CMD,$*),$(CHECKS)/logs/flat_timing_$*.log)
	@grep -E "^(PASS|FAIL)" $(CHECKS)/flat_timing_$*.txt

# The reports that the road-loop record was written from, read again for
# their own verdicts
.PHONY: flat-timing-verdicts
flat-timing-verdicts:
	@for corner in SS FF; do \
	    report=$(CHECKS)/flat_timing_$$corner.txt; \
	    test -s $$report || { echo "FAIL  no report $$report"; exit 1; }; \
	    grep -E "^(PASS|FAIL)" $$report; \
	    grep -q "^PASS" $$report && ! grep -q "^FAIL" $$report || exit 1; \
	done

# The core clock report and the picture of the top's clock tree
include checks/clock.mk

# The power of each level by group, from its sign-off run
include checks/power.mk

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

# The bench takes the chain counts from the package and the table contents
# from the reference model.
scan-sim-tile: $(TILE_NETLIST) $(CELL_MODELS)
	$(call logged,$(call sim_netlist,$(CELL_MODELS),rtl/mmtp_pkg.sv $(TILE_NETLIST) checks/scan_shift_tb.sv,scan_shift_tb,,\
	    +chains=$(TILE)/reports/scan_chains.txt),$(CHECKS)/logs/scan_shift_tile.log)
	@grep "^scan shift: passed" $(CHECKS)/logs/scan_shift_tile.log

scan-sim-top: $(TILE_NETLIST) $(TOP_NETLIST) $(CELL_MODELS)
	$(call logged,$(call sim_netlist,$(CELL_MODELS),rtl/mmtp_pkg.sv model/mmtp_model.sv tb/models/fakeram7_256x32.sv \
	    $(TILE_NETLIST) $(TOP_NETLIST) checks/scan_shift_tb.sv,scan_shift_tb,MMTP_TOP,+chains=$(TOP)/reports/scan_chains.txt \
	    +tile_chains=$(TILE)/reports/scan_chains.txt),$(CHECKS)/logs/scan_shift_top.log)
	@grep "^scan shift: passed" $(CHECKS)/logs/scan_shift_top.log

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
# Clock and enable probes
# ----------------------------------------------------------------------------
# Every bench run with MMTP_PROBES defined, which adds the checks on the
# gated clocks and the SRAM chip enables inside the design. Sign-off's bench
# runs without them, because it refuses references into the design.
PROBE_CONFIG := signoff/mmtp.toml
PROBE_SCRIPT := $(PYTHON) checks/latency_report.py
PROBE_RUNS    = $(shell $(PROBE_SCRIPT) runs $(PROBE_CONFIG))
PROBE_FILES   = $(shell $(PROBE_SCRIPT) files $(PROBE_CONFIG))
PROBE_TOP     = $(shell $(PROBE_SCRIPT) top $(PROBE_CONFIG))

.PHONY: probes
probes:
	@rm -rf $(CHECKS)/probes
	$(MAKE) --no-print-directory -j3 SIM_THREADS=1 $(foreach run,$(PROBE_RUNS),$(CHECKS)/probes/$(run).log)

$(CHECKS)/probes/%.log:
	$(call logged,$(call sim_rtl,$(PROBE_FILES),$(PROBE_TOP),1) -DMMTP_PROBES $$($(PROBE_SCRIPT) plusargs $(PROBE_CONFIG) $*),$@.run)
	@grep -q "^BENCH PASS" $@.run && grep -q "^probes:" $@.run || { tail -20 $@.run; exit 1; }
	@grep "^probes:" $@.run | sed 's/^/$*: /'
	@mv $@.run $@

# ----------------------------------------------------------------------------
# Other sizes
# ----------------------------------------------------------------------------
# Bench runs with the design, the model and the bench built at another
# accepted ROADS_PER_TILE, named TEST-SIZE. They need a define, which
# sign-off's bench list cannot hold. The directed runs phi_width and
# stereo_width are written for 12 roads a tile.
SIZE_RUNS := phi_width-12 stereo_width-12 stereo_extremes-12 stereo_extremes-24

.PHONY: sizes
sizes:
	@rm -rf $(CHECKS)/sizes
	$(MAKE) --no-print-directory -j3 SIM_THREADS=1 $(foreach run,$(SIZE_RUNS),$(CHECKS)/sizes/$(run).log)

$(CHECKS)/sizes/%.log:
	$(call logged,$(call sim_rtl,$(PROBE_FILES),$(PROBE_TOP),1) -DMMTP_ROADS_PER_TILE=$(lastword $(subst -, ,$*)) \
	    +test=$(firstword $(subst -, ,$*)),$@.run)
	@grep -q "^BENCH PASS" $@.run || { tail -20 $@.run; exit 1; }
	@grep "^BENCH" $@.run | sed 's/^/$*: /'
	@mv $@.run $@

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
# Trial metal-only change
# ============================================================================
# One spare cluster of each level is wired to nearby nets on a copy of the
# routed layout, in metal and vias alone, and sign-off's frozen check judges
# the copy against the routed DEF. The wiring of the held nets (the tile's
# core_clk root net, the top's clock trunk) must come out unchanged. The
# trial is not part of CI.
TRIAL         := build/trial
TRIAL_THREADS := 4

# The clusters nearest the held nets: r3c2 below the tile's core_clk pin, and
# hub04 beside the trunk's root buffer.
TRIAL_CLUSTER_mmtp_tile ?= r3c2
TRIAL_CLUSTER_mmtp      ?= hub04
TRIAL_HOLD_mmtp_tile    := core_clk
TRIAL_HOLD_mmtp         := core_trunk_*

TRIAL_ENV = $(call LAYOUT_ENV,$(1),$(TRIAL)/$(1)) THREADS=$(TRIAL_THREADS) ECO_HOLD='$(TRIAL_HOLD_$(1))'

.PHONY: trial trial-tile trial-top

trial: trial-tile trial-top

trial-tile: $(TRIAL)/mmtp_tile/frozen.txt
trial-top:  $(TRIAL)/mmtp/frozen.txt

# The level's design name. Each step keeps its log in the level's folder,
# and the held wiring's report stays there when the comparison fails.
define trial_level
$(TRIAL)/$(1)/edits.txt: build/$(1)/final/$(1).odb flow/trial_nets.tcl flow/common.tcl
	$$(call logged,$$(call TRIAL_ENV,$(1)) TRIAL_START=$$< TRIAL_CLUSTER=$$(TRIAL_CLUSTER_$(1)) \
	    $$(PNR_CMD) flow/trial_nets.tcl,$(TRIAL)/$(1)/logs/nets.log)

$(TRIAL)/$(1)/$(1).odb $(TRIAL)/$(1)/$(1).def &: $(TRIAL)/$(1)/edits.txt flow/metal_eco.tcl flow/eco_wiring.tcl
	$$(call logged,$$(call TRIAL_ENV,$(1)) ECO_START=build/$(1)/final/$(1).odb ECO_EDITS=$$< \
	    $$(PNR_CMD) flow/metal_eco.tcl,$(TRIAL)/$(1)/logs/eco.log)

$(TRIAL)/$(1)/held_after.txt: $(TRIAL)/$(1)/$(1).def build/$(1)/final/$(1).def flow/held_wiring.tcl
	$$(call logged,$$(call TRIAL_ENV,$(1)) HELD_DEF=build/$(1)/final/$(1).def HELD_SHAPES=$(TRIAL)/$(1)/held_before.txt \
	    $$(PNR_CMD) flow/held_wiring.tcl,$(TRIAL)/$(1)/logs/held_before.log)
	$$(call logged,$$(call TRIAL_ENV,$(1)) HELD_DEF=$$< HELD_SHAPES=$$@ HELD_BEFORE=$(TRIAL)/$(1)/held_before.txt \
	    HELD_REPORT=$(TRIAL)/$(1)/held.txt $$(PNR_CMD) flow/held_wiring.tcl,$(TRIAL)/$(1)/logs/held.log)
	@tail -1 $(TRIAL)/$(1)/held.txt

$(TRIAL)/$(1)/frozen.txt: $(TRIAL)/$(1)/held_after.txt signoff/$(1)_trial.toml
	$$(SIGNOFF) run signoff/$(1)_trial.toml --only frozen --out build/signoff/trial_$(1) \
	    > $(TRIAL)/$(1)/logs/frozen.log 2>&1 || { tail -20 $(TRIAL)/$(1)/logs/frozen.log; exit 1; }
	@grep -E "^(PASS|FAIL|SIGNOFF)" $(TRIAL)/$(1)/logs/frozen.log | tee $$@
endef

$(eval $(call trial_level,mmtp_tile))
$(eval $(call trial_level,mmtp))

# ============================================================================
# Pictures for the documents
# ============================================================================
# Smaller copies of the final layouts, committed under doc/images.
.PHONY: images spare-pictures

images: $(TILE)/final/mmtp_tile.def $(TOP)/final/mmtp.def $(TILE)/views/mmtp_tile.lef
	$(call logged,PICTURE_WIDTH=1200 PICTURE_OUT=doc/images/mmtp_tile_final.png $(call PICTURE_CMD,mmtp_tile,$(TILE),final),$(TILE)/logs/picture_doc.log)
	$(call logged,PICTURE_WIDTH=1600 PICTURE_OUT=doc/images/mmtp_final.png $(call PICTURE_CMD,mmtp,$(TOP),final),$(TOP)/logs/picture_doc.log)

# Spare clusters of both levels over their floorplans
SPARE_PICTURE_CMD = $(PYTHON) checks/spare_picture.py --cell-lef $(CELL_LEFS) --tile-lef $(TILE)/views/mmtp_tile.lef \
    --sram-lef $(SRAM_LEF)

spare-pictures: $(TILE)/final/mmtp_tile.def $(TOP)/final/mmtp.def $(TILE)/views/mmtp_tile.lef checks/spare_picture.py
	$(call logged,$(SPARE_PICTURE_CMD) --def $(TILE)/final/mmtp_tile.def --width 1200 --out doc/images/mmtp_tile_spares.png,$(TILE)/logs/spare_picture.log)
	@tail -1 $(TILE)/logs/spare_picture.log
	$(call logged,$(SPARE_PICTURE_CMD) --def $(TOP)/final/mmtp.def --width 1600 --out doc/images/mmtp_spares.png,$(TOP)/logs/spare_picture.log)
	@tail -1 $(TOP)/logs/spare_picture.log

# ============================================================================
# Reports
# ============================================================================
# Records in runs/, written by the generators in checks/ with the commit and
# the state of the work tree they were made from. The records themselves are
# left out of that state, so that one written first does not mark the next.
.PHONY: reports road-loop-report latency-report

GENERATED_RECORDS := runs/road_loop.rst runs/latency.rst runs/signoff.csv
REPORT_COMMIT = $(shell git rev-parse --short HEAD)
REPORT_TREE   = $(if $(shell git diff --quiet HEAD -- . $(addprefix ':!',$(GENERATED_RECORDS)) || echo changed; \
                    git ls-files --others --exclude-standard),modified,clean)
REPORT_DATE   = $(shell date -u '+%Y-%m-%d %H:%M UTC')
REPORT_ARGS   = --commit $(REPORT_COMMIT) --tree $(REPORT_TREE) --date '$(REPORT_DATE)'

reports: road-loop-report latency-report

# ----------------------------------------------------------------------------
# Road loops
# ----------------------------------------------------------------------------
# Flat timing runs in a make of its own whose failure is ignored, so that a
# negative loop slack still reaches the record. Its old reports are removed
# first to avoid reading a stale one.
ROAD_LOOP_REPORTS := $(CHECKS)/flat_timing_SS.txt $(CHECKS)/flat_timing_FF.txt

road-loop-report:
	@rm -f $(ROAD_LOOP_REPORTS)
	-@$(MAKE) --no-print-directory -k flat-timing
	$(PYTHON) checks/road_loop_report.py --reports $(ROAD_LOOP_REPORTS) $(REPORT_ARGS) --out runs/road_loop.rst

# ----------------------------------------------------------------------------
# Latency
# ----------------------------------------------------------------------------
# Every run of the top's bench from RTL, three side by side with one thread
# each. A run keeps its exit status beside its log and never stops make, so
# that the record sees every run.
BENCH_CONFIG := signoff/mmtp.toml
BENCH_LOGS   := $(CHECKS)/bench
LATENCY_CMD  := $(PYTHON) checks/latency_report.py

BENCH_RUNS  = $(shell $(LATENCY_CMD) runs $(BENCH_CONFIG))
BENCH_FILES = $(shell $(LATENCY_CMD) files $(BENCH_CONFIG))
BENCH_TOP   = $(shell $(LATENCY_CMD) top $(BENCH_CONFIG))

latency-report:
	@rm -rf $(BENCH_LOGS)
	-@$(MAKE) --no-print-directory -k -j3 SIM_THREADS=1 $(foreach run,$(BENCH_RUNS),$(BENCH_LOGS)/$(run).log)
	$(LATENCY_CMD) report $(BENCH_CONFIG) --logs $(BENCH_LOGS) $(REPORT_ARGS) --out runs/latency.rst

$(BENCH_LOGS)/%.log:
	@mkdir -p $(@D)
	@echo "  $@"
	@$(call sim_rtl,$(BENCH_FILES),$(BENCH_TOP),1) $$($(LATENCY_CMD) plusargs $(BENCH_CONFIG) $*) \
	    > $@ 2>&1; echo $$? > $(@D)/$*.status

# ============================================================================
# Hand-off views
# ============================================================================
# GDS, LEF, Liberty at every corner, netlists with and without the physical
# cells, SPEF and stand-alone SDCs of both routed levels, checked together at
# the end. The tile's LEF and Liberty are the ones the top was built with.
# ASAP7 has one set of extraction rules, so each level has one SPEF, which
# serves every corner.
HANDOFF_MODES := func shift

.PHONY: handoff view-accuracy

handoff_views = $(addprefix $(HANDOFF)/$(1)/,$(1).gds $(1).lef $(1).v $(1)_physical.v $(1).spef \
    $(foreach corner,$(CORNERS),$(1)_$(corner).lib) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),$(1)_$(mode)_$(corner).sdc)))

VIEW_CMD = $(call LAYOUT_ENV,$(1),build/$(1)) VIEW_DIR=$(HANDOFF)/$(1) VIEW=$(2) $(PNR_CMD) flow/mmtp_abstract.tcl

handoff: $(call handoff_views,mmtp_tile) $(call handoff_views,mmtp) checks/handoff_views.py \
    $(HANDOFF)/mmtp_tile/mmtp_tile_spares.csv $(HANDOFF)/mmtp/mmtp_spares.csv
	$(PYTHON) checks/handoff_views.py --corners $(CORNERS) --modes $(HANDOFF_MODES) \
	    --level mmtp_tile $(HANDOFF)/mmtp_tile $(TILE)/final/mmtp_tile.def \
	    --level mmtp $(HANDOFF)/mmtp $(TOP)/final/mmtp.def

# The views of one level, from its design name and its other inputs. The
# SPEF is a product of the final stage, so it follows the database.
define handoff_level
$(HANDOFF)/$(1)/inputs.sha256: build/$(1)/final/$(1).odb $(2) flow/mmtp_abstract.tcl FORCE
	$$(call stamp)

$(HANDOFF)/$(1)/$(1).gds: build/$(1)/final/$(1).gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).spef: build/$(1)/final/$(1).odb
	@mkdir -p $$(@D)
	cp build/$(1)/final/$(1).spef $$@

$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_physical.v &: $(HANDOFF)/$(1)/inputs.sha256
	$$(call logged,$$(call VIEW_CMD,$(1),netlist),$(HANDOFF)/logs/$(1)_netlist.log)

$(HANDOFF)/$(1)/$(1)_%.sdc: $(HANDOFF)/$(1)/inputs.sha256
	$$(call logged,MODE=$$(word 1,$$(subst _, ,$$*)) CORNER=$$(word 2,$$(subst _, ,$$*)) \
	    $$(call VIEW_CMD,$(1),sdc),$(HANDOFF)/logs/$(1)_$$*.log)
endef

# The table of spare cells of each level, for an ECO that uses them
SPARE_TABLE_CMD = DESIGN=$(1) TILE_DIR=$(TILE) LAYOUT_DEF=$(2) TABLE_OUT=$(3) openroad -exit flow/spare_table.tcl

$(HANDOFF)/mmtp_tile/mmtp_tile_spares.csv: $(TILE)/final/mmtp_tile.def flow/spare_table.tcl flow/spares.tcl
	$(call logged,$(call SPARE_TABLE_CMD,mmtp_tile,$<,$@),$(HANDOFF)/logs/mmtp_tile_spares.log)

$(HANDOFF)/mmtp/mmtp_spares.csv: $(TOP)/final/mmtp.def $(TILE)/views/mmtp_tile.lef flow/spare_table.tcl flow/spares.tcl
	$(call logged,$(call SPARE_TABLE_CMD,mmtp,$<,$@),$(HANDOFF)/logs/mmtp_spares.log)

$(eval $(call handoff_level,mmtp_tile,$(TILE_FLOW) constraints/mmtp_tile_shift.sdc))
$(eval $(call handoff_level,mmtp,$(TILE_VIEWS) $(TOP_FLOW) constraints/mmtp_shift.sdc))

$(patsubst $(TILE)/views/%,$(HANDOFF)/mmtp_tile/%,$(TILE_VIEWS)): $(HANDOFF)/mmtp_tile/%: $(TILE)/views/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/mmtp/mmtp.lef: $(HANDOFF)/mmtp/inputs.sha256
	$(call logged,$(call VIEW_CMD,mmtp,lef),$(HANDOFF)/logs/mmtp_lef.log)

$(HANDOFF)/mmtp/mmtp_%.lib: $(HANDOFF)/mmtp/inputs.sha256
	$(call logged,$(call VIEW_CMD,mmtp,$*),$(HANDOFF)/logs/mmtp_$*.log)

# The chip keeps its floorplan, so the LEF of each level must keep the size
# and pins of release 1.2, whose tables checks/lef_pins.py wrote into
# tests/cases/release_1_2.
.PHONY: lef-check
lef-check: $(HANDOFF)/mmtp_tile/mmtp_tile.lef $(HANDOFF)/mmtp/mmtp.lef checks/lef_pins.py
	$(PYTHON) checks/lef_pins.py --lef $(HANDOFF)/mmtp_tile/mmtp_tile.lef --reference tests/cases/release_1_2/mmtp_tile_pins.txt
	$(PYTHON) checks/lef_pins.py --lef $(HANDOFF)/mmtp/mmtp.lef --reference tests/cases/release_1_2/mmtp_pins.txt

# ----------------------------------------------------------------------------
# View accuracy
# ----------------------------------------------------------------------------
# The top's Liberty and the tile's against flat timing of the routed top at
# SS and FF. Each part of a corner runs in a session of its own: the flat
# top in both modes, the top over the tile's views, and the top's own view.
VIEW_ACCURACY  := $(CHECKS)/view_accuracy
ACCURACY_PARTS := flat_func flat_shift tiles_func tiles_shift model_func model_shift

ACCURACY_CMD = PART=$(1) MODE=$(2) CORNER=$(3) HANDOFF=$(HANDOFF) FLAT_SPEF=$(FLAT_SPEF) OUT=$(4) \
    sta -no_init -no_splash -threads 1 -exit checks/view_accuracy.tcl

# The twelve sessions are single-threaded and run six at a time.
ACCURACY_JOBS := 6

view-accuracy:
	$(MAKE) --no-print-directory -j$(ACCURACY_JOBS) \
	    $(foreach corner,SS FF,$(foreach part,$(ACCURACY_PARTS),$(VIEW_ACCURACY)/$(part)_$(corner).txt))
	$(call logged,$(call ACCURACY_CMD,table,,,$(VIEW_ACCURACY)/view_accuracy.txt),$(VIEW_ACCURACY)/logs/table.log)
	@cat $(VIEW_ACCURACY)/view_accuracy.txt

$(VIEW_ACCURACY)/%.txt: $(call handoff_views,mmtp_tile) $(call handoff_views,mmtp) $(FLAT_SPEF) checks/view_accuracy.tcl
	$(call logged,$(call ACCURACY_CMD,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(word 3,$(subst _, ,$*)),$@),\
	    $(VIEW_ACCURACY)/logs/$*.log)
