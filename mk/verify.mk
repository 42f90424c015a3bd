# Verification targets: model, unit benches, four-state check, sign-off runs

SIGNOFF_CONFIG := signoff/auriga_cep.toml
SIGNOFF_OUT := $(BUILD_DIR)/signoff
SIM_DIR := $(BUILD_DIR)/sim
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
CELL_MODELS := tb/cells/ICGx1_ASAP7_75t_L.v
MACRO_MODELS := $(wildcard tb/macros/*.v)
PYTEST := PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider

.PHONY: density-map ci model vectors unit fourstate bench mutants coverage early signoff-early signoff

# Reference model against the published vectors, and the bench's vector files
model:
	$(PYTEST) tests/test_model.py

vectors:
	python3 model/make_vectors.py

# Unit benches of the AES units
unit:
	mkdir -p $(SIM_DIR)
	iverilog -g2012 -I tests/unit -o $(SIM_DIR)/round_unit_tb.vvp tests/unit/round_unit_tb.v \
		rtl/round_unit.v rtl/aes_sbox.v rtl/aes_mix_column.v rtl/clock_gate.v $(CELL_MODELS)
	vvp -n $(SIM_DIR)/round_unit_tb.vvp | tee $(SIM_DIR)/round_unit_tb.log
	grep -q "round_unit_tb PASS" $(SIM_DIR)/round_unit_tb.log
	iverilog -g2012 -I tests/unit -o $(SIM_DIR)/tweak_unit_tb.vvp tests/unit/tweak_unit_tb.v \
		rtl/tweak_unit.v rtl/aes_sbox.v rtl/aes_mix_column.v rtl/clock_gate.v $(CELL_MODELS)
	vvp -n $(SIM_DIR)/tweak_unit_tb.vvp | tee $(SIM_DIR)/tweak_unit_tb.log
	grep -q "tweak_unit_tb PASS" $(SIM_DIR)/tweak_unit_tb.log

# Four-state simulation: no control output unknown after reset
fourstate:
	mkdir -p $(SIM_DIR)
	iverilog -g2012 -o $(SIM_DIR)/fourstate.vvp tests/fourstate/fourstate_tb.v \
		$(RTL_FILES) $(MACRO_MODELS) $(CELL_MODELS)
	vvp -n $(SIM_DIR)/fourstate.vvp | tee $(SIM_DIR)/fourstate.log
	grep -q "^1 passed, 0 failed" $(SIM_DIR)/fourstate.log

# Sign-off groups, each in its own folder since a run empties its folder
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(SIGNOFF_OUT)/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out $(SIGNOFF_OUT)/coverage

signoff-early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out $(SIGNOFF_OUT)/early

# Landing checks, as .ci/run calls them
ci:
	scripts/ci.sh

# Local density of the placed core, with the engine column summarized
DENSITY_MAP := $(REPORTS)/density.png
density-map:
	openroad -python -exit flow/scripts/density_map.py $(PLACED_ODB) $(DENSITY_MAP) | tee $(REPORTS)/density.txt
