SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# grades
# releases 2.0, 2.1 and 3.0 are the 125 MHz grade, each a full layout in a
# build folder of its own: 3.0 and 2.1 of rtl/, 2.0 of release 1.3's
# sources. Release 3.0 lays release 2.1's RTL out on a square outline, and
# release 3.1 is a metal-only ECO of release 3.0's layout, whose stages it
# shares. Releases 1.1 to 1.3 are the 117.5 MHz grade, whose full layout is
# release 1.1. CLOCK_GRADE picks the clock periods out of the constraints.
RELEASE ?= 3.1
ifneq ($(filter 3.0 3.1,$(RELEASE)),)
BUILD := build/zelkova_rae_sq
export CLOCK_GRADE := g125
else ifeq ($(RELEASE),2.1)
BUILD := build/zelkova_rae_g125_lp
export CLOCK_GRADE := g125
else ifeq ($(RELEASE),2.0)
BUILD := build/zelkova_rae_g125
export CLOCK_GRADE := g125
else
BUILD := build/zelkova_rae
export CLOCK_GRADE := g117
endif
FULL_125 := $(filter 2.0 2.1 3.0 3.1,$(RELEASE))
LOW_POWER := $(filter 2.1 3.0 3.1,$(RELEASE))
SQUARE := $(filter 3.0 3.1,$(RELEASE))

# the square outline of release 3.0, and its clock gates' clusters sized by
# what one gate cell drives
export OUTLINE := $(if $(SQUARE),square,wide)
export GATE_CLUSTERS := $(if $(SQUARE),drive,fixed)

include flow/config.mk
include tools/tools.mk

DESIGN := $(DESIGN_NAME)
SYNTH := $(BUILD)/1_synth
FLOORPLAN := $(BUILD)/2_floorplan
SCAN := $(BUILD)/3_scan
PLACE := $(BUILD)/4_place
CTS := $(BUILD)/5_cts
ROUTE := $(BUILD)/6_route
FINAL := $(BUILD)/7_final

# sources of each release
# rtl/, tb/ and design.json hold the latest release. Each later release's
# change is kept in eco/ as patches, which make takes back off a copy of
# them, newest first, to get an earlier release's sources. The copy must
# then give the digest taken of that release's sources, before its file
# list is made to point into it. Release 2.0 is release 1.3's sources.
PATCHES_2_1 := eco/release_2_1_rtl.patch
PATCHES_1_3 := eco/release_1_3_rtl.patch eco/release_1_3_tb.patch
PATCHES_1_2 := eco/release_1_2_rtl.patch eco/release_1_2_tb.patch
BASE_SRC := build/zelkova_rae/src
METAL_SRC := build/zelkova_rae_metal/src

# sources of the full layout: release 1.1's, or for the 125 MHz grade
# the release's sources with the grade's design file
G125 := build/zelkova_rae_g125
G125_SRC := $(G125)/src
LP := build/zelkova_rae_g125_lp
LP_SRC := $(LP)/src
SQ := build/zelkova_rae_sq
SQ_SRC := $(SQ)/src
FLOW_SRC := $(BUILD)/src

# release 1.2, an ECO on the release 1.1 layout
ECO := build/zelkova_rae_eco
ECO_SRC := $(ECO)/src
ECO_SYNTH := $(ECO)/1_synth
ECO_LAYOUT := $(ECO)/8_eco

# release 1.3, a metal-only ECO on the release 1.2 layout
METAL := build/zelkova_rae_metal
METAL_SYNTH := $(METAL)/1_synth
METAL_LAYOUT := $(METAL)/9_metal

# release 3.1, a metal-only ECO on the release 3.0 layout, of release 3.0's
# sources with the set-up lock patched in
SQ_METAL := build/zelkova_rae_sq_metal
SQ_METAL_SRC := $(SQ_METAL)/src
SQ_METAL_SYNTH := $(SQ_METAL)/1_synth
SQ_METAL_LAYOUT := $(SQ_METAL)/8_metal
PATCHES_3_1 := eco/release_3_1_rtl.patch eco/release_3_1_tb.patch

# the layout that sign-off, the reports and the views take
ifeq ($(RELEASE),3.1)
LAYOUT := $(SQ_METAL_LAYOUT)
LAYOUT_BUILD := $(SQ_METAL)
LAYOUT_SYNTH := $(SQ_METAL_SYNTH)
LAYOUT_SOURCES := $(SQ_METAL_SRC)/design.json
SIGNOFF_NAME := $(DESIGN)_sq_metal
else ifeq ($(RELEASE),3.0)
LAYOUT := $(FINAL)
LAYOUT_BUILD := $(BUILD)
LAYOUT_SYNTH := $(SYNTH)
LAYOUT_SOURCES := $(FLOW_SRC)/design.json
SIGNOFF_NAME := $(DESIGN)_sq
else ifeq ($(RELEASE),2.1)
LAYOUT := $(FINAL)
LAYOUT_BUILD := $(BUILD)
LAYOUT_SYNTH := $(SYNTH)
LAYOUT_SOURCES := $(FLOW_SRC)/design.json
SIGNOFF_NAME := $(DESIGN)_g125_lp
else ifeq ($(RELEASE),2.0)
LAYOUT := $(FINAL)
LAYOUT_BUILD := $(BUILD)
LAYOUT_SYNTH := $(SYNTH)
LAYOUT_SOURCES := $(FLOW_SRC)/design.json
SIGNOFF_NAME := $(DESIGN)_g125
else ifeq ($(RELEASE),1.1)
LAYOUT := $(FINAL)
LAYOUT_BUILD := $(BUILD)
LAYOUT_SYNTH := $(SYNTH)
LAYOUT_SOURCES := $(BASE_SRC)/design.json
SIGNOFF_NAME := $(DESIGN)
else ifeq ($(RELEASE),1.2)
LAYOUT := $(ECO_LAYOUT)
LAYOUT_BUILD := $(ECO)
LAYOUT_SYNTH := $(ECO_SYNTH)
LAYOUT_SOURCES := $(ECO_SRC)/design.json
SIGNOFF_NAME := $(DESIGN)_eco
else ifeq ($(RELEASE),1.3)
LAYOUT := $(METAL_LAYOUT)
LAYOUT_BUILD := $(METAL)
LAYOUT_SYNTH := $(METAL_SYNTH)
LAYOUT_SOURCES := $(METAL_SRC)/design.json
SIGNOFF_NAME := $(DESIGN)_metal
else
$(error RELEASE is 3.1, 3.0, 2.1, 2.0, 1.3, 1.2 or 1.1)
endif
SIGNOFF_OUT := $(LAYOUT_BUILD)/signoff

