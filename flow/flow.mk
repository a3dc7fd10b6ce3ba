# Inlet-RA flow stages

FLOW_DIR := build/flow
FLOW_LOGS := $(FLOW_DIR)/logs
RTL_FILES := $(wildcard rtl/*.sv)
SDC_FILES := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/setup.tcl flow/macros.tcl $(SDC_FILES)
OPENROAD_RUN = mkdir -p $(FLOW_LOGS) && QT_QPA_PLATFORM=offscreen openroad -no_init -exit -log $(FLOW_LOGS)/$(1).log flow/$(1).tcl
CHECK_ODB ?= $(FLOW_DIR)/3_place.odb

.PHONY: synth floorplan pdn place cts route finish ci-flow check-floorplan groute-gate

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

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/3_1_global_place.odb flow/3_2_detail_place.tcl flow/pin_cells.tcl flow/place_image.py \
		$(FLOW_COMMON)
	$(call OPENROAD_RUN,3_2_detail_place)
	$(PYTHON_EXE) flow/place_image.py

$(FLOW_DIR)/4_1_cts.odb: $(FLOW_DIR)/3_place.odb flow/4_1_cts.tcl flow/pin_cells.tcl $(FLOW_COMMON)
	$(call OPENROAD_RUN,4_1_cts)

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/4_1_cts.odb flow/4_2_cts_repair.tcl flow/pin_cells.tcl $(FLOW_COMMON)
	$(call OPENROAD_RUN,4_2_cts_repair)

# The congestion picture is drawn whether or not global routing overflows.
# The gate then reads the stage's database against the route's limits and
# writes its verdict as the last line of reports/5_1_groute_gate.txt. With
# GROUTE_GATE=record, the default, a miss stays on record there and the run
# goes on, so that a full run reaches the sign-off run; the groute-gate
# target, one of the own checks, then fails with the gate's figures. A gate
# that stops without a verdict fails the stage either way. With
# GROUTE_GATE=enforce a miss holds the detailed route back: the stage's
# database is renamed 5_1_groute_missed.odb and the target fails.
GROUTE_GATE ?= record
GATE_REPORT := $(FLOW_DIR)/reports/5_1_groute_gate.txt
ifeq ($(filter record enforce,$(GROUTE_GATE)),)
$(error GROUTE_GATE is '$(GROUTE_GATE)'; it takes record or enforce)
endif
$(FLOW_DIR)/5_1_groute.odb: $(FLOW_DIR)/4_cts.odb flow/5_1_groute.tcl flow/5_1_groute_repair.tcl \
		flow/5_1_groute_gate.tcl flow/pin_cells.tcl flow/congestion_image.py $(FLOW_COMMON)
	rm -f $(FLOW_DIR)/reports/5_1_groute_congestion.rpt $(GATE_REPORT)
	$(call OPENROAD_RUN,5_1_groute) || { $(PYTHON_EXE) flow/congestion_image.py; exit 1; }
	$(PYTHON_EXE) flow/congestion_image.py
	$(call OPENROAD_RUN,5_1_groute_repair)
	$(call OPENROAD_RUN,5_1_groute_gate) || \
		{ [ "$(GROUTE_GATE)" = record ] && [ -f $(GATE_REPORT) ] && tail -n 1 $(GATE_REPORT) | grep -q '^GATE FAIL: ' && \
			echo "gate: the miss is on record in $(GATE_REPORT), and the run goes on (GROUTE_GATE=record)"; } || \
		{ mv $@ $(FLOW_DIR)/5_1_groute_missed.odb; exit 1; }

# The global-route gate's verdict, among the own checks of a full run
# It fails on a miss and on a report without a verdict.
groute-gate:
	@[ -f $(GATE_REPORT) ] || { echo "groute-gate: no gate report $(GATE_REPORT)"; exit 1; }
	@cat $(GATE_REPORT)
	@verdict=$$(tail -n 1 $(GATE_REPORT)); \
	case "$$verdict" in \
		"GATE PASS") echo "groute-gate: PASS";; \
		"GATE FAIL: "*) echo "groute-gate: FAIL"; exit 1;; \
		*) echo "groute-gate: no verdict in the last line of $(GATE_REPORT)"; exit 1;; \
	esac

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/5_1_groute.odb flow/5_2_droute.tcl $(FLOW_COMMON)
	$(call OPENROAD_RUN,5_2_droute)

# Timing ECO on the routed database, with each corner extracted in a session
# of its own
ECO_SPEF := $(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,$(FLOW_DIR)/eco/inlet_ra_$(corner).spef)

$(FLOW_DIR)/eco/inlet_ra_%.spef: $(FLOW_DIR)/5_route.odb flow/7_2_spef.tcl
	$(call VIEW_RUN,5_3_spef_$*,7_2_spef,VIEW_SOURCE=5_route VIEW_DIR=$(FLOW_DIR)/eco CORNER=$*)

# Each round delays capture clocks, repairs hold and routes the changed nets
# again. With ECO_REROUTE=all, ECO_REPAIR_DESIGN=1 and ECO_SETUP_REPAIR=1 the
# first round repairs slew and setup as well and routes every net again,
# which closed the route but cost setup at ss in trials r1 to r3
# (runs/route_eighteenth.rst).
ECO_SETTINGS := ROUTE_THREADS=13

$(FLOW_DIR)/5_3_eco.odb: $(FLOW_DIR)/5_route.odb $(ECO_SPEF) flow/5_3_eco.tcl $(FLOW_COMMON)
	mkdir -p $(FLOW_LOGS) && $(ECO_SETTINGS) QT_QPA_PLATFORM=offscreen openroad -no_init -exit \
		-log $(FLOW_LOGS)/5_3_eco.log flow/5_3_eco.tcl

# A second ECO round on the first round's database and parasitics
# It also repairs slew and capacitance. The first round's routes leave the
# long nets that miss, and its reroute of the few cells that the repair
# resizes stays at the close SRAM pins, which the pin stage mends (run
# route_twentyfourth, trial t3). In that trial one net into an output buffer
# was still over the antenna ratio after two rounds of diodes, one diode
# short, so this round has four.
ECO2_SETTINGS := ROUTE_THREADS=6 FLOW_THREADS=4 ECO_REPAIR_DESIGN=1 ANTENNA_ROUNDS=4
ECO2_SPEF := $(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,$(FLOW_DIR)/eco2/inlet_ra_$(corner).spef)

$(FLOW_DIR)/eco2/inlet_ra_%.spef: $(FLOW_DIR)/5_3_eco.odb flow/7_2_spef.tcl
	$(call VIEW_RUN,5_4_spef_$*,7_2_spef,VIEW_SOURCE=5_3_eco VIEW_DIR=$(FLOW_DIR)/eco2 CORNER=$*)

$(FLOW_DIR)/5_4_eco.odb: $(FLOW_DIR)/5_3_eco.odb $(ECO2_SPEF) flow/5_3_eco.tcl $(FLOW_COMMON)
	mkdir -p $(FLOW_LOGS) && $(ECO2_SETTINGS) ECO_SOURCE=5_3_eco ECO_STAGE=5_4_eco QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit \
		-log $(FLOW_LOGS)/5_4_eco.log flow/5_3_eco.tcl

# A third ECO round on the second round's database and parasitics
# It splits the nets that stay over their capacitance limit with a buffer
# beside the driver, where the driver is the largest of its kind and the
# route carries the load (run route_twentyfourth, trial t5). Setup repair
# by sizing here cost slack at sign-off (trial t4). The thread counts are
# those of trial t5.
ECO3_SETTINGS := ROUTE_THREADS=8 FLOW_THREADS=4 ECO_SPLIT_NETS=1 ANTENNA_ROUNDS=4
ECO3_SPEF := $(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,$(FLOW_DIR)/eco3/inlet_ra_$(corner).spef)

$(FLOW_DIR)/eco3/inlet_ra_%.spef: $(FLOW_DIR)/5_4_eco.odb flow/7_2_spef.tcl
	$(call VIEW_RUN,5_4_eco3_spef_$*,7_2_spef,VIEW_SOURCE=5_4_eco VIEW_DIR=$(FLOW_DIR)/eco3 CORNER=$*)

$(FLOW_DIR)/5_4_eco3.odb: $(FLOW_DIR)/5_4_eco.odb $(ECO3_SPEF) flow/5_3_eco.tcl $(FLOW_COMMON)
	mkdir -p $(FLOW_LOGS) && $(ECO3_SETTINGS) ECO_SOURCE=5_4_eco ECO_STAGE=5_4_eco3 QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit \
		-log $(FLOW_LOGS)/5_4_eco3.log flow/5_3_eco.tcl

# Access to the close SRAM pins, checked in a session of its own
$(FLOW_DIR)/5_5_pin_access.odb: $(FLOW_DIR)/5_4_eco3.odb flow/5_5_pin_access.tcl flow/5_5_pin_check.tcl \
		flow/pin_pairs.tcl $(FLOW_COMMON)
	$(call OPENROAD_RUN,5_5_pin_access)
	$(call OPENROAD_RUN,5_5_pin_check) || { rm -f $@; exit 1; }

# The final database starts from the pin stage. FINAL_SOURCE=5_4_eco3,
# 5_4_eco or 5_3_eco starts it from an ECO round, and FINAL_SOURCE=5_route from the
# detailed route, without the ECO and the pin stage.
FINAL_SOURCE ?= 5_5_pin_access
export FINAL_SOURCE

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/$(FINAL_SOURCE).odb flow/6_final.tcl flow/place_image.py $(FLOW_COMMON)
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

# Hand-off views
VIEW_DIR := $(FLOW_DIR)/views
VIEW_CORNERS := ss_100C_1v60 ff_n40C_1v95
VIEW_MODES := func shift
VIEW_SPEF := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/inlet_ra_$(corner).spef)
VIEW_LIBERTY := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/inlet_ra_$(mode)_$(corner).lib))
VIEW_SDC := $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/inlet_ra_$(mode).sdc)
VIEW_RUN = mkdir -p $(FLOW_LOGS) && FLOW_DIR=$(FLOW_DIR) $(3) QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads 4 -log $(FLOW_LOGS)/$(1).log flow/$(2).tcl

.PHONY: views power-sources check-power-sources

views: $(VIEW_DIR)/inlet_ra.gds $(VIEW_DIR)/inlet_ra.lef $(VIEW_DIR)/inlet_ra.v $(VIEW_DIR)/inlet_ra.pg.v \
	$(VIEW_SPEF) $(VIEW_LIBERTY) $(VIEW_SDC)

$(VIEW_DIR)/inlet_ra.gds: $(FLOW_DIR)/6_final.gds
	mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/inlet_ra.lef $(VIEW_DIR)/inlet_ra.v $(VIEW_DIR)/inlet_ra.pg.v &: $(FLOW_DIR)/6_final.odb flow/7_1_netlist.tcl
	$(call VIEW_RUN,7_1_netlist,7_1_netlist)

$(VIEW_DIR)/inlet_ra_%.spef: $(FLOW_DIR)/6_final.odb flow/7_2_spef.tcl
	$(call VIEW_RUN,7_2_spef_$*,7_2_spef,CORNER=$*)

# One session for each corner, so that each model holds its own corner alone
$(VIEW_DIR)/inlet_ra_func_%.lib: $(VIEW_DIR)/inlet_ra_%.spef flow/7_3_timing.tcl $(SDC_FILES)
	$(call VIEW_RUN,7_3_timing_func_$*,7_3_timing,MODE=func CORNER=$*)

$(VIEW_DIR)/inlet_ra_shift_%.lib: $(VIEW_DIR)/inlet_ra_%.spef flow/7_3_timing.tcl $(SDC_FILES)
	$(call VIEW_RUN,7_3_timing_shift_$*,7_3_timing,MODE=shift CORNER=$*)

$(VIEW_DIR)/inlet_ra_%.sdc: $(VIEW_SPEF) flow/7_4_sdc.tcl $(SDC_FILES)
	$(call VIEW_RUN,7_4_sdc_$*,7_4_sdc,MODE=$*)

# Read the views back in fresh sessions, each corner's timing on its own
READBACK_DIR := $(FLOW_DIR)/readback
READBACK_FIGURES := $(foreach source,model flat,$(foreach corner,$(VIEW_CORNERS),$(READBACK_DIR)/$(source)_$(corner).txt))

.PHONY: views-check

views-check: $(VIEW_DIR)/inlet_ra.gds $(VIEW_DIR)/inlet_ra.lef $(VIEW_DIR)/inlet_ra.v $(VIEW_DIR)/inlet_ra.pg.v \
	$(VIEW_DIR)/readback.txt flow/8_readback.tcl flow/readback_gds.py
	$(call VIEW_RUN,8_readback_lef,8_readback,STEP=lef)
	$(call VIEW_RUN,8_readback_netlist,8_readback,STEP=netlist)
	$(call VIEW_RUN,8_readback_power_netlist,8_readback,STEP=power_netlist)
	FLOW_DIR=$(FLOW_DIR) $(PYTHON_EXE) flow/readback_gds.py
	cat $(VIEW_DIR)/readback.txt

$(READBACK_DIR)/model_%.txt: $(VIEW_DIR)/inlet_ra_func_%.lib $(VIEW_DIR)/inlet_ra.lef $(VIEW_DIR)/inlet_ra.v \
	$(VIEW_DIR)/inlet_ra_func.sdc flow/8_readback.tcl constraints/inlet_ra.func.sdc
	$(call VIEW_RUN,8_readback_model_$*,8_readback,STEP=model CORNER=$*)

$(READBACK_DIR)/flat_%.txt: $(VIEW_DIR)/inlet_ra_%.spef $(VIEW_DIR)/inlet_ra.v $(VIEW_DIR)/inlet_ra_func.sdc \
	flow/8_readback.tcl
	$(call VIEW_RUN,8_readback_flat_$*,8_readback,STEP=flat CORNER=$*)

$(VIEW_DIR)/readback.txt: $(READBACK_FIGURES) flow/8_readback.tcl
	$(call VIEW_RUN,8_readback_table,8_readback,STEP=table CORNERS="$(VIEW_CORNERS)")

# Feed points for static IR drop
# Sign-off reads a committed copy, because its configuration must be
# readable on a checkout that has not run the flow.
POWER_SOURCES := signoff/inlet_ra.power.toml

power-sources: $(FLOW_DIR)/2_2_pdn.odb
	cp $(FLOW_DIR)/power_sources.toml $(POWER_SOURCES)

check-power-sources: $(FLOW_DIR)/2_2_pdn.odb
	@echo "== feed points: $(POWER_SOURCES) against $(FLOW_DIR)/power_sources.toml"
	@cmp $(FLOW_DIR)/power_sources.toml $(POWER_SOURCES) || \
		{ echo "$(POWER_SOURCES) differs from the power grid, run make power-sources"; exit 1; }

# IR drop picture from the node voltages of the last sign-off run
.PHONY: ir-image
ir-image:
	$(PYTHON_EXE) flow/ir_image.py build/signoff/inlet_ra/ir doc/images/ir_drop.png
