# HDN_TOP
top_TOP := hdn_top
top_SDC := constraints/hdn_top/flow.sdc
top_MACROS := hdn_quadrant

TOP_VIEWS := build/top/views
QUADRANT_VIEWS ?= build/quadrant/views
SRAM_NAME := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
top_MACRO_LIBS = $(TOP_VIEWS)/$(SRAM_NAME).lib $(QUADRANT_VIEWS)/hdn_quadrant_slow.lib
top_MACRO_LEFS = $(TOP_VIEWS)/$(SRAM_NAME).lef $(TOP_VIEWS)/hdn_quadrant.lef

TOP_RESULTS := build/top/results/sky130hd/hdn_top/base
TOP_FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/hdn_top/config.mk WORK_HOME=$(CURDIR)/build/top \
  SLOW_LIB=$(SLOW_LIB) FAST_LIB=$(FAST_LIB) RTL_FILES="$(RTL_FILES)" \
  TOP_VIEWS=$(CURDIR)/$(TOP_VIEWS) QUADRANT_VIEWS=$(abspath $(QUADRANT_VIEWS))
TOP_SCRIPTS := $(wildcard flow/scripts/top_*.tcl) flow/scripts/scan_swap.tcl flow/scripts/tie_padding.tcl flow/hdn_top/config.mk

.PHONY: top-views top-synth top-floorplan top-place top-timing top-congestion top-early

# SRAM VIEWS
# The kit's view limits the address and mask slews to 0.04 ns, which no cell meets at the slow corner, so
# the flow reads a copy without that limit and the SDC sets one. Its LEF has no antenna areas, so every
# input pin gets one and the router repairs the nets into it.
top-views: $(TOP_VIEWS)/$(SRAM_NAME).lib $(TOP_VIEWS)/$(SRAM_NAME).lef

$(TOP_VIEWS)/$(SRAM_NAME).lib: $(SRAM_KIT)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

$(TOP_VIEWS)/$(SRAM_NAME).lef: $(SRAM_KIT)/lef/$(SRAM_NAME).lef
	mkdir -p $(@D)
	awk '/DIRECTION INPUT/ { print; print "      ANTENNAGATEAREA 0.06 ;"; next } { print }' $< > $@

# PARTITION ABSTRACT
# The partition routes on met1 to met4, but its abstract covers met5 with an obstruction too, which would keep
# the top's met5 straps off the partitions. The flow reads a copy without the met5 obstruction.
$(TOP_VIEWS)/hdn_quadrant.lef: $(QUADRANT_VIEWS)/hdn_quadrant.lef
	mkdir -p $(@D)
	awk '/^ *OBS/ { obs = 1 } obs && /^ *LAYER/ { skip = ($$2 == "met5") } obs && /^ *END/ { obs = 0; skip = 0 } !skip { print }' $< > $@
	grep -q 'LAYER met5' $@ && { echo "met5 left in $@"; exit 1; } || true

# The derates of the typical-only SRAM view follow the standard cells' slow and fast delay ratios.
constraints/hdn_top/sram_derate.sdc: flow/scripts/top_sram_derate.tcl
	tclsh $< $(CELL_LIBS) $@

# SYNTHESIS
top-synth: $(TOP_RESULTS)/1_synth.odb

build/top/synth/synth.v: $(TOP_VIEWS)/$(SRAM_NAME).lib $(TOP_VIEWS)/$(SRAM_NAME).lef $(TOP_VIEWS)/hdn_quadrant.lef

$(TOP_RESULTS)/1_synth.odb: build/top/synth/synth.v flow/hdn_top/config.mk
	$(TOP_FLOW) do-yosys do-1_synth

# FLOORPLAN
# Outline, partitions, SRAMs, pins, taps and power grid, each saved by the flow.
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_SCRIPTS)
	$(TOP_FLOW) do-floorplan

# PLACEMENT
top-place: $(TOP_RESULTS)/3_place.odb top-timing

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_3_place_gp.odb
	$(TOP_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

build/top/place/3_place.def: $(TOP_RESULTS)/3_place.odb
	mkdir -p $(@D)
	DB=$< DEF=$@ $(PNR_RUN) flow/scripts/write_def.tcl > $(@D)/write_def.log 2>&1

# Timing at placement, both corners, with the functional mode's constraints.
top-timing: build/top/place/timing.txt

build/top/place/timing.txt: $(TOP_RESULTS)/3_place.odb $(wildcard constraints/hdn_top/*.sdc)
	mkdir -p $(@D)
	DB=$< SDC=constraints/hdn_top/func.sdc SLOW_LIBS="$(SLOW_LIB) $(top_MACRO_LIBS)" \
	  FAST_LIBS="$(FAST_LIB) $(TOP_VIEWS)/$(SRAM_NAME).lib $(QUADRANT_VIEWS)/hdn_quadrant_fast.lib" \
	  REPORT=$@ $(PNR_RUN) flow/scripts/top_timing.tcl > $(@D)/timing.log 2>&1 \
	  || { tail -20 $(@D)/timing.log; exit 1; }
	cat $@

# Global route on the placed design, before the clock tree, for the channels and the street.
top-congestion: build/top/place/congestion.log

build/top/place/congestion.log: $(TOP_RESULTS)/3_place.odb
	mkdir -p $(@D)
	DB=$< REPORT_DIR=$(@D) $(PNR_RUN) flow/scripts/top_congestion.tcl > $@ 2>&1 || { tail -20 $@; exit 1; }
	sed -n '/Final congestion report/,/Tightest/p' $@

# PICTURE
doc/img/hdn_top_placed.png: build/top/place/3_place.def flow/scripts/top_image.tcl
	QT_QPA_PLATFORM=offscreen MACRO_LEFS="$(top_MACRO_LEFS)" DEF=$< WIDTH=360 IMAGE=$@ \
	  openroad -no_init -exit -threads $(NUM_CORES) flow/scripts/top_image.tcl > build/top/place/image.log 2>&1

# EARLY SIGN-OFF
top-early: build/top/place/3_place.def
	signoff run signoff/hdn_top.toml --early $< --out build/top/early
