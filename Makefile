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
SIGNOFF := signoff run -j $(THREADS) signoff/sgc.toml

.PHONY: picture cases mutants all synth engines floorplan place cts global-route scan-shift route gds eco equivalence early check-floorplan bench ci signoff views clean
.DELETE_ON_ERROR:

all: global-route scan-shift

# Content stamps
# Each stage depends on a stamp that holds the checksums of its inputs and of the stamp before it. The
# stamp is rewritten only when that list changes, so a stage reruns when an input's content changes and
# never for a new date alone, as after a checkout.
STAMPS := $(BUILD)/stamps
define write_stamp
	@mkdir -p $(STAMPS)
	@{ echo "$(1)"; sha256sum $(filter-out FORCE,$^); } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef
LAYOUT_COMMON := constraints/func.sdc constraints/flow.sdc flow/settings.tcl flow/setup.tcl tools/tools.mk

.PHONY: FORCE
FORCE:

$(STAMPS)/synth.sha256: $(RTL) tools/synth.tcl tools/tools.mk $(SDC) FORCE
	@test -n "$(RTL)" || { echo "synth: rtl/ holds no Verilog"; exit 1; }
	$(call write_stamp,N_ENGINES=$(N_ENGINES))

$(STAMPS)/floorplan.sha256: $(STAMPS)/synth.sha256 $(LAYOUT_COMMON) flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl flow/pins.tcl FORCE
	$(call write_stamp,floorplan)

$(STAMPS)/place.sha256: $(STAMPS)/floorplan.sha256 $(LAYOUT_COMMON) flow/place.tcl flow/scan_chains.tcl FORCE
	$(call write_stamp,place)

$(STAMPS)/cts.sha256: $(STAMPS)/place.sha256 $(LAYOUT_COMMON) flow/cts.tcl FORCE
	$(call write_stamp,cts)

$(STAMPS)/global_route.sha256: $(STAMPS)/cts.sha256 $(LAYOUT_COMMON) flow/global_route.tcl FORCE
	$(call write_stamp,global_route)

$(STAMPS)/route.sha256: $(STAMPS)/global_route.sha256 $(LAYOUT_COMMON) flow/detail_route.tcl FORCE
	$(call write_stamp,route)

$(STAMPS)/scan_shift.sha256: $(STAMPS)/place.sha256 tests/scan/scan_shift_tb.v tests/scan/run_scan_shift.sh FORCE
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
	grep -E '^(place|scan): ' $(BUILD)/place.log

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
# The router runs on 8 threads, the other layout stages on the tool layer's default.
route: $(BUILD)/final.def

$(BUILD)/final.def: THREADS = 8
$(BUILD)/final.def: $(STAMPS)/route.sha256 $(BUILD)/global_route.def
	$(LAYOUT_ENV) $(PNR) $(PNR_LOG) $(BUILD)/route.log flow/detail_route.tcl > /dev/null
	$(PNR_CHECK_LOG) $(BUILD)/route.log
	grep -E '^route: ' $(BUILD)/route.log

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

# Layout picture drawn by OpenROAD, of the placed design unless PICTURE_DEF names another
PICTURE_DEF ?= $(BUILD)/place.def
PICTURE_PNG ?= doc/images/placed.png

picture: $(PICTURE_DEF) flow/picture.tcl
	mkdir -p $(dir $(PICTURE_PNG))
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PICTURE_DEF) PICTURE_PNG=$(PICTURE_PNG) PICTURE_WIDTH=1200 \
	    openroad -exit -no_init flow/picture.tcl > $(BUILD)/picture.log 2>&1 || { tail -5 $(BUILD)/picture.log; exit 1; }
	test -s $(PICTURE_PNG)

# Regenerate the testbench cases from the reference model
cases:
	python3 model/make_cases.py

# Design description and testbench on the RTL
bench:
	$(SIGNOFF) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

# Mutants of the RTL against the testbench
# They run one bench build per core, since each mutant's runs are short.
mutants:
	signoff run -j $(shell nproc) signoff/sgc.toml --only mutants --out $(SIGNOFF_OUT)/mutants

ci: bench mutants place equivalence early check-floorplan scan-shift

# Stages still to come
eco signoff views:
	@echo "$@: the ECO and hand-off stages are not written yet"; exit 1

clean:
	rm -rf $(BUILD) $(SIGNOFF_OUT)
