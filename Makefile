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

.PHONY: synth floorplan scan place ci-flow eqcheck ci clean model-test bench early floorplan-check scan-shift reset-check signoff image stamps

# input stamps
# each stage depends on a stamp of its inputs' content, the tool versions and
# the settings that reach it, besides the previous stage's output. A stamp
# is rewritten only when that content changes, so a fresh checkout over a
# kept build folder redoes only the stages whose inputs changed. The
# settings go to a file beside the stamp, which shows what was counted.
STAMPS := $(BUILD)/stamps
$(shell mkdir -p $(STAMPS))
KIT_FILES := $(PLATFORM_DIR)/config.mk $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules \
  $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(ADDITIONAL_LEFS) $(SLOW_LIB_FILES) $(FAST_LIB_FILES)
# the functional constraints source sign-off's port budget procedures
SIGNOFF_SDC := /opt/signoff/sdc.tcl
FLOW_SETTINGS = $(foreach name,DESIGN_NAME PLATFORM PLATFORM_DIR ADDITIONAL_LEFS CORNERS \
  SLOW_LIB_FILES FAST_LIB_FILES CTS_ARGS,$(name)=$($(name)))

# $(1) the stage's own files, $(2) its tool's version and command, $(3) its
# thread count
define stamp
	$(file >$@.settings,$(2) cores=$(3) $(FLOW_SETTINGS))
	python3 scripts/stamp.py $@ $(1) constraints/func.sdc $(SIGNOFF_SDC) --stamp $(STAMPS)/kit --settings $@.settings
endef

$(STAMPS)/kit: FORCE
	python3 scripts/stamp.py $@ $(KIT_FILES)

stamps: $(addprefix $(STAMPS)/,kit synth floorplan scan place cts route final gds)

FORCE:
.PHONY: FORCE

# synthesis
synth: $(SYNTH)/$(DESIGN).v

$(STAMPS)/synth: FORCE | $(STAMPS)/kit
	$(call stamp,design.json $(VERILOG_FILES:$(PROJECT_DIR)/%=%) constraints/func.sdc tools/synth.tcl,$(SYNTH_VERSION) $(value synthesize),$(NUM_CORES))

$(SYNTH)/$(DESIGN).v: $(STAMPS)/synth
	$(call synthesize,$(SYNTH))
	cp $(SDC_FILE) $(SYNTH)/$(DESIGN).sdc

# floorplan, macros and pins
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/macros.tcl flow/pins.tcl

floorplan: $(FLOORPLAN)/$(DESIGN).odb

$(STAMPS)/floorplan: FORCE | $(STAMPS)/kit
	$(call stamp,$(FLOORPLAN_SCRIPTS) flow/common.tcl,$(LAYOUT_VERSION) $(value layout_step),$(NUM_CORES))

$(FLOORPLAN)/$(DESIGN).odb: $(SYNTH)/$(DESIGN).v $(STAMPS)/floorplan
	$(call layout_step,$@,$<,$(FLOORPLAN_SCRIPTS))

# scan flops, then the power grid
SCAN_SCRIPTS := flow/scan.tcl flow/pdn.tcl

scan: $(SCAN)/$(DESIGN).odb

$(STAMPS)/scan: FORCE | $(STAMPS)/kit
	$(call stamp,$(SCAN_SCRIPTS) flow/common.tcl scripts/check_floorplan.py,$(LAYOUT_VERSION) $(value layout_step),$(NUM_CORES))

$(SCAN)/$(DESIGN).odb: $(FLOORPLAN)/$(DESIGN).odb $(STAMPS)/scan
	$(call layout_step,$@,$<,$(SCAN_SCRIPTS))
	python3 scripts/check_floorplan.py $(SCAN)/$(DESIGN).def --stage floorplan > $(SCAN)/floorplan_check.txt \
	  || { grep FAIL $(SCAN)/floorplan_check.txt; false; }

# placement
place: $(PLACE)/$(DESIGN).odb

$(STAMPS)/place: FORCE | $(STAMPS)/kit
	$(call stamp,flow/place.tcl flow/stitch.tcl flow/common.tcl,$(LAYOUT_VERSION) $(value layout_step),$(NUM_CORES))

$(PLACE)/$(DESIGN).odb: $(SCAN)/$(DESIGN).odb $(STAMPS)/place
	$(call layout_step,$@,$<,flow/place.tcl)

