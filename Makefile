# Ouarzazate-SGC build

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
include tools/tools.mk

BUILD := build/flow
SIGNOFF_OUT := build/signoff
RTL := $(sort $(wildcard rtl/*.v))
N_ENGINES ?= $(shell sed -n 's/^ *parameter *N_ENGINES *= *\([0-9]*\).*/\1/p' rtl/sgc_top.v)
SDC := constraints/func.sdc
NETLIST := $(BUILD)/synth/sgc_top.v
LAYOUT_ENV := NETLIST=$(NETLIST) SDC=constraints/flow.sdc OUT_DIR=$(BUILD)
# The sign-off command's own thread count, apart from the layout stages', whose results follow theirs
SIGNOFF_THREADS ?= $(THREADS)
# Extra options of the sign-off command, such as --record, which renews runs/signoff.csv
SIGNOFF_FLAGS ?=
SIGNOFF := signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) signoff/sgc.toml

.PHONY: picture cases reset-fanin mutants coverage all synth engines floorplan place cts global-route scan-shift scan-shift-final route gds eco equivalence early check-floorplan spare-clocks metal-eco compare-cells compare-masks metal-eco-trial bench ci signoff views clean
.DELETE_ON_ERROR:

all: global-route scan-shift

# Content stamps
# Each stage depends on a stamp that holds the checksums of its inputs and of the stamp before it. The
# stamp is rewritten only when that list changes, so a stage reruns when an input's content changes and
# never for a new date alone, as after a checkout.
STAMPS := $(BUILD)/stamps
define write_stamp
	@mkdir -p $(@D)
	@{ echo "$(1)"; sha256sum $(filter-out FORCE,$^); } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef
LAYOUT_COMMON := constraints/func.sdc constraints/flow.sdc flow/settings.tcl flow/setup.tcl tools/tools.mk $(PNR_HOOKS)

.PHONY: FORCE
FORCE:

$(STAMPS)/synth.sha256: $(RTL) tools/synth.tcl tools/tools.mk $(SDC) FORCE
	@test -n "$(RTL)" || { echo "synth: rtl/ holds no Verilog"; exit 1; }
	$(call write_stamp,N_ENGINES=$(N_ENGINES))

$(STAMPS)/floorplan.sha256: $(STAMPS)/synth.sha256 $(LAYOUT_COMMON) flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl flow/pins.tcl FORCE
	$(call write_stamp,floorplan)

$(STAMPS)/place.sha256: $(STAMPS)/floorplan.sha256 $(LAYOUT_COMMON) flow/place.tcl flow/scan_chains.tcl flow/buffer_tree.tcl flow/reset_trees.tcl flow/spares.tcl flow/spare_rules.tcl flow/regions.tcl FORCE
	$(call write_stamp,place)

$(STAMPS)/cts.sha256: $(STAMPS)/place.sha256 $(LAYOUT_COMMON) flow/cts.tcl FORCE
	$(call write_stamp,cts)

$(STAMPS)/global_route.sha256: $(STAMPS)/cts.sha256 $(LAYOUT_COMMON) flow/global_route.tcl FORCE
	$(call write_stamp,global_route)

$(STAMPS)/route.sha256: $(STAMPS)/global_route.sha256 $(LAYOUT_COMMON) flow/detail_route.tcl flow/extract.tcl flow/reroute.tcl FORCE
	$(call write_stamp,route)

$(STAMPS)/eco.sha256: $(STAMPS)/route.sha256 $(LAYOUT_COMMON) flow/eco.tcl flow/extract.tcl flow/reroute.tcl FORCE
	$(call write_stamp,eco)

SCAN_SHIFT_FILES := tests/scan/scan_shift_tb.v tests/scan/sg13g2_slgcp_1.v tests/scan/run_scan_shift.sh

$(STAMPS)/scan_shift.sha256: $(STAMPS)/place.sha256 $(SCAN_SHIFT_FILES) FORCE
	$(call write_stamp,scan_shift)

# Synthesis
synth: $(NETLIST)

$(NETLIST): $(STAMPS)/synth.sha256
	mkdir -p $(BUILD)/synth
	$(SYNTH) $(BUILD)/synth $(N_ENGINES) $(SDC) $(RTL) > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(BUILD)/synth/synth.log

# Cell counts across the engine range
engines:
	@for count in 4 8 12; do \
	    mkdir -p $(BUILD)/synth_n$$count; \
	    $(SYNTH) $(BUILD)/synth_n$$count $$count $(SDC) $(RTL) > $(BUILD)/synth_n$$count/synth.log 2>&1 || exit 1; \
	    echo "N_ENGINES=$$count: $$($(SYNTH_SUMMARY) $(BUILD)/synth_n$$count/synth.log | tr '\n' ' ')"; \
	done

# Floorplan, scan swap, power grid and pins
floorplan: $(BUILD)/floorplan.odb

$(BUILD)/floorplan.odb: $(STAMPS)/floorplan.sha256 $(NETLIST)
	$(LAYOUT_ENV) $(PNR) $(PNR_LOG) $(BUILD)/floorplan.log flow/floorplan.tcl > /dev/null
	$(PNR_CHECK_LOG) $(BUILD)/floorplan.log

# Global placement and scan stitching
place: $(BUILD)/place.def

$(BUILD)/place.def: $(STAMPS)/place.sha256 $(BUILD)/floorplan.odb
	$(LAYOUT_ENV) $(PNR) $(PNR_LOG) $(BUILD)/place.log flow/place.tcl > /dev/null
	$(PNR_CHECK_LOG) $(BUILD)/place.log
	grep -E '^(place|scan|resets|spares): ' $(BUILD)/place.log

# Clock trees and timing repair at both corners
cts: $(BUILD)/cts.def

$(BUILD)/cts.def: $(STAMPS)/cts.sha256 $(BUILD)/place.def
	$(LAYOUT_ENV) $(PNR) $(PNR_LOG) $(BUILD)/cts.log flow/cts.tcl > /dev/null
	$(PNR_CHECK_LOG) $(BUILD)/cts.log
	grep -E '^cts: ' $(BUILD)/cts.log

# Global routing
global-route: $(BUILD)/global_route.def

$(BUILD)/global_route.def: $(STAMPS)/global_route.sha256 $(BUILD)/cts.def
	$(LAYOUT_ENV) $(PNR) $(PNR_LOG) $(BUILD)/global_route.log flow/global_route.tcl > /dev/null
	$(PNR_CHECK_LOG) $(BUILD)/global_route.log
	grep -E '^global_route: ' $(BUILD)/global_route.log
	$(PNR_OVERFLOW) $(BUILD)/global_route.log

# Detailed routing, antenna repair and fill
# The route stage runs on 8 threads and the ECO stage on 4, the other layout stages on the tool layer's
# default.
route: $(BUILD)/routed.def

$(BUILD)/routed.def: private THREADS = 8
$(BUILD)/routed.def: $(STAMPS)/route.sha256 $(BUILD)/global_route.def
	$(LAYOUT_ENV) $(PNR) $(PNR_LOG) $(BUILD)/route.log flow/detail_route.tcl > /dev/null
	$(PNR_CHECK_LOG) $(BUILD)/route.log
	grep -E '^route: ' $(BUILD)/route.log

# ECO round on the routed layout
# The stage times the routed layout on its extracted wires at both corners and repairs what misses,
# then legalizes and routes only what changed. With nothing to repair, final.* are copies of routed.*.
eco: $(BUILD)/final.def

$(BUILD)/final.def: private THREADS = 4
$(BUILD)/final.def: $(STAMPS)/eco.sha256 $(BUILD)/routed.def
	$(LAYOUT_ENV) $(PNR) $(PNR_LOG) $(BUILD)/eco.log flow/eco.tcl > /dev/null
	$(PNR_CHECK_LOG) $(BUILD)/eco.log
	grep -E '^eco: ' $(BUILD)/eco.log

# Files written beside the stage targets
$(BUILD)/routed.odb $(BUILD)/routed.v $(BUILD)/routed.spef: $(BUILD)/routed.def ;
$(BUILD)/final.odb $(BUILD)/final.v $(BUILD)/final.spef: $(BUILD)/final.def ;
$(BUILD)/scan_chains_cts.txt: $(BUILD)/cts.def ;

# GDS with the kit's cells and macros
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_2048x64_c2_bm_bist.gds \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds
GDS_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(PLATFORM_DIR)/lef/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
PYTHON_EXE ?= python3

gds: $(BUILD)/final.gds

$(BUILD)/final.gds: $(BUILD)/final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(BUILD)/final.def $@ sgc_top $(PLATFORM_DIR)/sg13g2.map $(GDS_LEF) -- $(KIT_GDS)

# Scan shift through every chain of the placed netlist
scan-shift: $(BUILD)/scan_shift/result.txt

$(BUILD)/scan_shift/result.txt: $(STAMPS)/scan_shift.sha256 $(BUILD)/place.def
	tests/scan/run_scan_shift.sh $(BUILD)/place.v $(BUILD)/scan_chains.txt $(BUILD)/scan_shift

# Final layout, after the ECO stage, that the final checks and the views read
# Set ROUTED to a folder with copies of final.odb, final.v, final.spef, final.gds and scan_chains_cts.txt
# to take them from an earlier run.
ROUTED ?= $(BUILD)

# Scan shift through every chain of the routed netlist, in the order that the clock tree stage left
scan-shift-final: $(ROUTED)/scan_shift_final/result.txt

$(ROUTED)/stamps/scan_shift_final.sha256: $(SCAN_SHIFT_FILES) FORCE
	$(call write_stamp,scan_shift_final)

$(ROUTED)/scan_shift_final/result.txt: $(ROUTED)/stamps/scan_shift_final.sha256 $(ROUTED)/final.v $(ROUTED)/scan_chains_cts.txt
	tests/scan/run_scan_shift.sh $(ROUTED)/final.v $(ROUTED)/scan_chains_cts.txt $(ROUTED)/scan_shift_final

# Equivalence of the placed netlist with the RTL
# The prover refuses paths through a link, so it runs in the real build folder.
equivalence: $(BUILD)/place.def
	mkdir -p $(BUILD)/equivalence
	$(call equiv_chain,$$(realpath $(BUILD))/equivalence,$(BUILD)/place.v,$(RTL))

# Constraints and taps on the placed layout
early: $(BUILD)/place.def
	$(SIGNOFF) --early $(BUILD)/place.def --out $(SIGNOFF_OUT)/early

# Floorplan and scan targets on the placed layout
check-floorplan: $(BUILD)/place.def
	CHECK_DB=$(BUILD)/place.odb SDC=constraints/flow.sdc $(PNR) $(PNR_LOG) $(BUILD)/check_floorplan.log flow/check_floorplan.tcl > /dev/null; \
	    status=$$?; grep -E '^(ok|FAIL|     |region|check_floorplan)' $(BUILD)/check_floorplan.log; exit $$status

# Spare clock reach after the clock trees and on the final layout
spare-clocks: $(BUILD)/final.def
	status=0; for stage in cts final; do \
	    CHECK_DB=$(BUILD)/$$stage.odb CHECK_REPORT=$(BUILD)/spare_clocks_$$stage.txt SDC=constraints/flow.sdc \
	        $(PNR) $(PNR_LOG) $(BUILD)/spare_clocks_$$stage.log flow/check_spare_clocks.tcl > /dev/null || status=1; \
	    echo "spare-clocks: $$stage"; grep -E '^(ok|FAIL|     |Error)' $(BUILD)/spare_clocks_$$stage.log; \
	done; exit $$status

# Metal-only revision of the final layout
# ECO_CHANGE names the script of the change, which flow/metal_eco.tcl runs after it has loaded the final
# database with its spare lookup and connection log. The revised layout goes to ECO_BUILD.
ECO_BUILD ?= build/eco
ECO_CHANGE ?=

metal-eco: $(ECO_BUILD)/final.gds

$(ECO_BUILD)/final.def: private THREADS = 8
$(ECO_BUILD)/final.def: $(BUILD)/final.def $(ECO_CHANGE) flow/metal_eco.tcl flow/extract.tcl flow/reroute.tcl
	@test -n "$(ECO_CHANGE)" || { echo "metal-eco: ECO_CHANGE must name the change script"; exit 1; }
	mkdir -p $(ECO_BUILD)
	START_DIR=$(BUILD) OUT_DIR=$(ECO_BUILD) ECO_CHANGE=$(ECO_CHANGE) SDC=constraints/flow.sdc \
	    $(PNR) $(PNR_LOG) $(ECO_BUILD)/eco.log flow/metal_eco.tcl > /dev/null
	$(PNR_CHECK_LOG) $(ECO_BUILD)/eco.log
	grep -E '^eco: ' $(ECO_BUILD)/eco.log

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py $< $@ sgc_top $(PLATFORM_DIR)/sg13g2.map $(GDS_LEF) -- $(KIT_GDS)

# Cells of the revision against the release: none added, removed, resized or moved
compare-cells: $(ECO_BUILD)/final.def
	python3 checks/compare_cells.py $(BUILD)/final.def $(ECO_BUILD)/final.def

# Masks that the revision changes, layer by layer; a base layer may not change
compare-masks: $(ECO_BUILD)/final.gds $(BUILD)/final.gds
	$(PYTHON_EXE) checks/compare_masks.py $(BUILD)/final.gds $(ECO_BUILD)/final.gds \
	    $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp --threads $(THREADS) --report $(ECO_BUILD)/masks.txt

# Trial revision on the final layout
# A revision byte of 0x52 and two spare flops, one on a clock tap, must give a layout that differs in
# metal alone and that the router finishes clean.
metal-eco-trial:
	$(MAKE) --no-print-directory compare-cells compare-masks ECO_CHANGE=tests/metal_eco/trial.tcl ECO_BUILD=build/eco-trial
	grep -q '^eco: 0 router violations' build/eco-trial/eco.log || { echo "metal-eco-trial: the router left violations"; exit 1; }
	grep -q 'takes the clock tap' build/eco-trial/eco.log || { echo "metal-eco-trial: no flop took a clock tap"; exit 1; }

# Layout picture drawn by OpenROAD, of the routed design unless PICTURE_DEF names another
PICTURE_DEF ?= $(BUILD)/final.def
PICTURE_PNG ?= doc/images/routed.png

picture: $(PICTURE_DEF) flow/picture.tcl
	mkdir -p $(dir $(PICTURE_PNG)) $(BUILD)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PICTURE_DEF) PICTURE_PNG=$(PICTURE_PNG) PICTURE_WIDTH=1200 \
	    openroad -exit -no_init flow/picture.tcl > $(BUILD)/picture.log 2>&1 || { tail -5 $(BUILD)/picture.log; exit 1; }
	test -s $(PICTURE_PNG)

