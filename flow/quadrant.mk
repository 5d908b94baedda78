# HDN_QUADRANT
quadrant_TOP := hdn_quadrant
quadrant_SDC := constraints/hdn_quadrant/flow.sdc

QUADRANT_RESULTS := build/quadrant/results/sky130hd/quadrant/base
QUADRANT_REPORTS := build/quadrant/reports/sky130hd/quadrant/base
QUADRANT_FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/hdn_quadrant/config.mk WORK_HOME=$(CURDIR)/build/quadrant \
  SLOW_LIB=$(SLOW_LIB) FAST_LIB=$(FAST_LIB) RTL_FILES="$(RTL_FILES)"
# Each stage depends on its own hook scripts, so a change to another level's
# scripts rebuilds nothing here.
QUADRANT_SCRIPTS := flow/hdn_quadrant/config.mk flow/scripts/quadrant_pins.tcl flow/scripts/scan_swap.tcl \
  flow/scripts/quadrant_pdn.tcl

.PHONY: quadrant-synth quadrant-floorplan quadrant-place quadrant-timing ci-flow
all: quadrant-views quadrant-routed-timing quadrant-clock-check quadrant-scan doc/img/hdn_quadrant.png

# SYNTHESIS
quadrant-synth: $(QUADRANT_RESULTS)/1_synth.odb

$(QUADRANT_RESULTS)/1_synth.odb: build/quadrant/synth/synth.v flow/hdn_quadrant/config.mk
	$(QUADRANT_FLOW) do-yosys do-1_synth

# FLOORPLAN
# Outline, pins, scan swap, taps and power grid, each saved by the flow.
quadrant-floorplan: $(QUADRANT_RESULTS)/2_floorplan.odb

$(QUADRANT_RESULTS)/2_floorplan.odb: $(QUADRANT_RESULTS)/1_synth.odb $(QUADRANT_SCRIPTS)
	$(QUADRANT_FLOW) do-floorplan