# clock trees and their repair
CTS := $(BUILD)/5_cts
ROUTE := $(BUILD)/6_route
FINAL := $(BUILD)/7_final

.PHONY: cts route final clock-report

cts: $(CTS)/$(DESIGN).odb

$(STAMPS)/cts: FORCE | $(STAMPS)/kit
	$(call stamp,flow/cts.tcl flow/common.tcl,$(LAYOUT_VERSION) $(value layout_step),$(NUM_CORES))

$(CTS)/$(DESIGN).odb: $(PLACE)/$(DESIGN).odb $(STAMPS)/cts
	$(call layout_step,$@,$<,flow/cts.tcl)
	cat $(CTS)/summary.txt

# routing, antennas and fill
# the detailed router runs on 8 threads.
route: $(ROUTE)/$(DESIGN).odb

ROUTE_CORES := 8

$(STAMPS)/route: FORCE | $(STAMPS)/kit
	$(call stamp,flow/route.tcl flow/common.tcl,$(LAYOUT_VERSION) $(value layout_step),$(ROUTE_CORES))

$(ROUTE)/$(DESIGN).odb: private NUM_CORES = $(ROUTE_CORES)
$(ROUTE)/$(DESIGN).odb: $(CTS)/$(DESIGN).odb $(STAMPS)/route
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
KLAYOUT_VERSION := $(shell klayout -v 2>&1)

final: $(FINAL)/$(DESIGN).gds

$(STAMPS)/final: FORCE | $(STAMPS)/kit
	$(call stamp,flow/final.tcl flow/common.tcl,$(LAYOUT_VERSION) $(value layout_step),$(NUM_CORES))

$(FINAL)/$(DESIGN).odb: $(ROUTE)/$(DESIGN).odb $(STAMPS)/final
	$(call layout_step,$@,$<,flow/final.tcl)
	cat $(FINAL)/summary.txt

$(STAMPS)/gds: FORCE | $(STAMPS)/kit
	$(call stamp,$(KIT_GDS) $(LAYER_MAP) $(FLOW_HOME)/util/def2stream.py,$(KLAYOUT_VERSION),1)

$(FINAL)/$(DESIGN).gds: $(FINAL)/$(DESIGN).odb $(STAMPS)/gds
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

clock-report: $(addprefix $(FINAL)/clock_,$(addsuffix .txt,$(CLOCK_CORNERS)))
	for corner in $(CLOCK_CORNERS); do sed -n '/^clock clk/,$$p' $(FINAL)/clock_$$corner.txt; done

$(STAMPS)/clock-report: FORCE | $(STAMPS)/kit
	$(call stamp,scripts/clock_report.tcl $(typical_libraries),$(LAYOUT_VERSION) $(value layout_report) \
	  $(CLOCK_INSERTION_LIMIT) $(CLOCK_SKEW_LIMIT),$(NUM_CORES))

# the report is kept only where it passed, so a miss is reported again
$(FINAL)/clock_%.txt: $(FINAL)/$(DESIGN).odb $(STAMPS)/clock-report
	LAYOUT_DB=$(abspath $<) CLOCK_CORNER=$* CORNER_LIB_FILES='$($*_libraries)' \
	  SPEF_FILE=$(abspath $(FINAL))/$(DESIGN)_$*.spef \
	  INSERTION_LIMIT_NS=$(CLOCK_INSERTION_LIMIT) SKEW_LIMIT_NS=$(CLOCK_SKEW_LIMIT) \
	  $(call layout_report,scripts/clock_report.tcl,$@)

# checks
# every layout step fails on a constraint that matches nothing and on an
# illegal macro, the scan stage on a miss of the floorplan targets, and
# placement on an untimed endpoint, an illegal cell and an open supply.
ci-flow: place
	cat $(PLACE)/summary.txt

eqcheck: $(BUILD)/equivalence/report.json

$(STAMPS)/eqcheck: FORCE | $(STAMPS)/kit
	$(call stamp,design.json $(VERILOG_FILES:$(PROJECT_DIR)/%=%) tools/eqcheck.yaml,$(SYNTH_VERSION) $(EQUIV_VERSION) $(value prove_equal),$(NUM_CORES))

