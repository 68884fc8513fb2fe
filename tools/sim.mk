# Simulation commands for the project checks

# Four-state simulation
# Registers start unknown. The cells run from the kit's models without timing, and the memories from
# their functional views. $(FOUR_STATE_SIM) FILE_LIST PLUSARGS
FOUR_STATE_SIM = poppy sim -nospecify -DFUNCTIONAL --threads 1 --top four_state_tb -f

# Power simulation
# Gate-level runs of a routed netlist with the kit's cell models and no timing, with the marker module as a
# second top. power_activity writes the design's activity from a start to a stop time in picoseconds, at
# which the run is cut and exits with code 1.
power_sim = poppy sim -nospecify -DFUNCTIONAL --threads 1 -f $(1) --top sgc_tb --top power_markers $(2)
power_activity = --activity $(1) --activity-scope sgc_tb.dut --activity-from $(2) -timeout $(3)