# PLACEMENT
# Scan chains are stitched by location after global placement.
$(QUADRANT_RESULTS)/3_3_place_gp.odb: $(QUADRANT_RESULTS)/2_floorplan.odb flow/scripts/scan_stitch.tcl
	$(QUADRANT_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

quadrant-place: $(QUADRANT_RESULTS)/3_place.odb quadrant-timing

$(QUADRANT_RESULTS)/3_place.odb: $(QUADRANT_RESULTS)/3_3_place_gp.odb flow/scripts/tie_padding.tcl
	$(QUADRANT_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

build/quadrant/place/%.def: $(QUADRANT_RESULTS)/%.odb
	mkdir -p $(@D)
	DB=$< DEF=$@ $(PNR_RUN) flow/scripts/write_def.tcl > $(@D)/write_def_$*.log 2>&1

# Timing at placement, both corners, in each sign-off mode.
quadrant-timing: build/quadrant/place/timing_func.txt build/quadrant/place/timing_shift.txt

build/quadrant/place/timing_%.txt: $(QUADRANT_RESULTS)/3_place.odb $(wildcard constraints/hdn_quadrant/*.sdc)
	mkdir -p $(@D)
	DB=$< SDC=constraints/hdn_quadrant/$*.sdc SLOW_LIB=$(SLOW_LIB) FAST_LIB=$(FAST_LIB) \
	  REPORT=$@ $(PNR_RUN) flow/scripts/report_timing.tcl > $(@D)/timing_$*.log 2>&1 \
	  || { tail -20 $(@D)/timing_$*.log; exit 1; }
	sed 's/^/$* /' $@

# CI
# Synthesis and global placement, then the flow's own checks and the
# layout targets.
ci-flow: $(QUADRANT_RESULTS)/3_3_place_gp.odb
	DB=$< SDC=$(quadrant_SDC) SLOW_LIB=$(SLOW_LIB) REPORT_DIR=build/quadrant \
	  $(PNR_RUN) flow/scripts/check_flow.tcl > build/quadrant/check_flow.log 2>&1; \
	  status=$$?; grep -E '^(CHECK|FAIL)' build/quadrant/check_flow.log; test $$status -eq 0
	sed -n '/^SDC BEGIN/,/^SDC END/p' build/quadrant/check_flow.log | grep -E 'WARNING|ERROR' \
	  && { echo "FAIL constraints that match nothing"; exit 1; } || echo "CHECK constraints               pass"
	DB=$< TARGETS=flow/hdn_quadrant/layout_targets.txt CONFIG=flow/hdn_quadrant/config.mk \
	  $(PNR_RUN) scripts/check_layout.tcl

# EARLY SIGN-OFF
# Constraints and taps of the globally placed design, as CI places it.
.PHONY: quadrant-early
quadrant-early: build/quadrant/place/3_3_place_gp.def
	signoff run signoff/hdn_quadrant.toml --early $< --out build/quadrant/early

# EQUIVALENCE
# The proof takes the last database of the CI flow.
quadrant_CI_DB := $(QUADRANT_RESULTS)/3_3_place_gp.odb

# The layout check must fail on targets that the placement misses.
.PHONY: check-layout-fails
check-layout-fails: $(QUADRANT_RESULTS)/3_3_place_gp.odb
	DB=$< TARGETS=tests/cases/layout_targets_bad.txt CONFIG=flow/hdn_quadrant/config.mk \
	  $(PNR_RUN) scripts/check_layout.tcl > build/quadrant/check_layout_bad.log 2>&1; \
	  status=$$?; grep '^LAYOUT' build/quadrant/check_layout_bad.log; test $$status -ne 0
	for item in die pins_west scan_chain_4 routing_layers supply_pins; do \
	  grep -q "^LAYOUT $$item *FAIL" build/quadrant/check_layout_bad.log || { echo "missed $$item"; exit 1; }; \
	done

# The flow checks must fail on constraints that leave endpoints open and
# name a port that does not exist.
.PHONY: check-flow-fails
check-flow-fails: $(QUADRANT_RESULTS)/3_3_place_gp.odb
	mkdir -p build/quadrant/bad
	DB=$< SDC=tests/cases/flow_bad.sdc SLOW_LIB=$(SLOW_LIB) REPORT_DIR=build/quadrant/bad \
	  $(PNR_RUN) flow/scripts/check_flow.tcl > build/quadrant/check_flow_bad.log 2>&1; \
	  status=$$?; grep -E '^(CHECK|FAIL)' build/quadrant/check_flow_bad.log; test $$status -ne 0
	grep -q '^CHECK timing_setup *FAIL' build/quadrant/check_flow_bad.log
	sed -n '/^SDC BEGIN/,/^SDC END/p' build/quadrant/check_flow_bad.log | grep -q WARNING

# CLOCK TREE
.PHONY: quadrant-cts
quadrant-cts: $(QUADRANT_RESULTS)/4_cts.odb

$(QUADRANT_RESULTS)/4_cts.odb: $(QUADRANT_RESULTS)/3_place.odb flow/scripts/quadrant_post_cts.tcl
	$(QUADRANT_FLOW) do-cts

# Timing behind the tree, both corners, in each sign-off mode.
quadrant-cts: build/quadrant/cts/timing_func.txt build/quadrant/cts/timing_shift.txt

build/quadrant/cts/timing_%.txt: $(QUADRANT_RESULTS)/4_cts.odb $(wildcard constraints/hdn_quadrant/*.sdc)
	mkdir -p $(@D)
	DB=$< TREE=1 SDC=constraints/hdn_quadrant/$*.sdc SLOW_LIB=$(SLOW_LIB) FAST_LIB=$(FAST_LIB) \
	  REPORT=$@ $(PNR_RUN) flow/scripts/report_timing.tcl > $(@D)/timing_$*.log 2>&1 \
	  || { tail -20 $(@D)/timing_$*.log; exit 1; }
	sed 's/^/$* /' $@

# ROUTING
# Global route with antenna repair, detailed route, filler cells.
.PHONY: quadrant-grt quadrant-route quadrant-final
quadrant-grt: $(QUADRANT_RESULTS)/5_1_grt.odb

$(QUADRANT_RESULTS)/5_1_grt.odb: $(QUADRANT_RESULTS)/4_cts.odb flow/scripts/quadrant_antennas.tcl
	$(QUADRANT_FLOW) do-5_1_grt

quadrant-route: $(QUADRANT_RESULTS)/5_route.odb

$(QUADRANT_RESULTS)/5_route.odb: $(QUADRANT_RESULTS)/5_1_grt.odb
	$(QUADRANT_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Timing after global routing, both corners, in each sign-off mode.
quadrant-grt: build/quadrant/grt/timing_func.txt build/quadrant/grt/timing_shift.txt

build/quadrant/grt/timing_%.txt: $(QUADRANT_RESULTS)/5_1_grt.odb $(wildcard constraints/hdn_quadrant/*.sdc)
	mkdir -p $(@D)
	DB=$< TREE=1 PARASITICS=global_routing SDC=constraints/hdn_quadrant/$*.sdc SLOW_LIB=$(SLOW_LIB) FAST_LIB=$(FAST_LIB) \
	  REPORT=$@ $(PNR_RUN) flow/scripts/report_timing.tcl > $(@D)/timing_$*.log 2>&1 \
	  || { tail -20 $(@D)/timing_$*.log; exit 1; }
	sed 's/^/$* /' $@

# FINISHING
# Metal fill, the final database, DEF and netlist, then the GDS with the
# block's pin shapes also on the drawing datatype.
QUADRANT_FINAL := build/quadrant/final

quadrant-final: $(QUADRANT_FINAL)/hdn_quadrant.def $(QUADRANT_FINAL)/hdn_quadrant.gds

$(QUADRANT_RESULTS)/6_final.odb: $(QUADRANT_RESULTS)/5_route.odb
	$(QUADRANT_FLOW) do-finish

$(QUADRANT_RESULTS)/6_final.gds: $(QUADRANT_RESULTS)/6_final.odb
	$(QUADRANT_FLOW) do-gds

$(QUADRANT_FINAL)/hdn_quadrant.def: $(QUADRANT_RESULTS)/6_final.odb
	mkdir -p $(@D)
	cp $(QUADRANT_RESULTS)/6_final.def $@
	cp $(QUADRANT_RESULTS)/6_final.v $(@D)/hdn_quadrant.v

$(QUADRANT_FINAL)/hdn_quadrant.gds: $(QUADRANT_RESULTS)/6_final.gds flow/scripts/gds_pins.py
	mkdir -p $(@D)
	$(PYTHON_EXE) flow/scripts/gds_pins.py $< $@ hdn_quadrant

# VIEWS FOR THE TOP
# Abstract, GDS, final netlist, and a timing view and SPEF for each corner.
QUADRANT_VIEWS := build/quadrant/views
RCX_RULES_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
quadrant_slow_LIB := $(SLOW_LIB)
quadrant_slow_RULES := $(RCX_RULES_DIR)/rules.openrcx.sky130A.max.calibre
quadrant_typical_LIB := $(CELL_LIBS)/sky130_fd_sc_hd__tt_025C_1v80.lib
quadrant_typical_RULES := $(RCX_RULES_DIR)/rules.openrcx.sky130A.nom.calibre
quadrant_fast_LIB := $(FAST_LIB)
quadrant_fast_RULES := $(RCX_RULES_DIR)/rules.openrcx.sky130A.min.calibre

.PHONY: quadrant-views
quadrant-views: $(foreach corner,slow typical fast,$(QUADRANT_VIEWS)/hdn_quadrant_$(corner).lib) \
  $(QUADRANT_VIEWS)/hdn_quadrant.gds $(QUADRANT_VIEWS)/hdn_quadrant.v

$(QUADRANT_VIEWS)/hdn_quadrant_%.lib: $(QUADRANT_RESULTS)/6_final.odb flow/scripts/quadrant_views.tcl \
  constraints/hdn_quadrant/view.sdc constraints/hdn_quadrant/hdn_quadrant.sdc
	mkdir -p $(@D)
	DB=$< CORNER=$* LIB=$(quadrant_$*_LIB) RULES=$(quadrant_$*_RULES) SDC=constraints/hdn_quadrant/view.sdc \
	  VIEWS=$(@D) $(PNR_RUN) flow/scripts/quadrant_views.tcl > $(@D)/views_$*.log 2>&1 \
	  || { tail -20 $(@D)/views_$*.log; exit 1; }

$(QUADRANT_VIEWS)/hdn_quadrant.lef: $(QUADRANT_VIEWS)/hdn_quadrant_slow.lib

$(QUADRANT_VIEWS)/hdn_quadrant.gds: $(QUADRANT_FINAL)/hdn_quadrant.gds
	mkdir -p $(@D)
	cp $< $@

$(QUADRANT_VIEWS)/hdn_quadrant.v: $(QUADRANT_FINAL)/hdn_quadrant.def
	mkdir -p $(@D)
	cp $(QUADRANT_FINAL)/hdn_quadrant.v $@

# ROUTED TIMING AND CLOCK CHECKS
# Each mode at each corner on the extracted parasitics. The clock check
# measures the slew at every pin of the tree against the constraints'
# limit, the clock gates and registers on the tree, and the insertion delay
# at ss against its target.
QUADRANT_CHECKS := $(foreach mode,func shift,$(foreach corner,slow typical fast,$(mode)_$(corner)))
QUADRANT_CHECK_DIR := build/quadrant/checks
quadrant_setting = $(shell sed -n 's/^export $(1) = //p' flow/hdn_quadrant/config.mk)
QUADRANT_INSERTION_NS := $(call quadrant_setting,QUADRANT_INSERTION_NS)
QUADRANT_INSERTION_TOLERANCE_NS := $(call quadrant_setting,QUADRANT_INSERTION_TOLERANCE_NS)

.PHONY: quadrant-routed-timing quadrant-clock-check clock-check-fails
quadrant-routed-timing: $(foreach check,$(QUADRANT_CHECKS),$(QUADRANT_CHECK_DIR)/timing_$(check).txt)
	cat $^

quadrant-clock-check: $(foreach check,$(QUADRANT_CHECKS),$(QUADRANT_CHECK_DIR)/clock_$(check).txt)
	cat $^

check_mode = $(firstword $(subst _, ,$*))
check_corner = $(lastword $(subst _, ,$*))

$(QUADRANT_CHECK_DIR)/timing_%.txt: $(QUADRANT_VIEWS)/hdn_quadrant_slow.lib $(QUADRANT_VIEWS)/hdn_quadrant_typical.lib \
  $(QUADRANT_VIEWS)/hdn_quadrant_fast.lib flow/scripts/routed_timing.tcl
	mkdir -p $(@D)
	DB=$(QUADRANT_RESULTS)/6_final.odb LIB=$(quadrant_$(check_corner)_LIB) \
	  SPEF=$(QUADRANT_VIEWS)/hdn_quadrant_$(check_corner).spef SDC=constraints/hdn_quadrant/$(check_mode).sdc \
	  MODE=$(check_mode) CORNER=$(check_corner) REPORT=$@ \
	  $(PNR_RUN) flow/scripts/routed_timing.tcl > $(@D)/timing_$*.log 2>&1 || { tail -20 $(@D)/timing_$*.log; exit 1; }

$(QUADRANT_CHECK_DIR)/clock_%.txt: $(QUADRANT_VIEWS)/hdn_quadrant_slow.lib $(QUADRANT_VIEWS)/hdn_quadrant_typical.lib \
  $(QUADRANT_VIEWS)/hdn_quadrant_fast.lib flow/scripts/clock_check.tcl
	mkdir -p $(@D)
	DB=$(QUADRANT_RESULTS)/6_final.odb LIB=$(quadrant_$(check_corner)_LIB) \
	  SPEF=$(QUADRANT_VIEWS)/hdn_quadrant_$(check_corner).spef SDC=constraints/hdn_quadrant/$(check_mode).sdc \
	  MODE=$(check_mode) CORNER=$(check_corner) \
	  INSERTION_NS=$(if $(filter slow,$(check_corner)),$(QUADRANT_INSERTION_NS)) \
	  INSERTION_TOLERANCE_NS=$(QUADRANT_INSERTION_TOLERANCE_NS) \
	  $(PNR_RUN) flow/scripts/clock_check.tcl > $(@D)/clock_$*.log 2>&1; status=$$?; \
	  grep '^CLOCK' $(@D)/clock_$*.log > $@.part; test $$status -eq 0 && mv $@.part $@ || { cat $@.part; exit 1; }

# The clock check must fail on a limit that the tree does not meet.
clock-check-fails: $(QUADRANT_VIEWS)/hdn_quadrant_slow.lib
	mkdir -p $(QUADRANT_CHECK_DIR)
	DB=$(QUADRANT_RESULTS)/6_final.odb LIB=$(SLOW_LIB) SPEF=$(QUADRANT_VIEWS)/hdn_quadrant_slow.spef \
	  SDC=tests/cases/clock_slew_tight.sdc MODE=func CORNER=slow \
	  INSERTION_NS=1.0 INSERTION_TOLERANCE_NS=$(QUADRANT_INSERTION_TOLERANCE_NS) \
	  $(PNR_RUN) flow/scripts/clock_check.tcl > $(QUADRANT_CHECK_DIR)/clock_bad.log 2>&1; \
	  status=$$?; grep '^CLOCK' $(QUADRANT_CHECK_DIR)/clock_bad.log; test $$status -ne 0
	grep -q '^CLOCK func  slow  slew  *FAIL' $(QUADRANT_CHECK_DIR)/clock_bad.log
	grep -q '^CLOCK func  slow  insertion  *FAIL' $(QUADRANT_CHECK_DIR)/clock_bad.log

# PICTURE
doc/img/hdn_quadrant.png: $(QUADRANT_FINAL)/hdn_quadrant.def flow/scripts/quadrant_image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< WIDTH=240 IMAGE=$@ \
	  openroad -no_init -exit -threads $(NUM_CORES) flow/scripts/quadrant_image.tcl > build/quadrant/final/image.log 2>&1 \
	  || { tail -20 build/quadrant/final/image.log; exit 1; }
