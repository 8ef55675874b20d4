NUM_CORES ?= 4
PNR_EXE := $(shell command -v laypnr)

# versions
# each enters the input stamps of the stages that its tool runs
SYNTH_VERSION := $(shell gatesyn --version 2>&1 | head -1)
LAYOUT_VERSION := $(shell $(PNR_EXE) -version 2>&1 | head -1)
EQUIV_VERSION := $(shell eqcheck --version 2>&1 | head -1)
SIM_VERSION := $(shell poppy --version 2>&1 | head -1)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(BUILD)) NUM_CORES=$(NUM_CORES)

# synthesis
# gatesyn runs inside the flow's environment, which the flow's bash target
# gives to the commands on its standard input. Its own ORFS mode is not used
# because it lets the constraints read no file outside the project.
define synthesize
	mkdir -p $(1)
	echo 'gatesyn tools/synth.tcl' | $(ORFS) RESULTS_DIR=$(abspath $(1)) bash > $(1)/$(DESIGN).log 2>&1 \
	  || { tail -20 $(1)/$(DESIGN).log; false; }
	grep -h '^Note: \[FLOW-040\]' $(1)/$(DESIGN).log
endef

# synthesis of other sources than design.json's, $(2) with full paths
define synthesize_sources
	mkdir -p $(1)
	echo 'gatesyn tools/synth.tcl' | $(ORFS) RESULTS_DIR=$(abspath $(1)) VERILOG_FILES='$(2)' bash > $(1)/$(DESIGN).log 2>&1 \
	  || { tail -20 $(1)/$(DESIGN).log; false; }
	grep -h '^Note: \[FLOW-040\]' $(1)/$(DESIGN).log
endef

# commands that sign-off needs of these tools
TOOL_COMMANDS := gatesyn laypnr poppy eqcheck

# layout steps
# $(1) is the output database, $(2) the input database or netlist and $(3)
# the step scripts, which run in one session of the router.
define layout_step
	$(ORFS) run OPENROAD_EXE=$(PNR_EXE) RUN_SCRIPT=$(abspath flow/common.tcl) \
	  STEP_INPUT=$(abspath $(2)) STEP_OUTPUT=$(abspath $(1)) STEP_SCRIPTS='$(abspath $(3))' \
	  RESULTS_DIR=$(abspath $(dir $(1))) LOG_DIR=$(abspath $(dir $(1))) REPORTS_DIR=$(abspath $(dir $(1))) \
	  OBJECTS_DIR=$(abspath $(dir $(1))) RUN_LOG_NAME_STEM=$(DESIGN) > /dev/null \
	  || { tail -30 $(dir $(1))$(DESIGN).log; false; }
endef

# clock tree
# the router's own tree builder spends skew on timing unless -max_skew
# bounds it. The bound leaves room for the clock gates, whose clock pins
# come about 0.25 ns ahead of their registers, and for routing, within the
# 0.6 ns over all sinks.
export CTS_ARGS = -max_skew 0.2

# reports
# $(1) is a report script, which runs alone in a session of the router and
# takes its inputs from the environment, and $(2) the file for its output.
define layout_report
	$(PNR_EXE) -no_splash -no_init -threads $(NUM_CORES) -exit $(abspath $(1)) > $(2) 2>&1 \
	  || { tail -15 $(2); false; }
endef

# equivalence
# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real build folder with its inputs in in/. The
# scan outputs, which the chains will drive, are taken off both designs.
comma := ,
space := $(subst ,, )
define prove_equal
	rm -rf $(1) && mkdir -p $(1)/in
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIB_FILES)) --ignore-assertions \
	  --remove-port scan_out --findings $(1)/in/ref.found -o $(1)/in/ref.v $(VERILOG_FILES) > $(1)/ref.log 2>&1
	sed -z -e 's/,\s*scan_out\([,)]\)/\1/' -e 's/\n\s*output \[7:0\] scan_out;/\n wire [7:0] scan_out;/' \
	  $(2) > $(1)/in/net.v
	cp -r $(3) $(1)/in/stages
	sed -e "s|TOP|$(DESIGN)|" -e "s|THREADS|$(NUM_CORES)|" \
	  -e "s|LIBERTY|$(subst $(space),$(comma) ,$(patsubst %,'%',$(SLOW_LIB_FILES)))|" tools/eqcheck.yaml > $(1)/job.yaml
	cd "$$(realpath $(1))" && eqcheck --config job.yaml > run.log 2>&1 || { tail -3 run.log; false; }
	tail -1 $(1)/run.log
endef