$(BUILD)/equivalence/report.json: $(PLACE)/$(DESIGN).odb $(STAMPS)/eqcheck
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
# cells, the project's checks of the final layout and netlist, the IR maps,
# the slack by path group and the hand-off views. SIGNOFF_FLAGS=--record
# renews runs/signoff.csv after a change that moves the main figures.
signoff: final clock-report reset-check
	python3 scripts/check_floorplan.py $(FINAL)/$(DESIGN).def --stage routed
	python3 scripts/scan_shift.py $(FINAL)/$(DESIGN).v --out $(BUILD)/scan_shift_final
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(DESIGN)
	python3 scripts/clock_ir.py $(FINAL)/$(DESIGN).def $(SIGNOFF_OUT)/$(DESIGN)/ir
	signoff run signoff/$(DESIGN).toml -D window=pass2 --only power,ir --out $(SIGNOFF_OUT)/pass2
	python3 scripts/clock_ir.py $(FINAL)/$(DESIGN).def $(SIGNOFF_OUT)/pass2/ir
	$(MAKE) --no-print-directory ir-maps margins views

# IR maps and power by unit
# the pictures in doc/ are drawn from the two sign-off runs of the final
# layout, at 1.25 times their power, and name the commit they were made at.
COMMIT := $(shell git describe --always --dirty 2>/dev/null)
IR_RUNS := --run virus $(SIGNOFF_OUT)/$(DESIGN) $(FINAL)/$(DESIGN).def \
  --run pass2 $(SIGNOFF_OUT)/pass2 $(FINAL)/$(DESIGN).def

.PHONY: ir-maps

ir-maps:
	python3 scripts/ir_maps.py $(IR_RUNS) --commit $(COMMIT) --out doc --table $(BUILD)/ir_regions.rst
	python3 scripts/power_by_unit.py $(IR_RUNS) --table $(BUILD)/power_by_unit.rst

# layout picture for the README
# the cells are drawn by unit from the final DEF, since the router's viewer
# colours a highlight only in a few fixed colours.
image: $(FINAL)/$(DESIGN).odb
	PLATFORM_DIR=$(PLATFORM_DIR) ADDITIONAL_LEFS='$(ADDITIONAL_LEFS)' LAYOUT_DEF=$(FINAL)/$(DESIGN).def \
	  LAYOUT_IMAGE=doc/layout.png QT_QPA_PLATFORM=offscreen python3 scripts/layout_image.py > $(FINAL)/image.log 2>&1 \
	  || { tail -5 $(FINAL)/image.log; false; }

# slack by path group
# each mode and corner is timed in a session of its own on the parasitics of
# a sign-off run, whose report the worst slack is checked against.
MARGIN_SIGNOFF ?= $(SIGNOFF_OUT)/$(DESIGN)
MARGIN_TOLERANCE ?= 0.003
MARGIN_SESSIONS := func-slow func-fast shift-slow shift-fast
slow_signoff_corner := slow_1p08V_125C
fast_signoff_corner := fast_1p32V_m40C
margin_mode = $(firstword $(subst -, ,$*))
margin_corner = $(lastword $(subst -, ,$*))

.PHONY: margins

margins: $(addprefix margins-,$(MARGIN_SESSIONS))

margins-%: $(FINAL)/$(DESIGN).odb scripts/path_groups.tcl $(MARGIN_SIGNOFF)/report.json
	LAYOUT_DB=$(abspath $<) TIMING_MODE=$(margin_mode) TIMING_CORNER=$($(margin_corner)_signoff_corner) \
	  CORNER_LIB_FILES='$($(margin_corner)_libraries)' SDC_FILE=$(abspath constraints/$(margin_mode).sdc) \
	  SPEF_FILE=$(abspath $(MARGIN_SIGNOFF))/parasitics/$($(margin_corner)_signoff_corner).spef \
	  SIGNOFF_REPORT=$(abspath $(MARGIN_SIGNOFF))/report.json MATCH_TOLERANCE_NS=$(MARGIN_TOLERANCE) \
	  $(call layout_report,scripts/path_groups.tcl,$(FINAL)/margins_$*.txt)
	sed -n '/^slack by/,$$p' $(FINAL)/margins_$*.txt

# hand-off views
include flow/views.mk

clean:
	rm -rf $(BUILD)