.PHONY: synth floorplan scan place ci-flow eqcheck ci clean model-test bench gather-gate early floorplan-check scan-shift reset-check signoff image stamps

# tools and packages
# sign-off needs all of them, so it stops before its first stage where one
# is missing, and says which.
SIGNOFF_NEEDS := --commands $(TOOL_COMMANDS) signoff klayout patch python3 \
  --modules numpy matplotlib klayout.db --variables PDK_ROOT FLOW_HOME
ifneq ($(filter signoff signoff-% release-1.1 release-1.2 eco metal lock-metal,$(MAKECMDGOALS)),)
MISSING := $(shell python3 scripts/check_tools.py $(SIGNOFF_NEEDS) 2>&1 > /dev/null)
$(if $(MISSING),$(error $(MISSING)))
endif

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
FLOW_SETTINGS = $(foreach name,CLOCK_GRADE PORT_REGISTERS_AT_PINS SPARE_FULL_LAYOUT CTL_WINDOW RESULT_PORT_PATH PORT_CLOCK_SLOW_ONLY DESIGN_NAME PLATFORM PLATFORM_DIR ADDITIONAL_LEFS CORNERS \
  SLOW_LIB_FILES FAST_LIB_FILES CTS_ARGS OUTLINE GATE_CLUSTERS,$(name)=$($(name)))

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

# earlier releases' sources
# $(1) the copy's folder, $(2) the patches to take off, $(3) the digest of
# the release's sources
define earlier_sources
	rm -rf $(1) && mkdir -p $(1)
	cp -r rtl tb design.json $(1)/
	for patch in $(2); do patch -s -R -p1 -d $(1) < $$patch || exit 1; done
	python3 scripts/source_digest.py $(1) --check $(3)
	sed -i -e 's|"rtl/|"$(1)/rtl/|' -e 's|"tb/|"$(1)/tb/|' $(1)/design.json
endef

