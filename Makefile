SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD := build/zelkova_rae

include flow/config.mk
include tools/tools.mk

DESIGN := $(DESIGN_NAME)
SYNTH := $(BUILD)/1_synth
FLOORPLAN := $(BUILD)/2_floorplan
SCAN := $(BUILD)/3_scan
PLACE := $(BUILD)/4_place

.PHONY: synth floorplan scan place ci-flow eqcheck ci clean model-test bench early floorplan-check scan-shift reset-check

# synthesis
synth: $(SYNTH)/$(DESIGN).v

$(SYNTH)/$(DESIGN).v: $(VERILOG_FILES) $(SDC_FILE) flow/config.mk tools/synth.tcl
	$(call synthesize,$(SYNTH))
	cp $(SDC_FILE) $(SYNTH)/$(DESIGN).sdc

# floorplan, macros and pins
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/macros.tcl flow/pins.tcl

floorplan: $(FLOORPLAN)/$(DESIGN).odb

$(FLOORPLAN)/$(DESIGN).odb: $(SYNTH)/$(DESIGN).v $(FLOORPLAN_SCRIPTS) flow/common.tcl
	$(call layout_step,$@,$<,$(FLOORPLAN_SCRIPTS))

# scan flops, then the power grid
SCAN_SCRIPTS := flow/scan.tcl flow/pdn.tcl

scan: $(SCAN)/$(DESIGN).odb

$(SCAN)/$(DESIGN).odb: $(FLOORPLAN)/$(DESIGN).odb $(SCAN_SCRIPTS) flow/common.tcl scripts/check_floorplan.py
	$(call layout_step,$@,$<,$(SCAN_SCRIPTS))
	python3 scripts/check_floorplan.py $(SCAN)/$(DESIGN).def --stage floorplan > $(SCAN)/floorplan_check.txt \
	  || { grep FAIL $(SCAN)/floorplan_check.txt; false; }

# placement
place: $(PLACE)/$(DESIGN).odb

$(PLACE)/$(DESIGN).odb: $(SCAN)/$(DESIGN).odb flow/place.tcl flow/stitch.tcl flow/common.tcl
	$(call layout_step,$@,$<,flow/place.tcl)

# checks
# every layout step fails on a constraint that matches nothing and on an
# illegal macro, the scan stage on a miss of the floorplan targets, and
# placement on an untimed endpoint, an illegal cell and an open supply.
ci-flow: place
	cat $(PLACE)/summary.txt

eqcheck: $(BUILD)/equivalence/report.json

$(BUILD)/equivalence/report.json: $(PLACE)/$(DESIGN).odb $(VERILOG_FILES)
	$(call prove_equal,$(BUILD)/equivalence,$(PLACE)/$(DESIGN).v,$(SYNTH)/stages)

# continuous integration
SIGNOFF_OUT := $(BUILD)/signoff

model-test:
	python3 model/test_model.py

bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/bench

early: ci-flow
	signoff run signoff/$(DESIGN).toml --early $(PLACE)/$(DESIGN).def

floorplan-check: place
	python3 scripts/check_floorplan.py $(PLACE)/$(DESIGN).def --stage placed

scan-shift: place
	python3 scripts/scan_shift.py $(PLACE)/$(DESIGN).v --out $(BUILD)/scan_shift

reset-check: synth
	python3 scripts/reset_check.py rtl $(SYNTH)/$(DESIGN).v --out $(BUILD)/reset_check

ci: model-test bench ci-flow eqcheck early floorplan-check scan-shift reset-check
	@echo "$(words $^) passed, 0 failed"

clean:
	rm -rf $(BUILD)
