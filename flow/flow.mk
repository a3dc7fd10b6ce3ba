# Inlet-RA flow stages

FLOW_DIR := build/flow
FLOW_LOGS := $(FLOW_DIR)/logs
RTL_FILES := $(wildcard rtl/*.sv)
SDC_FILES := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/setup.tcl flow/macros.tcl $(SDC_FILES)
OPENROAD_RUN = mkdir -p $(FLOW_LOGS) && QT_QPA_PLATFORM=offscreen openroad -no_init -exit -log $(FLOW_LOGS)/$(1).log flow/$(1).tcl
CHECK_ODB ?= $(FLOW_DIR)/3_place.odb

.PHONY: synth floorplan pdn place cts route finish ci-flow check-floorplan

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_1_floorplan.odb
pdn: $(FLOW_DIR)/2_2_pdn.odb
place: $(FLOW_DIR)/3_place.odb
cts: $(FLOW_DIR)/4_cts.odb
route: $(FLOW_DIR)/5_route.odb
finish: $(FLOW_DIR)/6_final.gds

$(FLOW_DIR)/1_synth.v: design.json $(RTL_FILES) flow/1_synth.tcl flow/macros.tcl
	mkdir -p $(FLOW_LOGS)
	yosys -q -l $(FLOW_LOGS)/1_synth.log -c flow/1_synth.tcl

$(FLOW_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/1_synth.v flow/2_1_floorplan.tcl $(FLOW_COMMON)
	$(call OPENROAD_RUN,2_1_floorplan)

$(FLOW_DIR)/2_2_pdn.odb: $(FLOW_DIR)/2_1_floorplan.odb flow/2_2_pdn.tcl $(FLOW_COMMON)
	$(call OPENROAD_RUN,2_2_pdn)

$(FLOW_DIR)/3_1_global_place.odb: $(FLOW_DIR)/2_2_pdn.odb flow/3_1_global_place.tcl $(FLOW_COMMON)
	$(call OPENROAD_RUN,3_1_global_place)

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/3_1_global_place.odb flow/3_2_detail_place.tcl flow/place_image.py $(FLOW_COMMON)
	$(call OPENROAD_RUN,3_2_detail_place)
	$(PYTHON_EXE) flow/place_image.py

$(FLOW_DIR)/4_1_cts.odb: $(FLOW_DIR)/3_place.odb flow/4_1_cts.tcl $(FLOW_COMMON)
	$(call OPENROAD_RUN,4_1_cts)

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/4_1_cts.odb flow/4_2_cts_repair.tcl $(FLOW_COMMON)
	$(call OPENROAD_RUN,4_2_cts_repair)

# The congestion picture is drawn whether or not global routing overflows.
$(FLOW_DIR)/5_1_groute.odb: $(FLOW_DIR)/4_cts.odb flow/5_1_groute.tcl flow/congestion_image.py $(FLOW_COMMON)
	rm -f $(FLOW_DIR)/reports/5_1_groute_congestion.rpt
	$(call OPENROAD_RUN,5_1_groute) || { $(PYTHON_EXE) flow/congestion_image.py; exit 1; }
	$(PYTHON_EXE) flow/congestion_image.py

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/5_1_groute.odb flow/5_2_droute.tcl $(FLOW_COMMON)
	$(call OPENROAD_RUN,5_2_droute)

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/5_route.odb flow/6_final.tcl flow/place_image.py $(FLOW_COMMON)
	$(call OPENROAD_RUN,6_final)
	$(PYTHON_EXE) flow/place_image.py 6_final routed.png

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb flow/stream_gds.py
	$(PYTHON_EXE) flow/stream_gds.py

# Flow through global placement, then hold each mode's constraints, the
# macros and the supplies to their rules
ci-flow: $(FLOW_DIR)/3_1_global_place.odb flow/ci_check.tcl
	MODE=func openroad -no_init -exit -log $(FLOW_LOGS)/ci_check_func.log flow/ci_check.tcl
	MODE=shift openroad -no_init -exit -log $(FLOW_LOGS)/ci_check_shift.log flow/ci_check.tcl

# Floorplan and scan targets on the placed database
check-floorplan: $(CHECK_ODB) scripts/check_floorplan.tcl
	CHECK_ODB=$(CHECK_ODB) openroad -no_init -exit -log $(FLOW_LOGS)/check_floorplan.log scripts/check_floorplan.tcl