SOURCE_INPUTS := design.json $(wildcard rtl/*.sv tb/*.sv) $(PATCHES_2_1) $(PATCHES_1_3) $(PATCHES_1_2) scripts/source_digest.py

$(BASE_SRC)/design.json: $(SOURCE_INPUTS) eco/release_1_1.sources
	$(call earlier_sources,$(BASE_SRC),$(PATCHES_2_1) $(PATCHES_1_3) $(PATCHES_1_2),eco/release_1_1.sources)

$(METAL_SRC)/design.json: $(SOURCE_INPUTS) eco/release_1_3.sources
	$(call earlier_sources,$(METAL_SRC),$(PATCHES_2_1),eco/release_1_3.sources)

# release 2.1's change, written by git against the last commit that holds
# release 2.0's sources
RELEASE_2_0_COMMIT := 4f5c112

.PHONY: release-2.1-patch

release-2.1-patch:
	git diff --no-color $(RELEASE_2_0_COMMIT) -- rtl tb design.json > $(PATCHES_2_1)

# the grade's design file is the release's with the grade's clock periods,
# and every bench run set to the grade's clock
$(G125_SRC)/design.json: $(METAL_SRC)/design.json constraints/func.sdc scripts/grade_design.py
	mkdir -p $(G125_SRC)
	python3 scripts/grade_design.py $< --sdc constraints/func.sdc --grade g125 --out $@

$(LP_SRC)/design.json $(SQ_SRC)/design.json: design.json constraints/func.sdc scripts/grade_design.py
	mkdir -p $(@D)
	python3 scripts/grade_design.py $< --sdc constraints/func.sdc --grade g125 --out $@


sources_of = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
base_files = $(call sources_of,$(FLOW_SRC)/design.json)

# synthesis of the full layout's sources
synth: $(SYNTH)/$(DESIGN).v

$(STAMPS)/synth: FORCE $(FLOW_SRC)/design.json | $(STAMPS)/kit
	$(call stamp,$(FLOW_SRC)/design.json $(base_files) constraints/func.sdc tools/synth.tcl,$(SYNTH_VERSION) $(value synthesize_sources),$(NUM_CORES))

# synthesis takes the window as source latency in every release, as
# release 2.0 was synthesized, because the form of the window changes no
# path that synthesis times, and under the other form it gave 563 more
# cells on release 2.0's RTL, which the outline has no room for
$(STAMPS)/synth $(SYNTH)/$(DESIGN).v: CTL_WINDOW = latency

$(SYNTH)/$(DESIGN).v: $(STAMPS)/synth
	$(call synthesize_sources,$(SYNTH),$(addprefix $(CURDIR)/,$(base_files)))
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
# a new full layout places the spare-cell groups too, with spare flops
# near the register file. Release 1.1 is rebuilt without them, as it was
# signed off, and release 1.2 gets them from its ECO stage.
SPARE_GROUPS := $(if $(FULL_125),1,0)
PLACE_SCRIPTS := flow/place.tcl $(if $(filter 1,$(SPARE_GROUPS)),flow/spares.tcl flow/spare_flops.tcl)

# the 125 MHz grade places the stream input and result output registers at
# their pins, and holds the stream registers' clock no earlier than the
# mean arrival that the port budgets count from
export PORT_REGISTERS_AT_PINS := $(if $(FULL_125),1,0)

# releases 2.1 and 3.0 charge the ctl_clk window to the crossings alone
# and give each result port its own net from its register
export CTL_WINDOW := $(if $(LOW_POWER),crossings,latency)
export RESULT_PORT_PATH := $(if $(LOW_POWER),1,0)

# releases 2.1 and 3.0 hold the stream registers' clocks to the mean at the
# slow corner alone, with a faster delay buffer
export PORT_CLOCK_SLOW_ONLY := $(if $(LOW_POWER),1,0)

# in a full layout, each spare group beyond the units' shares goes to the
# farthest cell of the unit that has it, and the spare tie nets are held
# against the repair steps that follow
export SPARE_FULL_LAYOUT := $(if $(FULL_125),1,0)
CTS_SCRIPTS := flow/cts.tcl $(if $(FULL_125),flow/port_clocks.tcl)

place: $(PLACE)/$(DESIGN).odb

$(STAMPS)/place: FORCE | $(STAMPS)/kit
	$(call stamp,$(PLACE_SCRIPTS) flow/port_registers.tcl flow/stitch.tcl flow/result_ports.tcl flow/regions.tcl scripts/unit_bands.py scripts/power_by_unit.py scripts/clock_ir.py flow/common.tcl,$(LAYOUT_VERSION) $(value layout_step),$(NUM_CORES))

# the square outline's units are held to their bands in global placement,
# each cell booked to its unit by name or by its netlist neighbours
$(PLACE)/$(DESIGN).odb: $(SCAN)/$(DESIGN).odb $(STAMPS)/place
	mkdir -p $(PLACE)
	$(if $(filter square,$(OUTLINE)),python3 scripts/unit_bands.py $(SCAN)/$(DESIGN).def --out $(PLACE)/unit_bands.txt)
	export UNIT_BANDS=$(abspath $(PLACE))/unit_bands.txt && $(call layout_step,$@,$<,$(PLACE_SCRIPTS))

# clock trees and their repair
.PHONY: cts route final clock-report

cts: $(CTS)/$(DESIGN).odb

$(STAMPS)/cts: FORCE | $(STAMPS)/kit
	$(call stamp,$(CTS_SCRIPTS) flow/common.tcl,$(LAYOUT_VERSION) $(value layout_step),$(NUM_CORES))

$(CTS)/$(DESIGN).odb: $(PLACE)/$(DESIGN).odb $(STAMPS)/cts
	$(call layout_step,$@,$<,$(CTS_SCRIPTS))
	cat $(CTS)/summary.txt

# routing, antennas and fill
# the detailed router runs on 8 threads.
route: $(ROUTE)/$(DESIGN).odb

ROUTE_CORES := 8

$(STAMPS)/route: FORCE | $(STAMPS)/kit
	$(call stamp,flow/route.tcl flow/common.tcl,$(LAYOUT_VERSION) $(value layout_step),$(ROUTE_CORES))

$(ROUTE)/$(DESIGN).odb: private NUM_CORES = $(ROUTE_CORES)
$(ROUTE)/$(DESIGN).odb: $(CTS)/$(DESIGN).odb $(STAMPS)/route $(if $(FULL_125),$(CTS)/port_paths.txt)
	$(call layout_step,$@,$<,flow/route.tcl)
	cat $(ROUTE)/global_route.txt

# placed timing
# the port paths taken apart, and the slack by path group, at the slow
# corner on the placed database and on the one with its clock tree, before
# routing. In the 125 MHz grade, routing starts only once the worst stream
# input and result output paths have slack there.
.PHONY: placed-timing

placed-timing: $(foreach stage,$(PLACE) $(CTS),$(stage)/port_paths.txt $(stage)/margins_placed.txt $(stage)/stage_groups.txt)

define placed_report
	LAYOUT_DB=$(abspath $<) TIMING_MODE=func TIMING_CORNER=slow_1p08V_125C CORNER_LIB_FILES='$(slow_libraries)' \
	  SDC_FILE=$(abspath constraints/func.sdc) SIGNOFF_REPORT=none MATCH_TOLERANCE_NS=$(MARGIN_TOLERANCE) \
	  $(call layout_report,$(1),$@)
	tail -1 $@
endef

$(PLACE)/port_paths.txt $(CTS)/port_paths.txt: %/port_paths.txt: %/$(DESIGN).odb scripts/port_paths.tcl
	$(call placed_report,scripts/port_paths.tcl)

$(PLACE)/margins_placed.txt $(CTS)/margins_placed.txt: %/margins_placed.txt: %/$(DESIGN).odb scripts/path_groups.tcl
	$(call placed_report,scripts/path_groups.tcl)

# the datapath's stages one by one: store read, pixel and frame select,
# bank swap, the correlator's reads of the accumulator SRAMs, the lanes and
# the reference reads, each with the length of its worst path
$(PLACE)/stage_groups.txt $(CTS)/stage_groups.txt: %/stage_groups.txt: %/$(DESIGN).odb scripts/stage_groups.tcl
	$(call placed_report,scripts/stage_groups.tcl)

# early drop estimate
# release 2.1's virus-window power by unit, spread over each unit's cells
# in the placed layout, and each SRAM's own power, at 1.25 times, on the
# grid as the router's static analysis solves it. The table comes from
# release 2.1's closing sign-off run by scripts/unit_power.py.
EARLY_IR := $(BUILD)/early_ir

.PHONY: early-ir

early-ir: $(PLACE)/$(DESIGN).odb runs/release_2_1_unit_power.tsv scripts/early_ir.py scripts/early_ir.tcl
	python3 scripts/early_ir.py spread $(PLACE)/$(DESIGN).def --units runs/release_2_1_unit_power.tsv \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --out $(EARLY_IR)
	LAYOUT_DB=$(abspath $(PLACE)/$(DESIGN).odb) EARLY_IR_DIR=$(abspath $(EARLY_IR)) \
	  $(call layout_report,scripts/early_ir.tcl,$(EARLY_IR)/router.log)
	python3 scripts/early_ir.py report --out $(EARLY_IR)

# global-route congestion of the database with its clock tree, routed as the
# route stage starts, before any detailed routing
.PHONY: congestion

congestion: $(CTS)/congestion.txt

$(CTS)/congestion.txt: $(CTS)/$(DESIGN).odb scripts/congestion.tcl
	LAYOUT_DB=$(abspath $<) CORNER_LIB_FILES='$(slow_libraries)' SDC_FILE=$(abspath constraints/func.sdc) \
	  CONGESTION_REPORT=$(abspath $(CTS))/congestion.rpt $(call layout_report,scripts/congestion.tcl,$@)
	tail -3 $@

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

# $(1) is the folder of the final database
define stream_gds
	$(ORFS) do-klayout_tech do-klayout OBJECTS_DIR=$(abspath $(1)) RESULTS_DIR=$(abspath $(1)) > /dev/null
	echo 'klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(abspath $(1))/$(DESIGN).def \
	  -rd in_files="$(KIT_GDS)" -rd seal_file= -rd out_file=$(abspath $(1))/$(DESIGN).gds \
	  -rd tech_file=$(abspath $(1))/klayout.lyt -rd layer_map=$(LAYER_MAP) -r $$UTILS_DIR/def2stream.py' \
	  | $(ORFS) bash > $(1)/gds.log 2>&1 || { tail -20 $(1)/gds.log; false; }
endef

$(FINAL)/$(DESIGN).gds: $(FINAL)/$(DESIGN).odb $(STAMPS)/gds
	$(call stream_gds,$(FINAL))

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

clock-report: $(addprefix $(LAYOUT)/clock_,$(addsuffix .txt,$(CLOCK_CORNERS))) \
  $(addprefix $(LAYOUT)/clock_ctl_,$(addsuffix .txt,$(CLOCK_CORNERS)))
	for corner in $(CLOCK_CORNERS); do sed -n '/^clock clk/,$$p' $(LAYOUT)/clock_$$corner.txt; done
	for corner in $(CLOCK_CORNERS); do sed -n '/^clock ctl_clk/,$$p' $(LAYOUT)/clock_ctl_$$corner.txt; done

$(STAMPS)/clock-report: FORCE | $(STAMPS)/kit
	$(call stamp,scripts/clock_report.tcl $(typical_libraries),$(LAYOUT_VERSION) $(value layout_report) \
	  $(CLOCK_INSERTION_LIMIT) $(CLOCK_SKEW_LIMIT),$(NUM_CORES))

# the report is kept only where it passed, so a miss is reported again.
# ctl_clk is held to the core domain's limits too, and the leaves that the
# release 1.3 ECO gave a sink, where that layout exists, are listed, or for
# release 3.1's layout those of its own ECO.
CLOCK_LEAVES_FILE = $(abspath $(METAL_LAYOUT))/clock_leaves.txt
define clock_report
	LAYOUT_DB=$(abspath $<) CLOCK_CORNER=$* CORNER_LIB_FILES='$($*_libraries)' CLOCK_NAME=$(1) \
	  SPEF_FILE=$(abspath $(@D))/$(DESIGN)_$*.spef CLOCK_LEAVES=$(CLOCK_LEAVES_FILE) \
	  INSERTION_LIMIT_NS=$(CLOCK_INSERTION_LIMIT) SKEW_LIMIT_NS=$(CLOCK_SKEW_LIMIT) \
	  $(call layout_report,scripts/clock_report.tcl,$@)
endef

$(FINAL)/clock_%.txt: $(FINAL)/$(DESIGN).odb $(STAMPS)/clock-report
	$(call clock_report,clk)

$(FINAL)/clock_ctl_%.txt: $(FINAL)/$(DESIGN).odb $(STAMPS)/clock-report
	$(call clock_report,ctl_clk)

$(ECO_LAYOUT)/clock_%.txt: $(ECO_LAYOUT)/$(DESIGN).odb $(STAMPS)/clock-report
	$(call clock_report,clk)

$(ECO_LAYOUT)/clock_ctl_%.txt: $(ECO_LAYOUT)/$(DESIGN).odb $(STAMPS)/clock-report
	$(call clock_report,ctl_clk)

# checks
# every layout step fails on a constraint that matches nothing and on an
# illegal macro, the scan stage on a miss of the floorplan targets, and
# placement on an untimed endpoint, an illegal cell and an open supply.
ci-flow: place
	cat $(PLACE)/summary.txt

eqcheck: $(BUILD)/equivalence/report.json

$(STAMPS)/eqcheck: FORCE $(FLOW_SRC)/design.json | $(STAMPS)/kit
	$(call stamp,$(FLOW_SRC)/design.json $(base_files) tools/eqcheck.yaml,$(SYNTH_VERSION) $(EQUIV_VERSION) $(value prove_equal),$(NUM_CORES))

$(BUILD)/equivalence/report.json: private VERILOG_FILES = $(addprefix $(CURDIR)/,$(base_files))
$(BUILD)/equivalence/report.json: $(PLACE)/$(DESIGN).odb $(STAMPS)/eqcheck
	$(call prove_equal,$(BUILD)/equivalence,$(PLACE)/$(DESIGN).v,$(SYNTH)/stages)

# release 1.2 sources
.PHONY: release-1.1 release-1.2 release-1.3 release-2.0 release-2.1 eco eco-sources eco-synth eco-mutants bench-2.0 bench-1.3 bench-2.1

eco-sources: $(ECO_SRC)/design.json

$(ECO_SRC)/design.json: $(SOURCE_INPUTS) eco/release_1_2.sources
	$(call earlier_sources,$(ECO_SRC),$(PATCHES_2_1) $(PATCHES_1_3),eco/release_1_2.sources)

# releases 2.1, 2.0 and 1.3
# in the 125 MHz grade's builds, releases 1.1 to 1.3 are made by a make of
# their own, since they share stage names with the grade's full layouts,
# and so are release 2.0 in release 2.1's and release 2.1 in release 3.0's.
# Release 1.3's final DEF is the start that release 2.0's pins, outline and
# supply landings are compared with, release 2.0's the one for release
# 2.1, and release 2.1's the one whose ports release 3.0 keeps. Release
# 3.1's rules are in flow/lock.mk.
ifeq ($(RELEASE),3.0)
release-2.1 release-2.0:
	$(MAKE) --no-print-directory RELEASE=$(subst release-,,$@) $@

$(LP)/7_final/$(DESIGN).def: release-2.1
else ifeq ($(RELEASE),2.1)
release-2.0:
	$(MAKE) --no-print-directory RELEASE=2.0 $@

$(G125)/7_final/$(DESIGN).def: release-2.0

# the rebuilt layout must give the digest taken of the signed-off one
release-2.1: $(FINAL)/$(DESIGN).gds eco/release_2_1.digest scripts/layout_digest.py
	python3 scripts/layout_digest.py $(FINAL)/$(DESIGN).def --check eco/release_2_1.digest > $(FINAL)/digest_check.txt \
	  || { cat $(FINAL)/digest_check.txt; false; }
	cat $(FINAL)/digest_check.txt
else ifeq ($(RELEASE),2.0)
# the rebuilt layout must give the digest taken of the signed-off one
release-2.0: $(FINAL)/$(DESIGN).gds eco/release_2_0.digest scripts/layout_digest.py
	python3 scripts/layout_digest.py $(FINAL)/$(DESIGN).def --check eco/release_2_0.digest > $(FINAL)/digest_check.txt \
	  || { cat $(FINAL)/digest_check.txt; false; }
	cat $(FINAL)/digest_check.txt
endif

# metal-only stages
# the nets that the router moved besides the touched ones are found from
# the two DEFs, and the touched endpoints and moved nets are timed at both
# corners, each in a session of its own after the stage. $(1) is the
# corner and $(2) the stage's folder.
define metal_report
	LAYOUT_DB=$(abspath $@) TIMING_CORNER=$(1) CORNER_LIB_FILES='$($(1)_libraries)' \
	  SDC_FILE=$(abspath constraints/func.sdc) SPEF_FILE=$(abspath $(2))/metal_$(1).spef \
	  TOUCHED_PINS=$(abspath $(2))/touched_pins.txt CHANGES_TABLE=$(abspath $(2))/route_changes.tsv \
	  $(call layout_report,scripts/metal_report.tcl,$(2)/metal_report_$(1).txt)
	tail -1 $(2)/metal_report_$(1).txt
endef

ifneq ($(FULL_125),)
release-1.1 release-1.2 release-1.3:
	$(MAKE) --no-print-directory RELEASE=$(subst release-,,$@) $@

$(METAL_LAYOUT)/$(DESIGN).def: release-1.3
else

# release 1.2
# a functional ECO on the release 1.1 layout, which the stages above
# rebuild unchanged. The synthesis of release 1.2's sources is the
# reference for equivalence. The stage applies eco/patch.tcl and the
# spare-cell groups to the release 1.1 database once it is shown to equal
# the signed-off one.
release-1.1: $(FINAL)/$(DESIGN).gds $(addprefix $(FINAL)/clock_,$(addsuffix .txt,$(CLOCK_CORNERS)))

eco: $(ECO_LAYOUT)/$(DESIGN).gds

eco_files = $(call sources_of,$(ECO_SRC)/design.json)

eco-synth: $(ECO_SYNTH)/$(DESIGN).v

$(STAMPS)/eco-synth: FORCE $(ECO_SRC)/design.json | $(STAMPS)/kit
	$(call stamp,$(ECO_SRC)/design.json $(eco_files) constraints/func.sdc tools/synth.tcl,$(SYNTH_VERSION) $(value synthesize_sources),$(NUM_CORES))

$(ECO_SYNTH)/$(DESIGN).v: $(STAMPS)/eco-synth
	$(call synthesize_sources,$(ECO_SYNTH),$(addprefix $(CURDIR)/,$(eco_files)))
	cp $(SDC_FILE) $(ECO_SYNTH)/$(DESIGN).sdc

# the start is the release 1.1 layout only if its DEF gives the digest
# that was taken of the signed-off one
$(ECO)/start_check.txt: $(FINAL)/$(DESIGN).odb eco/release_1_1.digest scripts/layout_digest.py
	mkdir -p $(ECO)
	python3 scripts/layout_digest.py $(FINAL)/$(DESIGN).def --check eco/release_1_1.digest > $@.part \
	  || { cat $@.part; false; }
	mv $@.part $@
	cat $@

$(STAMPS)/eco: FORCE | $(STAMPS)/kit
	$(call stamp,flow/eco.tcl flow/spares.tcl eco/patch.tcl eco/lookup.tcl flow/final.tcl flow/common.tcl,$(LAYOUT_VERSION) $(value layout_step),$(ROUTE_CORES))

$(ECO_LAYOUT)/$(DESIGN).odb: private NUM_CORES = $(ROUTE_CORES)
$(ECO_LAYOUT)/$(DESIGN).odb: $(FINAL)/$(DESIGN).odb $(ECO)/start_check.txt $(STAMPS)/eco
	export ECO_PATCH=$(abspath eco/patch.tcl) && $(call layout_step,$@,$<,flow/eco.tcl flow/final.tcl)
	grep '^eco:' $(ECO_LAYOUT)/$(DESIGN).log
	cat $(ECO_LAYOUT)/summary.txt

$(ECO_LAYOUT)/$(DESIGN).gds: $(ECO_LAYOUT)/$(DESIGN).odb $(STAMPS)/gds
	$(call stream_gds,$(ECO_LAYOUT))

# release 1.3
# a metal-only ECO on the release 1.2 layout, which the stages above
# rebuild unchanged: spare cells of the control groups are wired into the
# change, and only the wiring of Metal1 to Metal5 and its vias changes.
# The synthesis of release 1.3's sources is the reference for equivalence.
.PHONY: metal metal-synth

release-1.2: $(ECO_LAYOUT)/$(DESIGN).gds $(addprefix $(ECO_LAYOUT)/clock_,$(addsuffix .txt,$(CLOCK_CORNERS)))

metal: $(METAL_LAYOUT)/$(DESIGN).gds

metal-synth: $(METAL_SYNTH)/$(DESIGN).v

metal_files = $(call sources_of,$(METAL_SRC)/design.json)

$(STAMPS)/metal-synth: FORCE $(METAL_SRC)/design.json | $(STAMPS)/kit
	$(call stamp,$(METAL_SRC)/design.json $(metal_files) constraints/func.sdc tools/synth.tcl,$(SYNTH_VERSION) $(value synthesize_sources),$(NUM_CORES))

$(METAL_SYNTH)/$(DESIGN).v: $(STAMPS)/metal-synth
	$(call synthesize_sources,$(METAL_SYNTH),$(addprefix $(CURDIR)/,$(metal_files)))
	cp $(SDC_FILE) $(METAL_SYNTH)/$(DESIGN).sdc

# the start is the release 1.2 layout only if its DEF gives the digest
# that was taken of the signed-off one
$(METAL)/start_check.txt: $(ECO_LAYOUT)/$(DESIGN).odb eco/release_1_2.digest scripts/layout_digest.py
	mkdir -p $(METAL)
	python3 scripts/layout_digest.py $(ECO_LAYOUT)/$(DESIGN).def --check eco/release_1_2.digest > $@.part \
	  || { cat $@.part; false; }
	mv $@.part $@
	cat $@

$(STAMPS)/metal: FORCE | $(STAMPS)/kit
	$(call stamp,flow/metal_eco.tcl eco/metal_patch.tcl eco/lookup.tcl scripts/route_changes.py scripts/metal_report.tcl flow/final.tcl flow/common.tcl,$(LAYOUT_VERSION) $(value layout_step),$(ROUTE_CORES))

$(METAL_LAYOUT)/$(DESIGN).odb: private NUM_CORES = $(ROUTE_CORES)
$(METAL_LAYOUT)/$(DESIGN).odb: $(ECO_LAYOUT)/$(DESIGN).odb $(METAL)/start_check.txt $(STAMPS)/metal
	export ECO_PATCH=$(abspath eco/metal_patch.tcl) && $(call layout_step,$@,$<,flow/metal_eco.tcl flow/final.tcl)
	grep '^eco:' $(METAL_LAYOUT)/$(DESIGN).log
	python3 scripts/route_changes.py $(ECO_LAYOUT)/$(DESIGN).def $(METAL_LAYOUT)/$(DESIGN).def \
	  --table $(METAL_LAYOUT)/route_changes.tsv
	$(call metal_report,slow,$(METAL_LAYOUT))
	$(call metal_report,fast,$(METAL_LAYOUT))
	cat $(METAL_LAYOUT)/summary.txt

$(METAL_LAYOUT)/$(DESIGN).gds: $(METAL_LAYOUT)/$(DESIGN).odb $(STAMPS)/gds
	$(call stream_gds,$(METAL_LAYOUT))

$(METAL_LAYOUT)/clock_%.txt: $(METAL_LAYOUT)/$(DESIGN).odb $(STAMPS)/clock-report
	$(call clock_report,clk)

$(METAL_LAYOUT)/clock_ctl_%.txt: $(METAL_LAYOUT)/$(DESIGN).odb $(STAMPS)/clock-report
	$(call clock_report,ctl_clk)

release-1.3: $(METAL_LAYOUT)/$(DESIGN).gds $(addprefix $(METAL_LAYOUT)/clock_,$(addsuffix .txt,$(CLOCK_CORNERS)))
endif

# release 3.1, the set-up lock on release 3.0's layout
ifeq ($(RELEASE),3.1)
include flow/lock.mk
endif

# mutants of the changes after freeze, on release 1.3's sources
eco-mutants: $(METAL_SRC)/design.json
	python3 scripts/eco_mutants.py $(METAL_SRC) --out $(METAL)/mutants

# continuous integration
model-test:
	python3 model/test_model.py

# coverage is held from RTL freeze on. The bench of the latest release runs
# on rtl/, with its own benches, and those of earlier releases on their
# sources made by make. Release 2.1 shares release 3.0's RTL and benches.
bench: $(SQ_SRC)/design.json
	signoff run signoff/$(DESIGN)_sq.toml --only lock,design,bench,mutants,coverage --out $(SQ)/signoff/bench

bench-2.1: $(LP_SRC)/design.json
	signoff run signoff/$(DESIGN)_g125_lp.toml --only lock,design,bench --out $(LP)/signoff/bench

bench-2.0: $(G125_SRC)/design.json
	signoff run signoff/$(DESIGN)_g125.toml --only lock,design,bench --out $(G125)/signoff/bench

bench-1.3: $(METAL_SRC)/design.json
	signoff run signoff/$(DESIGN)_metal.toml --only lock,design,bench,coverage --out $(METAL)/signoff/bench

bench-1.2: $(ECO_SRC)/design.json
	signoff run signoff/$(DESIGN)_eco.toml --only lock,design,bench,coverage --out $(ECO)/signoff/bench

bench-1.1: $(BASE_SRC)/design.json
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage --out build/zelkova_rae/signoff/bench

# the gather's clock gate alone, with points that come with gaps, which no
# pass at the top level sends
gather-gate:
	mkdir -p $(LP)/gather_gate
	tools/simulate.sh gather_gate_tb $(LP)/gather_gate/sim.log tests/power/gather_gate_tb.sv rtl/rae_gather.sv rtl/rae_clock_gate.sv \
	  || { tail -20 $(LP)/gather_gate/sim.log; false; }
	grep '^PASS gather gate' $(LP)/gather_gate/sim.log

# earlier releases' sources, each checked against its digest
sources: $(BASE_SRC)/design.json $(ECO_SRC)/design.json $(METAL_SRC)/design.json

# the configuration of the full layout's release
FLOW_SIGNOFF := signoff/$(if $(FULL_125),$(SIGNOFF_NAME),$(DESIGN)).toml

early: ci-flow
	signoff run $(FLOW_SIGNOFF) --early $(PLACE)/$(DESIGN).def --out $(BUILD)/signoff/early

floorplan-check: place
	python3 scripts/check_floorplan.py $(PLACE)/$(DESIGN).def --stage placed

scan-shift: place
	python3 scripts/scan_shift.py $(PLACE)/$(DESIGN).v --out $(BUILD)/scan_shift

reset-check: $(LAYOUT_SYNTH)/$(DESIGN).v
	python3 scripts/reset_check.py rtl $(LAYOUT_SYNTH)/$(DESIGN).v --sources $(LAYOUT_SOURCES) --out $(LAYOUT_BUILD)/reset_check

ci: model-test sources bench $(if $(filter 3.1,$(RELEASE)),bench-3.1 lock-mutants) gather-gate bench-2.0 bench-1.3 eco-mutants ci-flow eqcheck early early-ir floorplan-check scan-shift reset-check
	@echo "$(words $^) passed, 0 failed"

# sign-off
# the whole run at the virus window, then power and drop at the pass-2
# window of the same workload run, each with the drop at the clock-tree
# cells, the project's checks of the final layout and netlist, the IR maps,
# the slack by path group and the hand-off views. It signs off release 2.1
# unless RELEASE=2.0, 1.3, 1.2 or 1.1 is given. The run of a 125 MHz
# release also builds the release it was laid out beside (1.3 for 2.0, 2.0
# for 2.1), whose final DEF its pins, outline and supply landings are
# compared with, checks the spare flops' reach, times the port paths, and
# compares its views with that release's. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv after a change that moves the main figures.
PREVIOUS := $(if $(filter 3.1,$(RELEASE)),3.0,$(if $(filter 3.0,$(RELEASE)),2.1,$(if $(filter 2.1,$(RELEASE)),2.0,1.3)))
PREVIOUS_VIEWS := $(if $(filter 3.1,$(RELEASE)),$(SQ),$(if $(filter 3.0,$(RELEASE)),$(LP),$(if $(filter 2.1,$(RELEASE)),$(G125),$(METAL))))/views
# release 3.1 takes a spare flop of the register file, so its reach is
# reported rather than held to 150 um
GRADE_CHECKS := $(if $(FULL_125),release-$(PREVIOUS) $(if $(filter 3.1,$(RELEASE)),spare-reach-after,spare-reach))
GRADE_REPORTS := $(if $(FULL_125),port-paths compare-views hold-cells clock-power) $(if $(LOW_POWER),frame-power)

# the second window of release 2.1 is the store's heaviest legal load: a
# frame streaming into one half of the store during pass 1 of the frame
# before it, which the locked bench's back-pressure run contains. Earlier
# releases take the workload run's pass-2 window.
STORE_RUN := +test=backpressure +ctl_delay_ns=0.6 +seed=12 +period_ns=8.0
STORE_CONFIG := $(LAYOUT_BUILD)/store_window/$(SIGNOFF_NAME).toml
SECOND_WINDOW := $(if $(LOW_POWER),store,pass2)
SECOND_WINDOW_RUN = $(if $(LOW_POWER),$(STORE_CONFIG),signoff/$(SIGNOFF_NAME).toml -D window=pass2)

$(STORE_CONFIG): $(LAYOUT_SOURCES) signoff/$(SIGNOFF_NAME).toml scripts/store_window.py tests/power/store_window_probe.sv
	python3 scripts/store_window.py --sources $(LAYOUT_SOURCES) --run "$(STORE_RUN)" --out $(@D) \
	  --config signoff/$(SIGNOFF_NAME).toml --config-out $@

signoff: $(LAYOUT)/$(DESIGN).gds clock-report reset-check $(if $(filter 1.3,$(RELEASE)),eco-mutants) \
  $(RELEASE_CHECKS) $(GRADE_CHECKS) $(if $(LOW_POWER),$(STORE_CONFIG))
	python3 scripts/check_floorplan.py $(LAYOUT)/$(DESIGN).def --stage routed
	python3 scripts/scan_shift.py $(LAYOUT)/$(DESIGN).v --out $(LAYOUT_BUILD)/scan_shift_final
	signoff run signoff/$(SIGNOFF_NAME).toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(SIGNOFF_NAME)
	python3 scripts/clock_ir.py $(LAYOUT)/$(DESIGN).def $(SIGNOFF_OUT)/$(SIGNOFF_NAME)/ir
	signoff run $(SECOND_WINDOW_RUN) --only power,ir --out $(SIGNOFF_OUT)/$(SECOND_WINDOW)
	python3 scripts/clock_ir.py $(LAYOUT)/$(DESIGN).def $(SIGNOFF_OUT)/$(SECOND_WINDOW)/ir
	$(MAKE) --no-print-directory ir-maps margins views $(GRADE_REPORTS)

# spare flops of the register file, on the final layout
.PHONY: spare-reach port-paths compare-views

spare-reach: $(LAYOUT)/$(DESIGN).odb
	python3 scripts/spare_reach.py $(LAYOUT)/$(DESIGN).def --reach-um 150 --units control,regs > $(LAYOUT)/spare_reach.txt \
	  || { tail -15 $(LAYOUT)/spare_reach.txt; false; }
	tail -3 $(LAYOUT)/spare_reach.txt

# port paths of the final layout, on sign-off's parasitics
port-paths: $(LAYOUT)/$(DESIGN).odb scripts/port_paths.tcl $(SIGNOFF_OUT)/$(SIGNOFF_NAME)/report.json
	LAYOUT_DB=$(abspath $<) TIMING_CORNER=slow_1p08V_125C CORNER_LIB_FILES='$(slow_libraries)' \
	  SDC_FILE=$(abspath constraints/func.sdc) SPEF_FILE=$(abspath $(MARGIN_SIGNOFF))/parasitics/slow_1p08V_125C.spef \
	  $(call layout_report,scripts/port_paths.tcl,$(LAYOUT)/port_paths_slow.txt)
	tail -1 $(LAYOUT)/port_paths_slow.txt

# views against the earlier release's
# the abstract and the pin order must equal those of the release laid out
# before (1.3 for 2.0, 2.0 for 2.1), and every other difference is listed.
# Release 3.0 is on an outline of its own: its pins keep their edges,
# order, directions and budgets, its taps their places along the edges,
# and the change of each port group's arcs is listed.
KEPT_VIEWS = $(if $(filter 3.0,$(RELEASE)),--pins-kept pin_order.csv --abstract-kept $(DESIGN).lef \
  --arcs $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib) --output-load $(DESIGN)_func.sdc \
  --labels $(RELEASE) $(PREVIOUS),--abstract $(DESIGN).lef --pin-order pin_order.csv)

compare-views: views
	$(MAKE) --no-print-directory RELEASE=$(PREVIOUS) view-files
	python3 scripts/compare_views.py $(VIEWS) $(PREVIOUS_VIEWS) $(KEPT_VIEWS) \
	  > $(VIEWS)/compare_$(subst .,_,$(PREVIOUS)).txt || { tail -20 $(VIEWS)/compare_$(subst .,_,$(PREVIOUS)).txt; false; }
	cat $(VIEWS)/compare_$(subst .,_,$(PREVIOUS)).txt

# IR maps and power by unit
# the maps are drawn from the two sign-off runs of the release's final
# layout, at 1.25 times their power, into the release's build folder, and
# name the commit they were made at. Only release 3.1's, the default, are
# copied to doc/, so that a sign-off of an earlier release leaves the
# committed pictures alone and each grade's views take that grade's maps.
COMMIT := $(shell git describe --always --dirty 2>/dev/null)
IR_RUNS := --run virus $(SIGNOFF_OUT)/$(SIGNOFF_NAME) $(LAYOUT)/$(DESIGN).def \
  --run $(SECOND_WINDOW) $(SIGNOFF_OUT)/$(SECOND_WINDOW) $(LAYOUT)/$(DESIGN).def
IR_MAPS := $(LAYOUT_BUILD)/ir_maps

.PHONY: ir-maps bench-1.1 bench-1.2 sources

ir-maps:
	rm -rf $(IR_MAPS)
	python3 scripts/ir_maps.py $(IR_RUNS) --commit $(COMMIT) --out $(IR_MAPS) --table $(LAYOUT_BUILD)/ir_regions.rst
	$(if $(filter 3.1,$(RELEASE)),cp $(IR_MAPS)/ir_*.png doc/)
	python3 scripts/power_by_unit.py $(IR_RUNS) --table $(LAYOUT_BUILD)/power_by_unit.rst

# layout picture for the README
# the cells are drawn by unit from the final DEF, since the router's viewer
# colours a highlight only in a few fixed colours. After an ECO, the spare
# groups, the spare cells put to use and the cells that release 1.1 lacks
# are marked.
image: $(LAYOUT)/$(DESIGN).odb
	PLATFORM_DIR=$(PLATFORM_DIR) ADDITIONAL_LEFS='$(ADDITIONAL_LEFS)' LAYOUT_DEF=$(LAYOUT)/$(DESIGN).def \
	  START_DEF=$(if $(filter 1.1 2.0 2.1 3.0,$(RELEASE)),,$(FINAL)/$(DESIGN).def) \
	  LAYOUT_IMAGE=$(if $(filter 3.1,$(RELEASE)),doc,$(LAYOUT_BUILD))/layout.png QT_QPA_PLATFORM=offscreen python3 scripts/layout_image.py > $(LAYOUT)/image.log 2>&1 \
	  || { tail -5 $(LAYOUT)/image.log; false; }

# slack by path group
# each mode and corner is timed in a session of its own on the parasitics of
# a sign-off run, whose report the worst slack is checked against. The
# router's timer gives the 512x64 SRAMs' read data a slower edge than
# sign-off's (0.130 against 0.100 ns at A_DOUT[31] of u_f0_p1, same load),
# which makes a read path 10 ps worse, so the match is held to 15 ps.
MARGIN_SIGNOFF ?= $(SIGNOFF_OUT)/$(SIGNOFF_NAME)
MARGIN_TOLERANCE ?= 0.015
MARGIN_SESSIONS := func-slow func-fast shift-slow shift-fast
slow_signoff_corner := slow_1p08V_125C
fast_signoff_corner := fast_1p32V_m40C
margin_mode = $(firstword $(subst -, ,$*))
margin_corner = $(lastword $(subst -, ,$*))

.PHONY: margins

margins: $(addprefix margins-,$(MARGIN_SESSIONS))

margins-%: $(LAYOUT)/$(DESIGN).odb scripts/path_groups.tcl $(MARGIN_SIGNOFF)/report.json
	LAYOUT_DB=$(abspath $<) TIMING_MODE=$(margin_mode) TIMING_CORNER=$($(margin_corner)_signoff_corner) \
	  CORNER_LIB_FILES='$($(margin_corner)_libraries)' SDC_FILE=$(abspath constraints/$(margin_mode).sdc) \
	  SPEF_FILE=$(abspath $(MARGIN_SIGNOFF))/parasitics/$($(margin_corner)_signoff_corner).spef \
	  SIGNOFF_REPORT=$(abspath $(MARGIN_SIGNOFF))/report.json MATCH_TOLERANCE_NS=$(MARGIN_TOLERANCE) \
	  $(call layout_report,scripts/path_groups.tcl,$(LAYOUT)/margins_$*.txt)
	sed -n '/^slack by/,$$p' $(LAYOUT)/margins_$*.txt

# hold cells by path group at the fast corner, and the clock trees' power
# before, in and behind the clock gates at the virus window, on sign-off's
# parasitics and power
.PHONY: hold-cells clock-power

hold-cells: $(LAYOUT)/$(DESIGN).odb scripts/hold_cells.tcl $(MARGIN_SIGNOFF)/report.json
	LAYOUT_DB=$(abspath $<) TIMING_MODE=func TIMING_CORNER=$(fast_signoff_corner) CORNER_LIB_FILES='$(fast_libraries)' \
	  SDC_FILE=$(abspath constraints/func.sdc) SPEF_FILE=$(abspath $(MARGIN_SIGNOFF))/parasitics/$(fast_signoff_corner).spef \
	  $(call layout_report,scripts/hold_cells.tcl,$(LAYOUT)/hold_cells.txt)
	sed -n '/^hold cells by path group/,$$p' $(LAYOUT)/hold_cells.txt

clock-power: $(LAYOUT)/$(DESIGN).odb scripts/clock_power.tcl $(MARGIN_SIGNOFF)/report.json
	LAYOUT_DB=$(abspath $<) CORNER_LIB_FILES='$(slow_libraries)' POWER_TABLE=$(abspath $(MARGIN_SIGNOFF))/power/instances.tsv \
	  $(call layout_report,scripts/clock_power.tcl,$(LAYOUT)/clock_power.txt)
	tail -12 $(LAYOUT)/clock_power.txt

# whole-frame power by phase
# the locked workload run on the final netlist, every cycle booked to its
# phase, on sign-off's parasitics at the slow corner, with the bench's
# virus and pass-2 windows beside the frame average
FRAME_POWER := $(LAYOUT_BUILD)/frame_power

.PHONY: frame-power

frame-power: $(LAYOUT)/$(DESIGN).odb $(MARGIN_SIGNOFF)/report.json
	python3 scripts/frame_power.py --netlist $(LAYOUT)/$(DESIGN).v --def $(LAYOUT)/$(DESIGN).def \
	  --spef $(MARGIN_SIGNOFF)/parasitics/slow_1p08V_125C.spef --liberty $(SLOW_LIB_FILES) \
	  --window virus 206809 239560 --window pass2 615345 719344 --threads $(NUM_CORES) \
	  --out $(FRAME_POWER) --table $(LAYOUT_BUILD)/frame_power.rst

# hand-off views
include flow/views.mk

clean:
	rm -rf $(BUILD) $(ECO) $(METAL) $(G125) $(LP) $(SQ) $(SQ_METAL)
