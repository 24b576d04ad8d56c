# ============================================================================
# equiv.mk : eqcheck runs of the layout netlists
# ============================================================================
# Included by the Makefile after tools.mk.

EQUIV_SCRIPT  := tools/equiv.tcl
EQUIV_THREADS ?= 4

# Wall budgets in seconds. eqcheck's search depends on the budget: with 600 s
# the placed top ended without an answer (exit 2) after 526 s, and with 900 s
# or 1200 s the same job was proved in under 45 s. Keep both at 900 s or more.
EQUIV_BUDGET_TILE ?= 900
EQUIV_BUDGET_TOP  ?= 900

# $(call equiv_run,DESIGN,NETLIST,WORK_DIR,CLOCKS,BLACKBOXES,BUDGET,SUMMARY)
equiv_run = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) EQUIV_RTL="$(RTL)" \
    EQUIV_CLOCKS="$(4)" EQUIV_BLACKBOX="$(5)" EQUIV_BUDGET=$(6) \
    EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_SUMMARY=$(7) \
    tclsh $(EQUIV_SCRIPT) $(1) $(2) $(3)