# Regenerate the testbench cases from the reference model
cases:
	python3 model/make_cases.py

# Design description and testbench on the RTL
bench:
	$(SIGNOFF) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

# Line, branch and toggle coverage of the testbench on the RTL
coverage:
	$(SIGNOFF) --only coverage --out $(SIGNOFF_OUT)/coverage

# Registers that sample a register of another reset asserted between clock edges
reset-fanin:
	tests/resets/run_reset_fanin.sh rtl $(BUILD)/reset_fanin

# Mutants of the RTL against the testbench
# They run one bench build per core, since each mutant's runs are short.
mutants:
	signoff run -j $(shell nproc) signoff/sgc.toml --only mutants --out $(SIGNOFF_OUT)/mutants

ci: bench reset-fanin mutants coverage place equivalence early check-floorplan scan-shift

# Project checks on the final layout
-include checks/power.mk checks/structure.mk
SIGNOFF_CHECKS := scan-shift-final power sram-enables unit-clocks gating four-state regions spare-clocks metal-eco-trial wells

# Whole sign-off
# Every stage is brought up to date. The project's own checks that read only the layout run while the
# sign-off command works, and the well check, which reads its DRC markers, runs after it. Each check runs
# even after another has failed. A failing check that signoff/pending lists under its target name counts
# as a listed miss, and a check without a target fails.
SIGNOFF_AFTER := wells
SIGNOFF_BESIDE := $(filter-out $(SIGNOFF_AFTER),$(SIGNOFF_CHECKS))

