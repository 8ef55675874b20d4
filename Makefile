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

.PHONY: synth floorplan scan place ci-flow eqcheck ci clean model-test bench early floorplan-check scan-shift reset-check signoff image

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

# clock trees and their repair
CTS := $(BUILD)/5_cts
ROUTE := $(BUILD)/6_route
FINAL := $(BUILD)/7_final

.PHONY: cts route final clock-report

cts: $(CTS)/$(DESIGN).odb

$(CTS)/$(DESIGN).odb: $(PLACE)/$(DESIGN).odb flow/cts.tcl flow/common.tcl
	$(call layout_step,$@,$<,flow/cts.tcl)
	cat $(CTS)/summary.txt

# routing, antennas and fill
# the detailed router runs on 8 threads.
route: $(ROUTE)/$(DESIGN).odb

$(ROUTE)/$(DESIGN).odb: private NUM_CORES = 8
$(ROUTE)/$(DESIGN).odb: $(CTS)/$(DESIGN).odb flow/route.tcl flow/common.tcl
	$(call layout_step,$@,$<,flow/route.tcl)
	cat $(ROUTE)/global_route.txt

# final database, netlist and GDS
# the cells' and SRAMs' layouts from the kit are merged into the final DEF
# with the kit's layer map, each cell kept as an instance. The technology
# file is made in the DEF's folder, because KLayout counts its LEF paths
# from there and, where they miss, drops the vias with only a warning.
KIT_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(patsubst $(SRAM_DIR)/lef/%.lef,$(SRAM_DIR)/gds/%.gds,$(ADDITIONAL_LEFS))
LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

final: $(FINAL)/$(DESIGN).gds

$(FINAL)/$(DESIGN).odb: $(ROUTE)/$(DESIGN).odb flow/final.tcl flow/common.tcl
	$(call layout_step,$@,$<,flow/final.tcl)
	cat $(FINAL)/summary.txt

$(FINAL)/$(DESIGN).gds: $(FINAL)/$(DESIGN).odb
	$(ORFS) do-klayout_tech do-klayout OBJECTS_DIR=$(abspath $(FINAL)) RESULTS_DIR=$(abspath $(FINAL)) > /dev/null
	echo 'klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(abspath $(FINAL))/$(DESIGN).def \
	  -rd in_files="$(KIT_GDS)" -rd seal_file= -rd out_file=$(abspath $@) \
	  -rd tech_file=$(abspath $(FINAL))/klayout.lyt -rd layer_map=$(LAYER_MAP) -r $$UTILS_DIR/def2stream.py' \
	  | $(ORFS) bash > $(FINAL)/gds.log 2>&1 || { tail -20 $(FINAL)/gds.log; false; }

# clock report
# insertion delay and skew of clk from the final database, extracted, in a
# session for each corner. The limits are the specification's and can be
# given on the command line.
CLOCK_INSERTION_LIMIT ?= 3.0
CLOCK_SKEW_LIMIT ?= 0.6
CLOCK_CORNERS := slow typical fast
slow_libraries := $(SLOW_LIB_FILES)
fast_libraries := $(FAST_LIB_FILES)
typical_libraries := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(patsubst %_slow_1p08V_125C.lib,%_typ_1p20V_25C.lib,$(filter $(SRAM_DIR)/%,$(SLOW_LIB_FILES)))

clock-report: $(addprefix clock-report-,$(CLOCK_CORNERS))

clock-report-%: $(FINAL)/$(DESIGN).odb scripts/clock_report.tcl
	LAYOUT_DB=$(abspath $<) CLOCK_CORNER=$* CORNER_LIB_FILES='$($*_libraries)' \
	  SPEF_FILE=$(abspath $(FINAL))/$(DESIGN)_$*.spef \
	  INSERTION_LIMIT_NS=$(CLOCK_INSERTION_LIMIT) SKEW_LIMIT_NS=$(CLOCK_SKEW_LIMIT) \
	  $(call layout_report,scripts/clock_report.tcl,$(FINAL)/clock_$*.txt)
	sed -n '/^clock clk/,$$p' $(FINAL)/clock_$*.txt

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

# coverage is held from RTL freeze on
bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/bench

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

# sign-off
# the whole run at the virus window, then power and drop at the pass-2
# window of the same workload run, each with the drop at the clock-tree
# cells, and the project's checks of the final layout and netlist.
signoff: final clock-report reset-check
	python3 scripts/check_floorplan.py $(FINAL)/$(DESIGN).def --stage routed
	python3 scripts/scan_shift.py $(FINAL)/$(DESIGN).v --out $(BUILD)/scan_shift_final
	signoff run signoff/$(DESIGN).toml --out $(SIGNOFF_OUT)/$(DESIGN)
	python3 scripts/clock_ir.py $(FINAL)/$(DESIGN).def $(SIGNOFF_OUT)/$(DESIGN)/ir
	signoff run signoff/$(DESIGN).toml -D window=pass2 --only power,ir --out $(SIGNOFF_OUT)/pass2
	python3 scripts/clock_ir.py $(FINAL)/$(DESIGN).def $(SIGNOFF_OUT)/pass2/ir

# layout picture for the README
image: $(FINAL)/$(DESIGN).odb
	PLATFORM_DIR=$(PLATFORM_DIR) ADDITIONAL_LEFS='$(ADDITIONAL_LEFS)' LAYOUT_DEF=$(FINAL)/$(DESIGN).def \
	  LAYOUT_IMAGE=doc/layout.png QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_image.tcl > $(FINAL)/image.log 2>&1

clean:
	rm -rf $(BUILD)
