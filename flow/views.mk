# hand-off views
# everything the chip top takes from the block, built from the final
# database into the release's build folder (views/), with the files of the steps in work/.
VIEWS := $(LAYOUT_BUILD)/views
VIEW_WORK := $(VIEWS)/work
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift

# sign-off's corner names
extraction_slow := slow_1p08V_125C
extraction_typical := typ_1p20V_25C
extraction_fast := fast_1p32V_m40C

VIEW_FILES := $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc) \
  $(VIEWS)/pin_order.csv

.PHONY: views view-files check-views

# the views without the IR maps, which only a release's own sign-off draws
view-files: $(VIEW_FILES) $(VIEWS)/check.txt

# the views' own scripts and constraints, by content
VIEW_SCRIPTS := flow/views.mk flow/views_abstract.tcl flow/views_model.tcl flow/views_sdc.tcl \
  scripts/check_views.tcl scripts/check_views.py scripts/pin_table.py constraints/func.sdc constraints/shift.sdc

$(STAMPS)/views: FORCE | $(STAMPS)/kit
	$(call stamp,$(VIEW_SCRIPTS) $(typical_libraries),$(LAYOUT_VERSION) $(value layout_report),$(NUM_CORES))

# the IR maps are drawn by the release's own sign-off (make signoff, with
# the release's RELEASE), so they are copied on every call, and a hand-off
# without them fails.
# release 3.1's RTL, which rtl/ does not hold, is a view of its own for the
# chip team's simulation.
views: $(VIEW_FILES) $(VIEWS)/check.txt $(if $(filter 3.1,$(RELEASE)),$(SQ_METAL_SRC)/design.json)
	cat $(VIEW_WORK)/arrival_*.txt > $(VIEWS)/clock_arrival.txt
	$(if $(filter 3.1,$(RELEASE)),rm -rf $(VIEWS)/rtl && cp -r $(SQ_METAL_SRC)/rtl $(VIEWS)/rtl)
	rm -rf $(VIEWS)/ir && mkdir -p $(VIEWS)/ir
	ls $(IR_MAPS)/ir_*.png > /dev/null 2>&1 || { echo "views: no IR maps in $(IR_MAPS): run this release's make signoff"; false; }
	cp $(IR_MAPS)/ir_*.png $(VIEWS)/ir/
	tail -1 $(VIEWS)/check.txt

check-views: $(VIEWS)/check.txt

# layout and netlist
$(VIEWS)/$(DESIGN).gds: $(LAYOUT)/$(DESIGN).gds
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN).v: $(LAYOUT)/$(DESIGN).odb
	mkdir -p $(VIEWS)
	cp $(LAYOUT)/$(DESIGN).v $@

$(VIEWS)/$(DESIGN).lef: $(LAYOUT)/$(DESIGN).odb $(STAMPS)/views
	mkdir -p $(VIEW_WORK)
	LAYOUT_DB=$(abspath $<) LEF_FILE=$(abspath $@) \
	  $(call layout_report,flow/views_abstract.tcl,$(VIEW_WORK)/abstract.log)

# parasitics
# sign-off's own extraction of the final layout, so that the chip times the
# block with the parasitics it was signed off with.
$(VIEW_WORK)/extraction/report.json: $(LAYOUT)/$(DESIGN).odb $(STAMPS)/views
	mkdir -p $(VIEW_WORK)
	signoff run signoff/$(SIGNOFF_NAME).toml --only parasitics -D final=$(LAYOUT) --out $(VIEW_WORK)/extraction \
	  > $(VIEW_WORK)/extraction.log 2>&1 || { tail -5 $(VIEW_WORK)/extraction.log; false; }

$(VIEWS)/$(DESIGN)_%.spef: $(VIEW_WORK)/extraction/report.json
	cp $(VIEW_WORK)/extraction/parasitics/$(extraction_$*).spef $@

