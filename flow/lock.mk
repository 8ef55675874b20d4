# release 3.1's sources are a copy of rtl/, tb/ and design.json with its
# patches applied, and its design file is the grade's. make rtl-3.1 writes
# them for a chip team's own simulation of the block.
.PHONY: rtl-3.1

rtl-3.1: $(SQ_METAL_SRC)/design.json
	@echo "release 3.1 RTL in $(SQ_METAL_SRC)/rtl, its bench in $(SQ_METAL_SRC)/tb"

$(SQ_METAL_SRC)/design.json: design.json $(wildcard rtl/*.sv tb/*.sv) $(PATCHES_3_1) constraints/func.sdc scripts/grade_design.py
	rm -rf $(SQ_METAL_SRC) && mkdir -p $(SQ_METAL_SRC)
	cp -r rtl tb design.json $(SQ_METAL_SRC)/
	for patch in $(PATCHES_3_1); do patch -s -p1 -d $(SQ_METAL_SRC) < $$patch || exit 1; done
	sed -i -e 's|"rtl/|"$(SQ_METAL_SRC)/rtl/|' -e 's|"tb/|"$(SQ_METAL_SRC)/tb/|' $(SQ_METAL_SRC)/design.json
	python3 scripts/grade_design.py $(SQ_METAL_SRC)/design.json --sdc constraints/func.sdc --grade g125 --out $(SQ_METAL_SRC)/graded.json
	mv $(SQ_METAL_SRC)/graded.json $@

# release 3.0 is rebuilt by the full layout's stages, and its layout is the start of
# release 3.1 only if its DEF gives the digest taken of the signed-off one
release-3.0: $(SQ_METAL)/start_check.txt

$(SQ_METAL)/start_check.txt: $(FINAL)/$(DESIGN).gds eco/release_3_0.digest scripts/layout_digest.py
	mkdir -p $(SQ_METAL)
	python3 scripts/layout_digest.py $(FINAL)/$(DESIGN).def --check eco/release_3_0.digest > $@.part \
	  || { cat $@.part; false; }
	mv $@.part $@
	cat $@

# a metal-only ECO on the release 3.0 layout, which the full layout's stages
# rebuild unchanged: a spare flop of the register file and spare cells of
# the control groups are wired into the set-up lock, and only the wiring of
# Metal1 to Metal5 and its vias changes. The synthesis of release 3.1's
# sources is the reference for equivalence.
.PHONY: lock-metal lock-synth leaf-report

lock_files = $(call sources_of,$(SQ_METAL_SRC)/design.json)

lock-synth: $(SQ_METAL_SYNTH)/$(DESIGN).v

$(STAMPS)/lock-synth: FORCE $(SQ_METAL_SRC)/design.json | $(STAMPS)/kit
	$(call stamp,$(SQ_METAL_SRC)/design.json $(lock_files) constraints/func.sdc tools/synth.tcl,$(SYNTH_VERSION) $(value synthesize_sources),$(NUM_CORES))

# synthesized as release 3.0's sources are, with the window as source latency
$(STAMPS)/lock-synth $(SQ_METAL_SYNTH)/$(DESIGN).v: CTL_WINDOW = latency

$(SQ_METAL_SYNTH)/$(DESIGN).v: $(STAMPS)/lock-synth
	$(call synthesize_sources,$(SQ_METAL_SYNTH),$(addprefix $(CURDIR)/,$(lock_files)))
	cp $(SDC_FILE) $(SQ_METAL_SYNTH)/$(DESIGN).sdc

$(STAMPS)/lock-metal: FORCE | $(STAMPS)/kit
	$(call stamp,flow/metal_eco.tcl eco/lock_patch.tcl eco/lookup.tcl eco/spare_wiring.tcl scripts/route_changes.py scripts/metal_report.tcl flow/final.tcl flow/common.tcl,$(LAYOUT_VERSION) $(value layout_step),$(ROUTE_CORES))

$(SQ_METAL_LAYOUT)/$(DESIGN).odb: private NUM_CORES = $(ROUTE_CORES)
$(SQ_METAL_LAYOUT)/$(DESIGN).odb: $(FINAL)/$(DESIGN).odb $(SQ_METAL)/start_check.txt $(STAMPS)/lock-metal
	export ECO_PATCH=$(abspath eco/lock_patch.tcl) && $(call layout_step,$@,$<,flow/metal_eco.tcl flow/final.tcl)
	grep '^eco:' $(SQ_METAL_LAYOUT)/$(DESIGN).log
	python3 scripts/route_changes.py $(FINAL)/$(DESIGN).def $(SQ_METAL_LAYOUT)/$(DESIGN).def \
	  --table $(SQ_METAL_LAYOUT)/route_changes.tsv
	$(call metal_report,slow,$(SQ_METAL_LAYOUT))
	$(call metal_report,fast,$(SQ_METAL_LAYOUT))
	cat $(SQ_METAL_LAYOUT)/summary.txt

$(SQ_METAL_LAYOUT)/$(DESIGN).gds: $(SQ_METAL_LAYOUT)/$(DESIGN).odb $(STAMPS)/gds
	$(call stream_gds,$(SQ_METAL_LAYOUT))

$(SQ_METAL_LAYOUT)/clock_%.txt: CLOCK_LEAVES_FILE = $(abspath $(SQ_METAL_LAYOUT))/clock_leaves.txt
$(SQ_METAL_LAYOUT)/clock_%.txt: $(SQ_METAL_LAYOUT)/$(DESIGN).odb $(STAMPS)/clock-report
	$(call clock_report,clk)

$(SQ_METAL_LAYOUT)/clock_ctl_%.txt: CLOCK_LEAVES_FILE = $(abspath $(SQ_METAL_LAYOUT))/clock_leaves.txt
$(SQ_METAL_LAYOUT)/clock_ctl_%.txt: $(SQ_METAL_LAYOUT)/$(DESIGN).odb $(STAMPS)/clock-report
	$(call clock_report,ctl_clk)

# the ctl_clk leaf that the lock's flop joined, before and after, at both
# corners: its slew, the new sink's arrival against the register file's
# mean, the crossings that its other sinks launch and hold at those sinks,
# each layout extracted in a session of its own
define leaf_report
	LAYOUT_DB=$(abspath $(1))/$(DESIGN).odb TIMING_CORNER=$(2) CORNER_LIB_FILES='$($(2)_libraries)' \
	  SDC_FILE=$(abspath constraints/func.sdc) SPEF_FILE=$(abspath $(SQ_METAL_LAYOUT))/leaf_$(3)_$(2).spef \
	  LEAF_FILE=$(abspath $(SQ_METAL_LAYOUT))/clock_leaves.txt \
	  $(call layout_report,scripts/leaf_report.tcl,$(SQ_METAL_LAYOUT)/leaf_$(3)_$(2).txt)
	tail -1 $(SQ_METAL_LAYOUT)/leaf_$(3)_$(2).txt
endef

leaf-report: $(FINAL)/$(DESIGN).odb $(SQ_METAL_LAYOUT)/$(DESIGN).odb scripts/leaf_report.tcl
	$(call leaf_report,$(FINAL),slow,before)
	$(call leaf_report,$(FINAL),fast,before)
	$(call leaf_report,$(SQ_METAL_LAYOUT),slow,after)
	$(call leaf_report,$(SQ_METAL_LAYOUT),fast,after)

lock-metal: $(SQ_METAL_LAYOUT)/$(DESIGN).gds

release-3.1: $(SQ_METAL_LAYOUT)/$(DESIGN).gds $(addprefix $(SQ_METAL_LAYOUT)/clock_,$(addsuffix .txt,$(CLOCK_CORNERS)))

# mutants of the set-up lock, and the bench, coverage and mutants of
# release 3.1's sources; the mutants and the leaf report join the sign-off
.PHONY: lock-mutants bench-3.1

RELEASE_CHECKS := lock-mutants leaf-report

# the spare flops of the register file that are left after the change, and
# each register file flop's distance to the nearest, reported; the check
# fails only where the script could not measure
.PHONY: spare-reach-after

spare-reach-after: $(LAYOUT)/$(DESIGN).odb
	python3 scripts/spare_reach.py $(LAYOUT)/$(DESIGN).def --reach-um 150 --units control,regs > $(LAYOUT)/spare_reach.txt \
	  || grep -q 'um from the nearest free spare flop, over' $(LAYOUT)/spare_reach.txt \
	  || { tail -15 $(LAYOUT)/spare_reach.txt; false; }
	tail -3 $(LAYOUT)/spare_reach.txt

lock-mutants: $(SQ_METAL_SRC)/design.json
	python3 scripts/eco_mutants.py $(SQ_METAL_SRC) --release 3.1 --out $(SQ_METAL)/mutants

bench-3.1: $(SQ_METAL_SRC)/design.json
	signoff run signoff/$(DESIGN)_sq_metal.toml --only lock,design,bench,coverage --out $(SQ_METAL)/signoff/bench

