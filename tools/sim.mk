# ============================================================================
# sim.mk : poppy command lines of the project's checks
# ============================================================================
# Included by the Makefile after tools.mk.

SIM_THREADS ?= 4

# ----------------------------------------------------------------------------
# RTL runs
# ----------------------------------------------------------------------------
# $(call sim_rtl,FILES,TOP,SEED): four states, every register starting at x.
# The build takes as many threads as the run, so that runs side by side keep
# to their share of the machine.
# The package has no timescale of its own, so one is given for all files.
sim_rtl = $(SIM_CMD) --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
    $(1) --top $(2) --seed $(3)

# ----------------------------------------------------------------------------
# Netlist runs
# ----------------------------------------------------------------------------
# $(call sim_netlist,FILE_LIST,FILES,TOP,DEFINES,PLUSARGS): the kit's cell
# models with their specify blocks off. Their delays and limits are all zero,
# and these runs judge function alone.
sim_netlist = $(SIM_CMD) -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
    -f $(1) $(2) $(addprefix -D,$(4)) --top $(3) --seed 1 $(5)
