# Gating, four-state and region checks

STRUCTURE_OUT ?= build/checks/structure
STRUCTURE_NETLIST ?= build/flow/final.v
STRUCTURE_DB ?= build/flow/final.odb
STRUCTURE_SDC ?= constraints/flow.sdc
GATED_SHARE_MIN ?= 92
REGION_UTILIZATION_MAX ?=
FOUR_STATE_MODE ?= normal

.PHONY: gating four-state regions wells classes

# Share of flip-flops behind a clock gate in the netlist
gating:
	mkdir -p $(STRUCTURE_OUT)
	rm -f $(STRUCTURE_OUT)/gating.rpt
	python3 checks/gating.py $(STRUCTURE_NETLIST) --min $(GATED_SHARE_MIN) --report $(STRUCTURE_OUT)/gating.rpt

# Control outputs after reset, on the netlist and on the RTL
# Both runs go ahead, so that one failure does not hide the other. FOUR_STATE_MODE=break takes the reset
# off ahb_hreadyout in copies of both, which must fail.
four-state:
	mkdir -p $(STRUCTURE_OUT)
	@status=0; \
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" tests/four_state/run_four_state.sh $(STRUCTURE_NETLIST) $(STRUCTURE_OUT)/four_state_netlist $(FOUR_STATE_MODE) || status=1; \
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" tests/four_state/run_four_state.sh rtl $(STRUCTURE_OUT)/four_state_rtl $(FOUR_STATE_MODE) || status=1; \
	exit $$status

# Utilization of each floorplan region, fill left out
# The floorplan's bar of 60% holds at placement, where the region table is judged. The routed layout,
# with clock trees, repair buffers and diodes, is reported beside it.
REGION_PLACED_DB ?= build/flow/place.odb

# $(call region_run,DATABASE,LOG,REPORT_ONLY)
region_run = test -s $(1) || { echo "regions: $(1) is missing"; echo "REGIONS FAIL missing input"; exit 1; }; \
	CHECK_DB=$(1) SDC=$(STRUCTURE_SDC) REGION_UTILIZATION_MAX=$(REGION_UTILIZATION_MAX) REGION_REPORT_ONLY=$(3) \
	    $(PNR) $(PNR_LOG) $(2) checks/regions.tcl > /dev/null 2>&1; \
	status=$$?; grep -E '^(regions|REGIONS|     )' $(2); \
	if [ $$status -ne 0 ] || ! grep -Eq '^REGIONS (PASS|REPORT)' $(2); then \
	    grep -q '^REGIONS' $(2) || { tail -5 $(2); echo "REGIONS FAIL the router stopped with exit $$status"; }; \
	    exit 1; \
	fi

regions:
	mkdir -p $(STRUCTURE_OUT)
	rm -f $(STRUCTURE_OUT)/regions.log $(STRUCTURE_OUT)/regions_routed.log
	@$(call region_run,$(REGION_PLACED_DB),$(STRUCTURE_OUT)/regions.log,)
	@$(call region_run,$(STRUCTURE_DB),$(STRUCTURE_OUT)/regions_routed.log,1)

# NWell rule of the routed layout with the kit's SRAM layouts
# Sign-off reads the SRAMs as black boxes whose wells have lost their ties, so its NW.b1 markers are
# placed against the SRAMs here, and the kit's own well rules run on the real layout.
WELLS_GDS ?= build/flow/final.gds
WELLS_DEF ?= build/flow/final.def
WELLS_MARKERS ?= build/signoff/full/drc/wells.lyrdb
WELLS_OUT ?= build/checks/wells

wells:
	python3 checks/wells.py $(WELLS_GDS) $(WELLS_DEF) $(WELLS_MARKERS) --out $(WELLS_OUT)

# Standard cells of a routed layout by class, with leakage and wire length
# The placed layout beside the DEF tells the buffer trees planned before placement from setup repair.
CLASSES_DEF ?= build/flow/final.def
CLASSES_PLACED_DEF ?= $(dir $(CLASSES_DEF))place.def
CLASSES_OUT ?= build/checks/classes

classes:
	mkdir -p $(CLASSES_OUT)
	rm -f $(CLASSES_OUT)/classes.log $(CLASSES_OUT)/classes.txt
	@CLASSES_DEF=$(CLASSES_DEF) CLASSES_PLACED_DEF=$(CLASSES_PLACED_DEF) CLASSES_REPORT=$(CLASSES_OUT)/classes.txt \
	    openroad -exit -no_init -no_splash -threads $(THREADS) checks/classes.tcl > $(CLASSES_OUT)/classes.log 2>&1; \
	status=$$?; grep -E '^(classes|CLASSES)' $(CLASSES_OUT)/classes.log; \
	if [ $$status -ne 0 ] || ! grep -q '^CLASSES REPORT' $(CLASSES_OUT)/classes.log; then \
	    grep -q '^CLASSES FAIL' $(CLASSES_OUT)/classes.log || { tail -5 $(CLASSES_OUT)/classes.log; echo "CLASSES FAIL OpenROAD stopped with exit $$status"; }; \
	    exit 1; \
	fi
	@cat $(CLASSES_OUT)/classes.txt