signoff: private SHELL := /bin/bash
signoff: private .SHELLFLAGS := -o pipefail -c
signoff: gds
	@mkdir -p $(SIGNOFF_OUT)/checks; \
	failed=""; listed=""; \
	run_check() { \
	    local check=$$1 log=$(SIGNOFF_OUT)/checks/$$1.log start=$$SECONDS; \
	    echo "signoff: == $$check"; \
	    if $(MAKE) --no-print-directory $$check > $$log 2>&1; then \
	        echo "signoff: $$check passed in $$((SECONDS - start)) s"; \
	    elif grep -q "No rule to make target '$$check'" $$log; then \
	        echo "signoff: $$check FAILED, since no make target of that name exists"; failed="$$failed $$check"; \
	    elif grep -Eq "^$$check[[:space:]]" signoff/pending; then \
	        echo "signoff: $$check failed in $$((SECONDS - start)) s, a miss listed in signoff/pending"; listed="$$listed $$check"; \
	    else \
	        tail -5 $$log; echo "signoff: $$check FAILED in $$((SECONDS - start)) s"; failed="$$failed $$check"; \
	    fi; \
	}; \
	start=$$SECONDS; \
	echo "signoff: == sign-off of sgc, log in $(SIGNOFF_OUT)/full.log"; \
	$(SIGNOFF) --out $(SIGNOFF_OUT)/full > $(SIGNOFF_OUT)/full.log 2>&1 & signoff_job=$$!; \
	for check in $(SIGNOFF_BESIDE); do run_check $$check; done; \
	if wait $$signoff_job; then \
	    echo "signoff: sign-off of sgc ended in $$((SECONDS - start)) s with $$(tail -1 $(SIGNOFF_OUT)/full.log)"; \
	else \
	    tail -5 $(SIGNOFF_OUT)/full.log; echo "signoff: sign-off of sgc FAILED in $$((SECONDS - start)) s"; failed="$$failed sign-off"; \
	fi; \
	for check in $(SIGNOFF_AFTER); do run_check $$check; done; \
	[ -z "$$listed" ] || echo "signoff: listed misses:$$listed"; \
	[ -z "$$failed" ] || { echo "signoff: FAILED:$$failed"; exit 1; }; \
	echo "signoff: every check passed or is a listed miss"

