# auriga_cep build, one level at a time

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place

PROJECT_DIR := $(abspath .)
BUILD_DIR := $(PROJECT_DIR)/build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
NUM_CORES ?= 8

# Level to build: auriga_cep, or the derivative auriga_cep_n2
LEVEL ?= auriga_cep
LEVEL_MK := $(PROJECT_DIR)/flow/levels/$(LEVEL).mk
include $(LEVEL_MK)

# Flow work area and generated technology set-up
FLOW_WORK ?= $(BUILD_DIR)/flow
PLATFORM_OUT := $(BUILD_DIR)/platform
SETUP_MK := $(PLATFORM_OUT)/setup.mk
RESULTS := $(FLOW_WORK)/results/asap7/$(DESIGN_NAME)/base
REPORTS := $(FLOW_WORK)/reports/asap7/$(DESIGN_NAME)/base
LOGS := $(FLOW_WORK)/logs/asap7/$(DESIGN_NAME)/base

OPENROAD := openroad -no_init -threads $(NUM_CORES) -exit
PYTHON_EXE ?= python3

# ORFS runs from its own work area
ORFS = $(MAKE) --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
	FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(FLOW_WORK) \
	PLATFORM_OUT=$(PLATFORM_OUT) NUM_CORES=$(NUM_CORES) LEVEL=$(LEVEL) \
	$(if $(VERILOG_FILES),VERILOG_FILES="$(VERILOG_FILES)")

.PHONY: platform synth floorplan place cts route final eco image \
	outline port-registers place-checks place-checks-bad check-floorplan check-floorplan-bad vt-share vt-share-bad \
	clean-flow

# Technology set-up
platform: $(SETUP_MK)

$(SETUP_MK): flow/scripts/platform_setup.tcl
	mkdir -p $(PLATFORM_OUT)
	PLATFORM_DIR=$(PLATFORM_DIR) PLATFORM_OUT=$(PLATFORM_OUT) \
		$(OPENROAD) flow/scripts/platform_setup.tcl > $(PLATFORM_OUT)/setup.log 2>&1 \
		|| { tail -20 $(PLATFORM_OUT)/setup.log; exit 1; }

# Flow stages
synth: $(SETUP_MK)
	mkdir -p $(FLOW_WORK)
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) 3_3_place_gp
	$(MAKE) --no-print-directory place-checks

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

final: route
	$(ORFS) finish

