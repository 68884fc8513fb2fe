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

.PHONY: all synth engines floorplan place cts route eco equivalence early check-floorplan bench ci signoff views clean
.DELETE_ON_ERROR:

all: place

# Synthesis
synth: $(NETLIST)

$(NETLIST): $(RTL) tools/synth.tcl $(SDC)
	@test -n "$(RTL)" || { echo "synth: rtl/ holds no Verilog"; exit 1; }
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

$(BUILD)/floorplan.odb: $(NETLIST) $(SDC) constraints/flow.sdc flow/settings.tcl flow/setup.tcl flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl flow/pins.tcl
	$(LAYOUT_ENV) $(PNR) $(PNR_LOG) $(BUILD)/floorplan.log flow/floorplan.tcl > /dev/null
	$(PNR_CHECK_LOG) $(BUILD)/floorplan.log

# Global placement
place: $(BUILD)/place.def

$(BUILD)/place.def: $(BUILD)/floorplan.odb flow/place.tcl
	$(LAYOUT_ENV) $(PNR) $(PNR_LOG) $(BUILD)/place.log flow/place.tcl > /dev/null
	$(PNR_CHECK_LOG) $(BUILD)/place.log
	grep -E '^place: ' $(BUILD)/place.log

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

# Design description and testbench on the RTL
bench:
	$(SIGNOFF) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

ci: bench place equivalence early check-floorplan

# Stages still to come
cts route eco: $(BUILD)/place.def
	$(LAYOUT_ENV) $(PNR) $(PNR_LOG) $(BUILD)/$@.log flow/$@.tcl > /dev/null

signoff views:
	@echo "$@: the clock tree, routing and hand-off stages are not written yet"; exit 1

clean:
	rm -rf $(BUILD) $(SIGNOFF_OUT)