# Hand-off views
# Each view is checked once it is written: OpenROAD reads it back beside the routed netlist, and its
# pins must match the netlist's ports. The constraints of each mode must then give sign-off's slack at
# every corner, the abstract must match the routed DEF, and the timing models must match flat timing or
# be pessimistic.
VIEWS ?= build/views
VIEW_CORNERS := slow typ fast
VIEW_MODES := func capture shift
VIEW_PAIRS := $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(mode)_%))
VIEW_SPEFS := $(VIEW_CORNERS:%=$(VIEWS)/sgc_top_%.spef)
VIEW_SDCS := $(VIEW_MODES:%=$(VIEWS)/sgc_top_%.sdc)
VIEW_FILES := $(VIEWS)/sgc_top.gds $(VIEWS)/sgc_top.lef $(VIEWS)/sgc_top.v $(VIEW_SDCS) \
	$(VIEW_CORNERS:%=$(VIEWS)/sgc_top_%.lib) $(VIEW_SPEFS)
VIEW_CHECKS := $(VIEWS)/checks/readback.txt $(VIEWS)/checks/lef.txt $(VIEWS)/checks/models.txt
CLOCK_CORNERS := slow fast
VIEW_CLOCKS := $(CLOCK_CORNERS:%=$(VIEWS)/sgc_top_clocks_%.txt)
VIEW_RESETS := $(VIEWS)/sgc_top_resets.txt
# The layout tool's own options for the timing-model sessions
MODEL_HOOKS := tools/model_hooks.tcl
VIEW_SCRIPTS := flow/views.tcl flow/view_setup.tcl flow/check_views.tcl flow/extract_views.tcl flow/extract.tcl \
	flow/clock_arrivals.tcl flow/handoff_sdc.tcl flow/readback_sdc.tcl flow/compare_signoff.tcl \
	flow/check_lef.tcl flow/compare_models.tcl flow/reset_budgets.tcl $(MODEL_HOOKS)