# ECO on the routed database, written as the flow variant eco, then its GDS
# Each pass extracts its input, repairs and reroutes the nets it touched.
# Pass 0 is the clock pass: it balances the clock gate branches again on
# the extraction by swapping clock buffers to SLVT (eco_clock.tcl), routes
# nothing and repairs nothing else, so that the timing passes after it see
# the final clock.
# A timing pass (eco.tcl) judges the nets it changes on placement estimates
# with the fitted RC table and every other net on the extraction, buffers
# the loads that are still slow, and stops before routing unless its
# estimate is clean, so one pass normally mends slew, capacitance, setup
# and hold. It ends after global routing, and eco_route.sh routes its
# database in a session of its own. If the router stops with DRT-1231, the
# named pins' nets lose their wires and the route starts again from the
# global route (release-8's database: a scan_en wire ends on the SE pin of
# u_config.tweak_key_high[45] just inside the edge of a clip of the third
# iteration, while the pin's access points lie outside it, see
# eco_route.tcl). Each detailed route walks the whole die in its first
# iterations, about 20 minutes each on 8 threads however few nets changed,
# because detailed_route has no option that bounds it to a region, so the
# stage avoids every route it can.
# Rerouting moves wires, so a pass can still leave a miss on the new
# extraction. A setup or hold miss sends another pass, up to ECO_PASSES.
# Slew or capacitance misses alone go to eco_loads.tcl, which buffers the
# failing loads found on the extraction and routes once more. The stage
# fails if a miss is left after that.
ECO_RESULTS := $(FLOW_WORK)/results/asap7/$(DESIGN_NAME)/eco
ECO_REPORTS := $(FLOW_WORK)/reports/asap7/$(DESIGN_NAME)/eco
ECO_LOGS := $(FLOW_WORK)/logs/asap7/$(DESIGN_NAME)/eco
# One timing pass: its route takes every signal wire, so a second pass
# costs a whole route again, and on release-10's database the second pass's
# repair stopped with GRT-0703 in the incremental global route. Setup
# misses left after it go to the Vt pass, which needs no routing.
ECO_PASSES ?= 1
ECO_CLEAN := ^after: 0 slew and 0 capacitance violations, setup WNS [0-9.]+ ps, hold WNS [0-9.]+ ps$$
ECO_TIMING_MET := ^after: [0-9]+ slew and [0-9]+ capacitance violations, setup WNS [0-9.]+ ps, hold WNS [0-9.]+ ps$$
ECO_ENV = PLATFORM_DIR=$(PLATFORM_DIR) PLATFORM_OUT=$(PLATFORM_OUT) FLOW_DIR=$(PROJECT_DIR)/flow
eco: final
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	rm -f $(ECO_REPORTS)/eco.rpt
	input=$(RESULTS)/6_final.odb; clean=0; \
	for pass in $$(seq 0 $(ECO_PASSES)); do \
		ODB=$$input SPEF=$(ECO_RESULTS)/6_routed_$$pass.spef PLATFORM_DIR=$(PLATFORM_DIR) \
			$(OPENROAD) flow/scripts/extract.tcl > $(ECO_LOGS)/extract_$$pass.log 2>&1 \
			|| { tail -30 $(ECO_LOGS)/extract_$$pass.log; exit 1; }; \
		ODB=$$input SPEF=$(ECO_RESULTS)/6_routed_$$pass.spef OUTPUT_ODB=$(ECO_RESULTS)/6_eco_$$pass.odb \
			REPORT=$(ECO_REPORTS)/eco_$$pass.rpt CLOCK_ECO=$$([ $$pass = 0 ] && echo 1 || echo 0) $(ECO_ENV) \
			$(OPENROAD) flow/scripts/eco.tcl > $(ECO_LOGS)/eco_$$pass.log 2>&1 \
			|| { tail -30 $(ECO_LOGS)/eco_$$pass.log; exit 1; }; \
		if [ $$pass != 0 ]; then \
			OPENROAD="$(OPENROAD)" $(ECO_ENV) flow/scripts/eco_route.sh $(ECO_RESULTS)/6_eco_$${pass}_grt.odb \
				$(ECO_RESULTS)/6_eco_$$pass.odb $(ECO_REPORTS)/eco_$$pass.rpt $(ECO_LOGS)/eco_$$pass || exit 1; \
		fi; \
		{ echo "pass $$pass"; cat $(ECO_REPORTS)/eco_$$pass.rpt; } | tee -a $(ECO_REPORTS)/eco.rpt; \
		input=$(ECO_RESULTS)/6_eco_$$pass.odb; \
		after=$$(grep "^after:" $(ECO_REPORTS)/eco_$$pass.rpt) || { echo "eco: pass $$pass wrote no figures after"; exit 1; }; \
		if echo "$$after" | grep -Eq "$(ECO_CLEAN)"; then clean=1; break; fi; \
		if [ $$pass != 0 ] && echo "$$after" | grep -Eq "$(ECO_TIMING_MET)"; then break; fi; \
	done; \
	if [ $$clean = 0 ] && ! echo "$$after" | grep -Eq "$(ECO_TIMING_MET)"; then \
		ODB=$$input SPEF=$${input%.odb}.spef OUTPUT_ODB=$(ECO_RESULTS)/6_eco_vt.odb \
			REPORT=$(ECO_REPORTS)/eco_vt.rpt $(ECO_ENV) \
			$(OPENROAD) flow/scripts/eco_vt.tcl > $(ECO_LOGS)/eco_vt.log 2>&1 \
			|| { tail -30 $(ECO_LOGS)/eco_vt.log; exit 1; }; \
		{ echo "Vt pass"; cat $(ECO_REPORTS)/eco_vt.rpt; } | tee -a $(ECO_REPORTS)/eco.rpt; \
		input=$(ECO_RESULTS)/6_eco_vt.odb; \
		after=$$(grep "^after:" $(ECO_REPORTS)/eco_vt.rpt) || { echo "eco: the Vt pass wrote no figures after"; exit 1; }; \
		if echo "$$after" | grep -Eq "$(ECO_CLEAN)"; then clean=1; fi; \
	fi; \
	if [ $$clean = 0 ]; then \
		echo "$$after" | grep -Eq "$(ECO_TIMING_MET)" || { echo "eco: timing misses left after $(ECO_PASSES) passes and the Vt pass: $$after"; exit 1; }; \
		ODB=$$input SPEF=$${input%.odb}.spef OUTPUT_ODB=$(ECO_RESULTS)/6_eco_loads.odb \
			REPORT=$(ECO_REPORTS)/eco_loads.rpt $(ECO_ENV) \
			$(OPENROAD) flow/scripts/eco_loads.tcl > $(ECO_LOGS)/eco_loads.log 2>&1 \
			|| { tail -30 $(ECO_LOGS)/eco_loads.log; exit 1; }; \
		OPENROAD="$(OPENROAD)" $(ECO_ENV) flow/scripts/eco_route.sh $(ECO_RESULTS)/6_eco_loads_grt.odb \
			$(ECO_RESULTS)/6_eco_loads.odb $(ECO_REPORTS)/eco_loads.rpt $(ECO_LOGS)/eco_loads || exit 1; \
		{ echo "load buffers"; cat $(ECO_REPORTS)/eco_loads.rpt; } | tee -a $(ECO_REPORTS)/eco.rpt; \
		input=$(ECO_RESULTS)/6_eco_loads.odb; \
		grep -Eq "$(ECO_CLEAN)" $(ECO_REPORTS)/eco_loads.rpt || { echo "eco: misses left after the load buffers"; exit 1; }; \
	fi; \
	cp $$input $(ECO_RESULTS)/6_final.odb; \
	cp $${input%.odb}.spef $(ECO_RESULTS)/6_final.spef
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	ODB=$(ECO_RESULTS)/6_final.odb DEF=$(ECO_RESULTS)/6_final.def $(OPENROAD) flow/scripts/write_def.tcl > /dev/null
	$(ORFS) FLOW_VARIANT=eco do-gds

