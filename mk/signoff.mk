# Sign-off of the routed design: the command in every mode and corner, then
# the project's own scripts for what it does not judge

FINAL_ODB := $(ECO_RESULTS)/6_final.odb
SIGNOFF_STEPS := signoff-run scan-sim fourstate vt-share-final check-floorplan rc-correlation

.PHONY: signoff signoff-run vt-share-final power-sources image-final

signoff: eco
	scripts/signoff.sh $(SIGNOFF_STEPS)

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -D work=$(FLOW_WORK) -D variant=eco --out $(SIGNOFF_OUT)/full

vt-share-final:
	VT_INPUT=$(FINAL_ODB) $(OPENROAD) flow/scripts/vt_share.tcl

# Bump feed points for the drop analysis, from the grid, which is complete
# once the floorplan is built
power-sources:
	ODB=$(PLACED_ODB) SOURCES_TOML=signoff/power_sources.toml $(OPENROAD) flow/scripts/power_sources.tcl

# Layout picture of the routed design
FINAL_DEF := $(RESULTS)/6_final_image.def
FINAL_IMAGE := $(REPORTS)/final.png
image-final:
	ODB=$(FINAL_ODB) DEF=$(FINAL_DEF) $(OPENROAD) flow/scripts/write_def.tcl > /dev/null
	$(PYTHON_EXE) flow/scripts/layout_image.py $(FINAL_DEF) $(FINAL_IMAGE) $(IMAGE_LEFS)