VIEWS_STAMP := $(VIEWS)/stamps/views.sha256
VIEW_POWER_RUNS := workload idle hold
VIEW_POWER := $(VIEWS)/sgc_top_power.txt $(VIEW_POWER_RUNS:%=$(VIEWS)/sgc_top_%.saif)
SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/full/report.json

views: $(VIEW_FILES) $(VIEW_CHECKS) $(VIEW_POWER) $(VIEW_CLOCKS) $(VIEW_RESETS)
	@echo "views: $(VIEWS) holds $(notdir $(VIEW_FILES) $(VIEW_POWER) $(VIEW_CLOCKS) $(VIEW_RESETS))"

$(VIEWS_STAMP): $(VIEW_SCRIPTS) flow/clock_report.tcl flow/settings.tcl $(VIEW_MODES:%=constraints/%.sdc) tools/tools.mk FORCE
	$(call write_stamp,views of $(ROUTED))
	@mkdir -p $(VIEWS)/logs $(VIEWS)/sdc $(VIEWS)/checks

# $(call view_session,SCRIPT,LOG) runs OpenROAD on a script, with its settings in the environment
view_session = openroad -exit -no_init -threads $(THREADS) $(1) > $(2) 2>&1 || { grep -E '^[a-z_]+: |Error' $(2) | tail -20; exit 1; }