# Checks after global placement, one session per mode
PLACED_ODB := $(RESULTS)/3_3_place_gp.odb
CHECK_MODES := flow func shift capture

place-checks:
	mkdir -p $(REPORTS)
	for mode in $(CHECK_MODES); do \
		ODB=$(PLACED_ODB) MODE=$$mode REPORT=$(REPORTS)/place_checks_$$mode.rpt \
		PATHS_REPORT=$(REPORTS)/place_paths_$$mode.rpt \
		PLATFORM_DIR=$(PLATFORM_DIR) PROJECT_DIR=$(PROJECT_DIR) \
		$(OPENROAD) flow/scripts/placement_checks.tcl > $(LOGS)/place_checks_$$mode.log 2>&1 \
		|| { tail -30 $(LOGS)/place_checks_$$mode.log; exit 1; }; \
		tail -n +1 $(REPORTS)/place_checks_$$mode.rpt; \
	done

# The placement checks must fail on an overlapped SRAM, a tap cell off VDD and
# a constraint that names a missing port.
place-checks-bad:
	ODB=$(PLACED_ODB) BAD_ODB=$(BUILD_DIR)/place_checks_bad.odb \
		$(OPENROAD) tests/cases/place_checks_bad.tcl
	if ODB=$(BUILD_DIR)/place_checks_bad.odb MODE=func REPORT=$(BUILD_DIR)/place_checks_bad.rpt \
		EXTRA_SDC=tests/cases/unmatched_port.sdc PLATFORM_DIR=$(PLATFORM_DIR) PROJECT_DIR=$(PROJECT_DIR) \
		$(OPENROAD) flow/scripts/placement_checks.tcl > $(BUILD_DIR)/place_checks_bad.log 2>&1; then \
		echo "placement checks passed a bad placement"; exit 1; \
	else \
		grep FAIL $(BUILD_DIR)/place_checks_bad.rpt; \
		echo "placement checks failed the bad placement, as they must"; \
	fi

