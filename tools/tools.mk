# ============================================================================
# tools.mk : tool binaries and their command lines
# ============================================================================

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
POPPY   ?= poppy
EQCHECK ?= eqcheck

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The script reads its design from SYNTH_* in the environment.
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_CMD     = $(GATESYN) $(SYNTH_SCRIPT)

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
# A stage script runs in one session and exits with the first error. The
# hooks add laypnr's own commands at the flow's hook points.
PNR_HOOKS := tools/laypnr_hooks.tcl
PNR_CMD    = FLOW_HOOKS=$(PNR_HOOKS) $(LAYPNR) -exit

# ----------------------------------------------------------------------------
# Simulation and equivalence
# ----------------------------------------------------------------------------
SIM_CMD   = $(POPPY) sim
EQUIV_CMD = $(EQCHECK) --config