# $(call check_view,KIND,FILE)
check_view = CHECK_VIEW=$(1) CHECK_FILE=$(2) CHECK_NETLIST=$(VIEWS)/sgc_top.v \
	$(call view_session,flow/check_views.tcl,$(VIEWS)/logs/check_$(notdir $(2)).log); \
	grep '^views: ' $(VIEWS)/logs/check_$(notdir $(2)).log

# Mode and corner of a stem such as func_slow
view_mode = $(word 1,$(subst _, ,$(1)))
view_corner = $(word 2,$(subst _, ,$(1)))

# Layout
GDS_TOP_CELLS = $(PYTHON_EXE) -c 'import sys, klayout.db; layout = klayout.db.Layout(); layout.read(sys.argv[1]); \
	print(" ".join(cell.name for cell in layout.top_cells()))'

$(VIEWS)/sgc_top.gds: $(VIEWS_STAMP) $(ROUTED)/final.gds
	cp $(ROUTED)/final.gds $@
	tops=$$($(GDS_TOP_CELLS) $@) && echo "views: $@ has the top cells $$tops"; \
	    test "$$tops" = sgc_top || { echo "views: $@ must have sgc_top as its only top cell"; exit 1; }

# Routed netlist
$(VIEWS)/sgc_top.v: $(VIEWS_STAMP) $(ROUTED)/final.v
	cp $(ROUTED)/final.v $@
	$(call check_view,netlist,$@)

# Parasitics at each corner
# They are extracted as sign-off extracts them: OpenROAD's extractor on the routed DEF, with the kit's
# rules and the routing stage's cut resistances. The layout tool's own extraction of run 18 left hold
# slack at the fast corner 7% away from sign-off's. The slow and fast corners take the typical file with
# its capacitance scaled by 1.12 and 0.88, the spread of the kit's other rule sets, as sign-off does.
# The date line is cleared, so that a rebuild gives the same file.
VIEW_CAPACITANCE_slow := 1.12
VIEW_CAPACITANCE_fast := 0.88

$(VIEWS)/sgc_top_typ.spef: $(VIEWS_STAMP) $(ROUTED)/final.def $(VIEWS)/sgc_top.v
	VIEW_DEF=$(ROUTED)/final.def VIEW_OUT=$@.raw $(call view_session,flow/extract_views.tcl,$(VIEWS)/logs/extract.log)
	sed '0,/^\*DATE .*/s//*DATE ""/' $@.raw > $@
	rm $@.raw
	$(call check_view,spef,$@)

$(VIEWS)/sgc_top_slow.spef $(VIEWS)/sgc_top_fast.spef: $(VIEWS)/sgc_top_%.spef: $(VIEWS)/sgc_top_typ.spef
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(VIEW_CAPACITANCE_$*) PF/' $< > $@
	head -20 $@ | grep -qx '\*C_UNIT $(VIEW_CAPACITANCE_$*) PF' || { echo "views: $@ lacks a capacitance unit of $(VIEW_CAPACITANCE_$*) pF"; exit 1; }
	$(call check_view,spef,$@)

# Clock insertion delay and skew of each tree, one session a corner
$(ROUTED)/final_slow.spef $(ROUTED)/final_fast.spef: $(ROUTED)/final.def ;

$(VIEWS)/sgc_top_clocks_%.txt: $(VIEWS_STAMP) $(ROUTED)/final.def $(ROUTED)/final_%.spef flow/clock_report.tcl
	CLOCK_CORNER=$* CLOCK_DEF=$(ROUTED)/final.def CLOCK_SPEF=$(ROUTED)/final_$*.spef CLOCK_SDC=$(SDC) CLOCK_OUT=$@ \
	    openroad -exit -no_init -threads 2 flow/clock_report.tcl > $(VIEWS)/logs/clocks_$*.log 2>&1 \
	    || { grep -E '^clocks: |Error' $(VIEWS)/logs/clocks_$*.log; exit 1; }
	grep '^clocks: ' $(VIEWS)/logs/clocks_$*.log