# timing models
# each corner is written in a session of its own, since with several loaded
# the fast model takes the slow clock-to-output. The constraints lose the
# input drivers, which the writer would count into every arc, the derates,
# which it applies to the checks and not to the arcs, and the ctl_clk source
# latency, which it leaves out, so that the chip applies its own. The
# latency stands inside the branch that CTL_WINDOW selects, so the lines are
# matched with their indent.
$(VIEW_WORK)/model.sdc: $(STAMPS)/views
	mkdir -p $(VIEW_WORK)
	sed -e '/^ *set_driving_cell /d' -e '/^ *set_timing_derate /d' -e '/^ *set_clock_latency -source /d' $(SDC_FILE) > $@
	! grep -n -e set_driving_cell -e set_timing_derate -e 'set_clock_latency -source' $@

$(VIEWS)/$(DESIGN)_%.lib: $(LAYOUT)/$(DESIGN).odb $(VIEWS)/$(DESIGN)_%.spef $(VIEW_WORK)/model.sdc $(STAMPS)/views
	LAYOUT_DB=$(abspath $<) VIEW_CORNER=$* CORNER_LIB_FILES='$($*_libraries)' \
	  VIEW_SDC=$(abspath $(VIEW_WORK))/model.sdc SPEF_FILE=$(abspath $(VIEWS))/$(DESIGN)_$*.spef \
	  LIBERTY_FILE=$(abspath $@) ARRIVAL_FILE=$(abspath $(VIEW_WORK))/arrival_$*.txt \
	  $(call layout_report,flow/views_model.tcl,$(VIEW_WORK)/model_$*.log)

# constraints for the chip
# each mode as the block's sign-off reads it, written out against the slow
# layout so that it stands without the sign-off's budget procedures.
$(VIEWS)/$(DESIGN)_%.sdc: $(LAYOUT)/$(DESIGN).odb $(VIEWS)/$(DESIGN)_slow.spef $(STAMPS)/views
	LAYOUT_DB=$(abspath $(LAYOUT))/$(DESIGN).odb CORNER_LIB_FILES='$(slow_libraries)' \
	  SPEF_FILE=$(abspath $(VIEWS))/$(DESIGN)_slow.spef MODE_SDC=$(abspath constraints/$*.sdc) VIEW_SDC=$(abspath $@) \
	  $(call layout_report,flow/views_sdc.tcl,$(VIEW_WORK)/sdc_$*.log)

# pin order
$(VIEWS)/pin_order.csv: $(LAYOUT)/$(DESIGN).odb $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc $(STAMPS)/views
	python3 scripts/pin_table.py $(LAYOUT)/$(DESIGN).def --func $(VIEWS)/$(DESIGN)_func.sdc \
	  --shift $(VIEWS)/$(DESIGN)_shift.sdc > $@

# check of the views
# the block's own timing of every port, at each corner with the same
# parasitics and constraints as the model, against the model, and the
# abstract against the final DEF.
$(VIEW_WORK)/ports_%.tsv: $(LAYOUT)/$(DESIGN).odb $(VIEWS)/$(DESIGN)_%.spef $(VIEW_WORK)/model.sdc $(STAMPS)/views
	LAYOUT_DB=$(abspath $<) CORNER_LIB_FILES='$($*_libraries)' \
	  VIEW_SDC=$(abspath $(VIEW_WORK))/model.sdc SPEF_FILE=$(abspath $(VIEWS))/$(DESIGN)_$*.spef \
	  PORT_TIMING=$(abspath $@) $(call layout_report,scripts/check_views.tcl,$(VIEW_WORK)/ports_$*.log)

$(VIEWS)/check.txt: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEW_WORK)/ports_$(corner).tsv) \
  $(VIEWS)/$(DESIGN).lef $(LAYOUT)/$(DESIGN).odb $(VIEW_WORK)/model.sdc $(STAMPS)/views
	python3 scripts/check_views.py --def $(LAYOUT)/$(DESIGN).def --lef $(VIEWS)/$(DESIGN).lef \
	  --sdc $(VIEW_WORK)/model.sdc $(foreach corner,$(VIEW_CORNERS), \
	  --corner $(corner) $(VIEWS)/$(DESIGN)_$(corner).lib $(VIEW_WORK)/ports_$(corner).tsv) > $@.part \
	  || { grep -v '^ok' $@.part | tail -20; false; }
	mv $@.part $@
