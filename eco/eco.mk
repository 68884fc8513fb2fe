# Release 1.3 metal-only ECO

ECO_BUILD := build/eco
ECO_SOURCES := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-sources eco-synth eco-layout eco-gds

# Patched copies of the RTL, testbench and model
# A patch that no longer applies exactly, without fuzz, fails the build.
eco-sources: $(ECO_SOURCES)/applied.txt

$(ECO_SOURCES)/applied.txt: $(ECO_PATCHES) $(RTL) $(wildcard tb/*.sv) $(wildcard model/*.py)
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb model $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do \
	    echo "eco: applying $$patch"; \
	    patch -d $(ECO_SOURCES) -p1 -F0 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	sha256sum $(ECO_PATCHES) > $@

# Patched RTL through the same synthesis
# The sign-off's equivalence check compares the ECO's netlist with this one.
ECO_RTL = $(sort $(wildcard $(ECO_SOURCES)/rtl/*.v))
ECO_NETLIST := $(ECO_BUILD)/synth/sgc_top.v

eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_SOURCES)/applied.txt tools/synth.tcl tools/tools.mk $(SDC)
	mkdir -p $(ECO_BUILD)/synth
	$(SYNTH) $(ECO_BUILD)/synth $(N_ENGINES) $(SDC) $(ECO_RTL) > $(ECO_BUILD)/synth/synth.log 2>&1 || { tail -20 $(ECO_BUILD)/synth/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(ECO_BUILD)/synth/synth.log

# Metal-only revision of release 1.2's final layout
# The ECO script rewires spare cells of the final database, routes the rewired nets again and writes the
# revision's final files, its connection log and its scan chain list.
ECO_FLOW := $(ECO_BUILD)/flow
ECO_STAMPS := $(ECO_BUILD)/stamps

$(ECO_STAMPS)/layout.sha256: $(STAMPS)/eco.sha256 eco/keystone_lock.tcl $(LAYOUT_COMMON) flow/extract.tcl flow/reroute.tcl FORCE
	$(call write_stamp,revision 0x02)

eco-layout: $(ECO_FLOW)/final.def

$(ECO_FLOW)/final.def: private THREADS = 8
$(ECO_FLOW)/final.def: $(ECO_STAMPS)/layout.sha256 $(BUILD)/final.def $(BUILD)/scan_chains_cts.txt
	mkdir -p $(ECO_FLOW)
	START_DIR=$(BUILD) OUT_DIR=$(ECO_FLOW) SDC=constraints/flow.sdc $(PNR) $(PNR_LOG) $(ECO_FLOW)/eco.log eco/keystone_lock.tcl > /dev/null
	$(PNR_CHECK_LOG) $(ECO_FLOW)/eco.log
	grep -E '^eco: ' $(ECO_FLOW)/eco.log

$(ECO_FLOW)/final.odb $(ECO_FLOW)/final.v $(ECO_FLOW)/final.spef $(ECO_FLOW)/scan_chains_cts.txt: $(ECO_FLOW)/final.def ;

eco-gds: $(ECO_FLOW)/final.gds

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py $< $@ sgc_top $(PLATFORM_DIR)/sg13g2.map $(GDS_LEF) -- $(KIT_GDS)

# Sign-off of the revision
ECO_SIGNOFF := signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) signoff/sgc_eco.toml

# Design description and the patched testbench on the patched RTL
eco-bench: $(ECO_SOURCES)/applied.txt
	signoff run -j $(SIGNOFF_THREADS) signoff/sgc_eco.toml --only design,bench --out $(SIGNOFF_OUT)/eco-bench

# Project checks on the revision's layout
# Each runs the release's check with the revision's files: its netlist, parasitics, database, GDS, chain
# list and sign-off markers, and the patched RTL and testbench.
ECO_BENCH := $(patsubst tb/%,$(ECO_SOURCES)/tb/%,$(sort $(wildcard tb/*.sv)))
ECO_CHECK_VARS := ROUTED=$(ECO_FLOW) \
	POWER_NETLIST=$(ECO_FLOW)/final.v POWER_SPEF=$(ECO_FLOW)/final.spef POWER_OUT=$(ECO_BUILD)/checks/power \
	POWER_BENCH="$(ECO_BENCH)" \
	STRUCTURE_OUT=$(ECO_BUILD)/checks/structure STRUCTURE_NETLIST=$(ECO_FLOW)/final.v STRUCTURE_DB=$(ECO_FLOW)/final.odb \
	FOUR_STATE_RTL=$(ECO_SOURCES)/rtl \
	WELLS_GDS=$(ECO_FLOW)/final.gds WELLS_DEF=$(ECO_FLOW)/final.def \
	WELLS_MARKERS=$(SIGNOFF_OUT)/eco-full/drc/wells.lyrdb WELLS_OUT=$(ECO_BUILD)/checks/wells
ECO_SIGNOFF_CHECKS := eco-cells eco-masks $(SIGNOFF_CHECKS:%=eco-%)

.PHONY: eco-cases eco-bench eco-views eco-models eco-cells eco-masks $(SIGNOFF_CHECKS:%=eco-%)

$(SIGNOFF_CHECKS:%=eco-%): eco-%: $(ECO_FLOW)/final.gds $(ECO_SOURCES)/applied.txt
	$(MAKE) --no-print-directory $* $(ECO_CHECK_VARS)

# Cells of the revision against the release: none added, removed, resized or moved
eco-cells: $(ECO_FLOW)/final.def
	python3 eco/compare_cells.py $(BUILD)/final.def $(ECO_FLOW)/final.def

# Masks that the revision changes, from both GDS files layer by layer; a base layer may not change
eco-masks: $(ECO_FLOW)/final.gds
	mkdir -p $(ECO_BUILD)/checks
	$(PYTHON_EXE) eco/compare_masks.py $(BUILD)/final.gds $(ECO_FLOW)/final.gds \
	    $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp --threads $(THREADS) --report $(ECO_BUILD)/checks/masks.txt

# Hand-off views of revision 0x02, from its final layout and sign-off report
eco-views: $(ECO_FLOW)/final.gds $(ECO_SOURCES)/applied.txt
	$(MAKE) --no-print-directory views $(ECO_CHECK_VARS) VIEWS=$(ECO_BUILD)/views SIGNOFF_REPORT=$(SIGNOFF_OUT)/eco-full/report.json

# Regenerate the revision's own case with the patched model
# The release's make cases does not know the case and would remove it, so it has a target of its own.
eco-cases: $(ECO_SOURCES)/applied.txt
	python3 $(ECO_SOURCES)/model/make_cases.py --cases tests/cases --only keystone_lock

# Abstract and timing models of revision 0x02, which its sign-off compares with the committed views
eco-models: $(ECO_FLOW)/final.gds $(ECO_SOURCES)/applied.txt
	$(MAKE) --no-print-directory $(ECO_BUILD)/views/sgc_top.lef $(foreach corner,slow typ fast,$(ECO_BUILD)/views/sgc_top_$(corner).lib) \
	    $(ECO_CHECK_VARS) VIEWS=$(ECO_BUILD)/views