# Clock arrivals behind the port budgets, one session a mode and corner
# Each session reads the mode's own constraints with sign-off's helpers, as sign-off does.
VIEW_ARRIVALS := $(VIEW_PAIRS:%=$(VIEWS)/sdc/%.arrivals)

$(VIEW_ARRIVALS): $(VIEWS)/sdc/%.arrivals: $(VIEWS_STAMP) $(VIEW_SPEFS) $(VIEWS)/sgc_top.v
	VIEW_MODE=$(call view_mode,$*) VIEW_CORNER=$(call view_corner,$*) VIEW_NETLIST=$(VIEWS)/sgc_top.v \
	    VIEW_SPEF=$(VIEWS)/sgc_top_$(call view_corner,$*).spef VIEW_OUT=$@ \
	    $(call view_session,flow/clock_arrivals.tcl,$(VIEWS)/logs/arrivals_$*.log)
	grep '^arrivals: ' $(VIEWS)/logs/arrivals_$*.log

# Constraints of each mode, with plain numbers for each corner
# They keep the board's driving cell, so that they time the block as sign-off does.
$(VIEW_SDCS): $(VIEWS)/sgc_top_%.sdc: constraints/%.sdc $(VIEW_ARRIVALS) $(VIEWS)/sgc_top.v
	tclsh flow/handoff_sdc.tcl $< $@ keep $(foreach corner,$(VIEW_CORNERS),$(corner) $(VIEWS)/sdc/$*_$(corner).arrivals)
	$(call check_view,sdc,$@)

# Constraints of the timing models
# The functional mode's, without the board's driving cell, which the models would count into every arc.
$(VIEWS)/sgc_top_model.sdc: constraints/func.sdc $(VIEW_ARRIVALS) $(VIEWS)/sgc_top.v
	tclsh flow/handoff_sdc.tcl $< $@ drop $(foreach corner,$(VIEW_CORNERS),$(corner) $(VIEWS)/sdc/func_$(corner).arrivals)
	$(call check_view,model_sdc,$@)

# Read-back of each mode's constraints at each corner
VIEW_READBACKS := $(VIEW_PAIRS:%=$(VIEWS)/sdc/%.readback)

$(VIEW_READBACKS): $(VIEWS)/sdc/%.readback: $(VIEW_SDCS) $(VIEW_SPEFS) $(VIEWS)/sgc_top.v
	VIEW_MODE=$(call view_mode,$*) VIEW_CORNER=$(call view_corner,$*) VIEW_NETLIST=$(VIEWS)/sgc_top.v \
	    VIEW_SPEF=$(VIEWS)/sgc_top_$(call view_corner,$*).spef VIEW_SDC=$(VIEWS)/sgc_top_$(call view_mode,$*).sdc \
	    VIEW_OUT=$@ $(call view_session,flow/readback_sdc.tcl,$(VIEWS)/logs/readback_$*.log)
	grep '^readback: ' $(VIEWS)/logs/readback_$*.log

# Read-back slack within 2% of sign-off's
$(VIEWS)/checks/readback.txt: $(VIEW_READBACKS) $(ROUTED)/final.def
	tclsh flow/compare_signoff.tcl $(SIGNOFF_REPORT) $(ROUTED)/final.def 2 $@ $(VIEW_READBACKS)

# What the block leaves of each reset port's bound, at the slow corner
$(VIEW_RESETS): $(VIEWS)/sgc_top_func.sdc $(VIEWS)/sgc_top_slow.spef $(VIEWS)/sgc_top.v
	VIEW_NETLIST=$(VIEWS)/sgc_top.v VIEW_SPEF=$(VIEWS)/sgc_top_slow.spef VIEW_SDC=$(VIEWS)/sgc_top_func.sdc VIEW_OUT=$@ \
	    $(call view_session,flow/reset_budgets.tcl,$(VIEWS)/logs/resets.log)
	cat $@

