# Power ratios and SRAM enables

POWER_NETLIST ?= build/flow/final.v
POWER_SPEF ?= build/flow/final.spef
POWER_SDC ?= constraints/func.sdc
POWER_OUT ?= build/checks/power

# Runs judged as full load, idle and hold
POWER_FULL_RUN ?= workload
POWER_IDLE_RUN ?= idle
POWER_HOLD_RUN ?= hold

# Limits of the specification, in percent of full-load standard-cell power
POWER_IDLE_LIMIT_PCT := 15
POWER_HOLD_LIMIT_PCT := 70

# Typical corner, as the sign-off power check uses
POWER_MACROS := RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
POWER_LIB_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
POWER_LIBS := $(POWER_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(POWER_MACROS:%=$(POWER_LIB_DIR)/%_typ_1p20V_25C.lib)

# Testbench and the kit's simulation models
POWER_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_MODELS := $(POWER_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(POWER_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(POWER_MACROS:%=$(POWER_KIT)/sg13g2_sram/verilog/%.v) \
	$(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
POWER_BENCH := $(sort $(wildcard tb/*.sv))

POWER_RUN_NAMES := $(sort $(POWER_FULL_RUN) $(POWER_IDLE_RUN) $(POWER_HOLD_RUN))
POWER_SIM_DIR := $(POWER_OUT)/sim

.PHONY: power sram-enables unit-clocks FORCE
.DELETE_ON_ERROR:

FORCE:

# Inputs of the runs
# The list is rewritten only when a path changes, so that a new netlist or parasitics file reruns every step.
$(POWER_OUT)/inputs.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(POWER_NETLIST) $(POWER_SPEF) $(POWER_SDC) $(POWER_LIBS)" > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(POWER_SIM_DIR)/power_markers.sv: $(POWER_OUT)/inputs.txt $(POWER_NETLIST) design.json checks/power/markers.tcl
	@mkdir -p $(@D)
	tclsh checks/power/markers.tcl $(POWER_NETLIST) design.json $@

$(POWER_SIM_DIR)/files.f: $(POWER_SIM_DIR)/power_markers.sv $(POWER_NETLIST) $(POWER_BENCH)
	printf '%s\n' $(POWER_BENCH) $(POWER_NETLIST) $(POWER_MODELS) $< > $@

# Whole run on the netlist, with its markers and macro enables
$(POWER_RUN_NAMES:%=$(POWER_OUT)/%/markers.vcd): $(POWER_OUT)/%/markers.vcd: $(POWER_SIM_DIR)/files.f
	@mkdir -p $(@D)
	@echo "power: $*: gate-level run of $(POWER_NETLIST)"
	@$(call power_sim,$<,+test=$* +power_markers=$@.part) > $(@D)/run.log 2>&1 || \
	    { tail -5 $(@D)/run.log; echo "power: FAIL $*: the run does not pass on the netlist"; exit 1; }
	@test "$$(tail -n 1 $(@D)/run.log)" = "BENCH PASS" || \
	    { tail -5 $(@D)/run.log; echo "power: FAIL $*: the run does not end in BENCH PASS"; exit 1; }
	@mv -f $@.part $@
	@grep -h "^ *[0-9.]* ns $*:" $(@D)/run.log

$(foreach run,$(POWER_RUN_NAMES),$(eval $(POWER_OUT)/$(run)/markers.vcd: $(wildcard tests/cases/$(run)/*)))

# Steady window of each run
$(POWER_RUN_NAMES:%=$(POWER_OUT)/%/window.txt): $(POWER_OUT)/%/window.txt: $(POWER_OUT)/%/markers.vcd \
		checks/power/window.tcl checks/power/vcd.tcl
	@tclsh checks/power/window.tcl $* $< $@

# The same run again, with the design's activity over its window
# The run is cut at the window's end, so exit code 1 is expected, and the activity file's length is checked
# against the window when it is read.
$(POWER_RUN_NAMES:%=$(POWER_OUT)/%/nets.saif): $(POWER_OUT)/%/nets.saif: $(POWER_OUT)/%/window.txt
	@echo "power: $*: activity over the window"
	@rm -f $@.part
	@read from stop < $<; \
	    $(call power_sim,$(POWER_SIM_DIR)/files.f,+test=$* +power_markers=$(@D)/window.vcd) \
	    $(call power_activity,$@.part,$$from,$$stop) > $(@D)/window.log 2>&1; \
	    status=$$?; \
	    if [ $$status -gt 1 ] || [ ! -s $@.part ] || grep -q -e "BENCH FAIL" -e " ERROR " $(@D)/window.log; then \
	        tail -5 $(@D)/window.log; echo "power: FAIL $*: the window's run ended with code $$status"; exit 1; \
	    fi
	@mv -f $@.part $@

# Standard-cell power of each run
$(POWER_RUN_NAMES:%=$(POWER_OUT)/%/power.txt): $(POWER_OUT)/%/power.txt: $(POWER_OUT)/%/nets.saif \
		$(POWER_OUT)/inputs.txt $(POWER_SPEF) $(POWER_SDC) checks/power/power.tcl
	@rm -f $@
	@POWER_RUN=$* POWER_NETLIST=$(POWER_NETLIST) POWER_SPEF=$(POWER_SPEF) POWER_SDC=$(POWER_SDC) \
	    POWER_LIBS="$(POWER_LIBS)" POWER_NETS=$< POWER_WINDOW=$(@D)/window.txt POWER_DIR=$(@D) \
	    sta -no_splash -exit checks/power/power.tcl > $(@D)/power.log 2>&1; \
	    status=$$?; grep "^power:" $(@D)/power.log; \
	    test $$status -eq 0 -a -s $@ || { tail -3 $(@D)/power.log; echo "power: FAIL $*: no power"; exit 1; }

# Idle and hold against full load
POWER_RESULTS := $(POWER_OUT)/$(POWER_FULL_RUN)/power.txt $(POWER_OUT)/$(POWER_IDLE_RUN)/power.txt \
	$(POWER_OUT)/$(POWER_HOLD_RUN)/power.txt

power: $(POWER_RESULTS) checks/power/ratios.tcl checks/power/results.tcl
	tclsh checks/power/ratios.tcl $(POWER_RESULTS) $(POWER_IDLE_LIMIT_PCT) $(POWER_HOLD_LIMIT_PCT) $(POWER_OUT)/ratios.txt

# Macro enables in idle and hold
sram-enables: $(POWER_OUT)/$(POWER_IDLE_RUN)/markers.vcd $(POWER_OUT)/$(POWER_HOLD_RUN)/markers.vcd \
		checks/power/enables.tcl checks/power/vcd.tcl
	tclsh checks/power/enables.tcl idle $(POWER_IDLE_RUN) $(POWER_OUT)/$(POWER_IDLE_RUN)/markers.vcd \
	    hold $(POWER_HOLD_RUN) $(POWER_OUT)/$(POWER_HOLD_RUN)/markers.vcd

# Matcher clock over the idle and hold windows
unit-clocks: $(POWER_OUT)/$(POWER_IDLE_RUN)/window.txt $(POWER_OUT)/$(POWER_HOLD_RUN)/window.txt \
		checks/power/unit_clocks.tcl checks/power/vcd.tcl
	tclsh checks/power/unit_clocks.tcl idle $(POWER_OUT)/$(POWER_IDLE_RUN)/markers.vcd $(POWER_OUT)/$(POWER_IDLE_RUN)/window.txt \
	    hold $(POWER_OUT)/$(POWER_HOLD_RUN)/markers.vcd $(POWER_OUT)/$(POWER_HOLD_RUN)/window.txt
