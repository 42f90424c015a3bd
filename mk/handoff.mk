# Hand-off views from the routed design

HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_ODB ?= $(ECO_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(ECO_RESULTS)/6_final.gds
HANDOFF_MODES := func shift capture
HANDOFF_CORNERS := slow typical fast

# A dry run takes the global route, estimates its parasitics instead of
# extracting them and copies no GDS. Its views only try out the scripts.
HANDOFF_DRY_RUN ?= 0
ifeq ($(HANDOFF_DRY_RUN),1)
HANDOFF_DIR := $(BUILD_DIR)/handoff_dry_run
HANDOFF_ODB := $(RESULTS)/5_1_grt.odb
endif

HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_RUN = ODB=$(HANDOFF_ODB) OUTPUT_DIR=$(HANDOFF_DIR) WORK_DIR=$(HANDOFF_WORK) \
	DRY_RUN=$(HANDOFF_DRY_RUN) PLATFORM_DIR=$(PLATFORM_DIR) PROJECT_DIR=$(PROJECT_DIR) \
	$(OPENROAD) flow/scripts/handoff.tcl
HANDOFF_VIEWS := auriga_cep.v auriga_cep.lef \
	$(foreach mode,$(HANDOFF_MODES),auriga_cep_$(mode).sdc) \
	$(foreach corner,$(HANDOFF_CORNERS),auriga_cep_$(corner).spef auriga_cep_$(corner).lib) \
	$(if $(filter 1,$(HANDOFF_DRY_RUN)),,auriga_cep.gds)

.PHONY: handoff

handoff:
	test -s $(HANDOFF_ODB) || { echo "handoff: $(HANDOFF_ODB) is missing"; exit 1; }
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_WORK)
	if [ $(HANDOFF_DRY_RUN) != 1 ]; then \
		test -s $(HANDOFF_GDS) || { echo "handoff: $(HANDOFF_GDS) is missing"; exit 1; }; \
		cp $(HANDOFF_GDS) $(HANDOFF_DIR)/auriga_cep.gds; \
	fi
	STEP=physical $(HANDOFF_RUN) > $(HANDOFF_WORK)/physical.log 2>&1 \
		|| { tail -30 $(HANDOFF_WORK)/physical.log; exit 1; }
	for mode in $(HANDOFF_MODES); do \
		STEP=sdc MODE=$$mode $(HANDOFF_RUN) > $(HANDOFF_WORK)/sdc_$$mode.log 2>&1 \
			|| { tail -30 $(HANDOFF_WORK)/sdc_$$mode.log; exit 1; }; \
	done
	for corner in $(HANDOFF_CORNERS); do \
		STEP=model CORNER=$$corner $(HANDOFF_RUN) > $(HANDOFF_WORK)/model_$$corner.log 2>&1 \
			|| { tail -30 $(HANDOFF_WORK)/model_$$corner.log; exit 1; }; \
	done
	for view in $(HANDOFF_VIEWS); do \
		test -s $(HANDOFF_DIR)/$$view || { echo "handoff: $$view was not written"; exit 1; }; \
	done
	ls -l $(HANDOFF_DIR)