check-floorplan:
	ODB=$(PLACED_ODB) SETUP_MK=$(SETUP_MK) CONFIG_MK=$(PROJECT_DIR)/flow/config.mk LEVEL_MK=$(LEVEL_MK) \
		$(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a placed database with a mirrored SRAM, an ingress
# pin on the east edge and a broken scan chain.
check-floorplan-bad:
	ODB=$(PLACED_ODB) BAD_ODB=$(BUILD_DIR)/check_floorplan_bad.odb \
		$(OPENROAD) tests/cases/check_floorplan_bad.tcl
	if ODB=$(BUILD_DIR)/check_floorplan_bad.odb SETUP_MK=$(SETUP_MK) \
		CONFIG_MK=$(PROJECT_DIR)/flow/config.mk LEVEL_MK=$(LEVEL_MK) $(OPENROAD) scripts/check_floorplan.tcl; then \
		echo "check_floorplan passed a bad floorplan"; exit 1; \
	else \
		echo "check_floorplan failed the bad floorplan, as it must"; \
	fi

# Port registers of each stream where the placer puts them without pins, from
# which a level's pin stretches are drawn
port-registers:
	ODB=$(RESULTS)/3_1_place_gp_skip_io.odb $(OPENROAD) flow/scripts/port_registers.tcl

# Outline at the level's freeze, measured on the scan-inserted placed netlist
# Once a level's core area is frozen (FROZEN_CORE_AREA in its configuration),
# it stays at that figure and the die, which is the block's outline, is drawn
# 3:2 around it. Before that, the placement comes from a provisional outline
# (make place PROVISIONAL_OUTLINE=1) and the core is sized from its cells.
outline:
	ODB=$(PLACED_ODB) UTILIZATION=0.56 ASPECT=1.5 CORE_AREA_UM2=$(FROZEN_CORE_AREA) OUTLINE_MK=$(OUTLINE_MK) \
		GENERATOR="make outline LEVEL=$(LEVEL)" $(OPENROAD) flow/scripts/outline.tcl

# Layout picture of the placed design
PLACED_DEF := $(RESULTS)/3_3_place_gp.def
PLACED_IMAGE := $(REPORTS)/placed.png
IMAGE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(foreach name,fakeram_256x128 fakeram7_64x256 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(name).lef)
image:
	ODB=$(PLACED_ODB) DEF=$(PLACED_DEF) $(OPENROAD) flow/scripts/write_def.tcl > /dev/null
	$(PYTHON_EXE) flow/scripts/layout_image.py $(PLACED_DEF) $(PLACED_IMAGE) $(IMAGE_LEFS)

# SLVT share of the cells (ODB or Verilog netlist)
VT_INPUT ?= $(PLACED_ODB)
vt-share:
	VT_INPUT=$(VT_INPUT) $(OPENROAD) flow/scripts/vt_share.tcl

vt-share-bad:
	if VT_INPUT=tests/cases/vt_share_over_cap.v $(OPENROAD) flow/scripts/vt_share.tcl; then \
		echo "vt_share passed a netlist over the cap"; exit 1; \
	else \
		echo "vt_share failed the netlist over the cap, as it must"; \
	fi

clean-flow:
	rm -rf $(FLOW_WORK) $(PLATFORM_OUT)

# Verification and landing checks
include mk/verify.mk
include mk/signoff.mk
include mk/handoff.mk
include mk/pictures.mk