# Abstract
$(VIEWS)/sgc_top.lef: $(VIEWS_STAMP) $(ROUTED)/final.odb $(VIEWS)/sgc_top.v
	VIEW=lef VIEW_DB=$(ROUTED)/final.odb VIEW_OUT=$@ $(PNR) $(PNR_LOG) $(VIEWS)/logs/lef.log flow/views.tcl > /dev/null \
	    || { tail -5 $(VIEWS)/logs/lef.log; exit 1; }
	$(call check_view,lef,$@)

# Abstract against the routed DEF
$(VIEWS)/checks/lef.txt: $(VIEWS)/sgc_top.lef $(ROUTED)/final.def
	CHECK_LEF=$(VIEWS)/sgc_top.lef CHECK_DEF=$(ROUTED)/final.def CHECK_OUT=$@ \
	    $(call view_session,flow/check_lef.tcl,$(VIEWS)/logs/check_lef.log)
	cat $@

# Timing model at each corner, one session a corner
$(VIEWS)/sgc_top_%.lib: $(VIEWS_STAMP) $(VIEWS)/sgc_top_%.spef $(VIEWS)/sgc_top_model.sdc $(VIEWS)/sgc_top.v
	VIEW=$* VIEW_NETLIST=$(VIEWS)/sgc_top.v VIEW_SPEF=$(VIEWS)/sgc_top_$*.spef VIEW_SDC=$(VIEWS)/sgc_top_model.sdc \
	    MODEL_HOOKS=$(MODEL_HOOKS) VIEW_OUT=$@ $(PNR) $(PNR_LOG) $(VIEWS)/logs/$*.log flow/views.tcl > /dev/null || { tail -5 $(VIEWS)/logs/$*.log; exit 1; }
	$(PNR_CHECK_LOG) $(VIEWS)/logs/$*.log
	grep '^views: ' $(VIEWS)/logs/$*.log
	$(call check_view,lib,$@)

# Timing models against flat timing of the same port paths, within 5%
$(VIEW_CORNERS:%=$(VIEWS)/sdc/%.flat): $(VIEWS)/sdc/%.flat: $(VIEWS)/sgc_top_model.sdc $(VIEWS)/sgc_top_%.spef $(VIEWS)/sgc_top.v
	VIEW_SIDE=flat VIEW_CORNER=$* VIEW_NETLIST=$(VIEWS)/sgc_top.v VIEW_SPEF=$(VIEWS)/sgc_top_$*.spef \
	    VIEW_SDC=$(VIEWS)/sgc_top_model.sdc VIEW_OUT=$@ $(call view_session,flow/compare_models.tcl,$(VIEWS)/logs/flat_$*.log)

$(VIEW_CORNERS:%=$(VIEWS)/sdc/%.models): $(VIEWS)/sdc/%.models: $(VIEWS)/sdc/%.flat $(VIEWS)/sgc_top_%.lib $(VIEWS)/sgc_top.lef
	VIEW_SIDE=model VIEW_CORNER=$* VIEW_LIB=$(VIEWS)/sgc_top_$*.lib VIEW_LEF=$(VIEWS)/sgc_top.lef \
	    VIEW_NETLIST=$(VIEWS)/sgc_top.v VIEW_SDC=$(VIEWS)/sgc_top_model.sdc VIEW_FLAT=$< VIEW_OUT=$@ \
	    $(call view_session,flow/compare_models.tcl,$(VIEWS)/logs/models_$*.log)
	cat $@

$(VIEWS)/checks/models.txt: $(VIEW_CORNERS:%=$(VIEWS)/sdc/%.models)
	cat $^ > $@

# The sign-off run holds the committed abstract and timing models to these, so they are built first
signoff: $(VIEWS)/sgc_top.lef $(VIEW_CORNERS:%=$(VIEWS)/sgc_top_%.lib)

# Power ratios and the activity behind them
# The chip team gets the idle and hold ratios with the net activity of each run's window.
$(VIEWS)/sgc_top_%.saif: $(POWER_OUT)/%/nets.saif
	cp $< $@

$(VIEWS)/sgc_top_power.txt: power checks/power/table.tcl checks/power/results.tcl
	tclsh checks/power/table.tcl $(POWER_RESULTS) $(POWER_IDLE_LIMIT_PCT) $(POWER_HOLD_LIMIT_PCT) "typ 1.20 V 25 C" $@
	cat $@

clean:
	rm -rf $(BUILD) $(SIGNOFF_OUT) $(VIEWS)
