# Tool commands for the top-level Makefile

THREADS ?= 4

# Synthesis: script, output folder, N_ENGINES, SDC, sources; then the summary lines of its log
SYNTH = gatesyn tools/synth.tcl
SYNTH_SUMMARY = grep -E '^(cells|registers|area|worst slack|total negative slack) '

# Layout: one script a stage, then a scan of its log
PNR_HOOKS := tools/layout_hooks.tcl
PNR = LAYOUT_HOOKS=$(PNR_HOOKS) laypnr -threads $(THREADS) -no_splash -exit
PNR_LOG = -log
PNR_CHECK_LOG = tools/check_log.sh
PNR_OVERFLOW = grep -E 'GRT-9010|GRT-9011'

# Equivalence: each unit against its RTL, the top's wiring, then the placed netlist against synthesis,
# $(call equiv_chain,REAL_WORK_FOLDER,PLACED_NETLIST,SOURCES)
equiv_chain = tools/eqcheck_chain.sh $(1) $(N_ENGINES) $(BUILD)/synth/sgc_top_units.v $(2) $(3)

# Simulation commands stand in their own include, so that a change there does not redo the layout,
# whose stages depend on this file.
include $(dir $(lastword $(MAKEFILE_LIST)))sim.mk
