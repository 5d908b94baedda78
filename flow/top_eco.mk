# LAYOUT ECO
# Release 2.1 is made on release 2.0's routed top, which make still builds from rtl/ and the flow. The
# change's RTL and bench are patches in eco/, applied here to a copy of rtl/ and tb/. The change is metal
# only: its gates are spare cells of release 2.0, and no cell is added, removed, moved or resized.
ECO_SRC := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

$(ECO_SRC)/patched: $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/patched

# SYNTHESIS
# The changed RTL with the top's script, constraints and macro views. This netlist is what sign-off's
# equivalence check compares the ECO layout with.
eco_TOP := hdn_top
eco_SDC := constraints/hdn_top/flow.sdc
eco_MACROS := hdn_quadrant
eco_MACRO_LIBS = $(top_MACRO_LIBS)
eco_MACRO_LEFS = $(top_MACRO_LEFS)
eco_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))

$(eco_RTL): $(ECO_SRC)/patched ;

build/eco/synth/synth.v: $(TOP_VIEWS)/$(SRAM_NAME).lib $(TOP_VIEWS)/$(SRAM_NAME).lef $(TOP_VIEWS)/hdn_quadrant.lef

# CHANGED CONE
# build/eco/cones.json (tools/eco.mk) holds the registers whose next state changed and their cones down to
# nets of the released layout. The cone is rewritten as logic over those nets and synthesized again from the
# spare kinds that each group holds two or more of (tools/eco.mk), then read back as the patch.
ECO_SPARE := build/eco/spare
ECO_SPARE_KINDS := inv_2 nand2_1 nor2_1 a21oi_1 o21ai_1 buf_4
ECO_LIBS = $(SLOW_LIB) $(TOP_VIEWS)/$(SRAM_NAME).lib $(QUADRANT_VIEWS)/hdn_quadrant_slow.lib

$(ECO_SPARE)/spare.lib: flow/scripts/eco_spare_cone.py
	mkdir -p $(@D)
	python3 flow/scripts/eco_spare_cone.py library --lib $(SLOW_LIB) \
	  --kinds $(subst $(eval) ,$(comma),$(addprefix sky130_fd_sc_hd__,$(ECO_SPARE_KINDS))) --out $@

$(ECO_SPARE)/cone.v: build/eco/cones.json flow/scripts/eco_spare_cone.py
	mkdir -p $(@D)
	python3 flow/scripts/eco_spare_cone.py cone --patch $< --lib $(SLOW_LIB) --out $@ --ports $(@D)/ports.json

$(ECO_SPARE)/patch.tcl: $(ECO_SPARE)/mapped.v $(ECO_SPARE)/spare.lib
	python3 flow/scripts/eco_spare_cone.py mapped --netlist $< --ports $(@D)/ports.json --lib $(ECO_SPARE)/spare.lib --out $@

# LAYOUT
# Each step saves its result in build/eco/layout: the patch on the routed database (spares connected, long
# connections through spare buffers, changed nets without wires), its estimate of the new read path, the
# routing of the changed nets alone against the held wiring of all others, and the splice of those routes
# into the patched DEF. The patch is routed only once the equivalence check has proved it.
ECO_LAYOUT := build/eco/layout
ECO_BASE_DB := $(TOP_RESULTS)/6_final.odb
ECO_RESULTS := build/top/results/sky130hd/hdn_top/eco
ECO_FINAL := build/eco/final
ECO_LEFS = $(CHECK_LEFS) $(TOP_VIEWS)/hdn_quadrant.lef

.PHONY: eco-patch eco-route eco-final
eco-patch: $(ECO_LAYOUT)/1_patch.odb $(ECO_LAYOUT)/estimate.txt
eco-route: $(ECO_LAYOUT)/routed.done
eco-final: $(ECO_FINAL)/hdn_top.def $(ECO_FINAL)/hdn_top.gds

$(ECO_LAYOUT)/1_patch.odb: $(ECO_SPARE)/patch.tcl $(ECO_BASE_DB) flow/scripts/eco_spares.tcl $(wildcard $(ECO_LAYOUT)/long_hops.txt)
	mkdir -p $(@D)
	PATCH=$< BASE_DB=$(ECO_BASE_DB) LIB=$(SLOW_LIB) HINTS=$(ECO_LAYOUT)/long_hops.txt ECO_DIR=$(@D) \
	  $(PNR_RUN) flow/scripts/eco_spares.tcl > $(@D)/patch.log 2>&1 || { tail -20 $(@D)/patch.log; exit 1; }
	grep -E 'FLW-09(6[4-9])' $(@D)/patch.log | cut -c1-160

$(ECO_LAYOUT)/1_patch.v $(ECO_LAYOUT)/1_patch.def $(ECO_LAYOUT)/changed_nets.txt $(ECO_LAYOUT)/branch_nets.txt: \
  $(ECO_LAYOUT)/1_patch.odb ;

$(ECO_LAYOUT)/estimate.txt: $(ECO_LAYOUT)/1_patch.odb flow/scripts/eco_estimate.tcl $(wildcard constraints/hdn_top/*.sdc)
	DB=$< LIBS="$(top_slow_LIBS)" SDC=constraints/hdn_top/func.sdc REPORT=$@ \
	  $(PNR_RUN) flow/scripts/eco_estimate.tcl > $(@D)/estimate.log 2>&1 || { tail -20 $(@D)/estimate.log; exit 1; }
	head -3 $@

$(ECO_LAYOUT)/2_route_upper.def: build/eco/proof/pass $(ECO_LAYOUT)/1_patch.def flow/scripts/eco_route.tcl $(ECO_ROUTE_HOOKS)
	LEFS="$(ECO_LEFS)" DEF=$(ECO_LAYOUT)/1_patch.def CHANGED=$(ECO_LAYOUT)/changed_nets.txt PHASE=upper ROUTE_HOOKS=$(ECO_ROUTE_HOOKS) \
	  BRANCHES=$(ECO_LAYOUT)/branch_nets.txt ECO_DIR=$(@D) $(PNR_RUN) flow/scripts/eco_route.tcl > $(@D)/route_upper.log 2>&1 \
	  || { tail -20 $(@D)/route_upper.log; exit 1; }
	grep -E 'FLW-098[0345]' $(@D)/route_upper.log

$(ECO_LAYOUT)/2_splice_upper.def: $(ECO_LAYOUT)/2_route_upper.def flow/scripts/eco_splice.py
	python3 flow/scripts/eco_splice.py --patched $(ECO_LAYOUT)/1_patch.def --routed $< \
	  --changed $(ECO_LAYOUT)/upper_nets.txt --out $@

$(ECO_LAYOUT)/2_route_rest.def: $(ECO_LAYOUT)/2_splice_upper.def flow/scripts/eco_route.tcl $(ECO_ROUTE_HOOKS)
	LEFS="$(ECO_LEFS)" DEF=$< CHANGED=$(ECO_LAYOUT)/changed_nets.txt PHASE=rest ROUTE_HOOKS=$(ECO_ROUTE_HOOKS) \
	  BRANCHES=$(ECO_LAYOUT)/branch_nets.txt ECO_DIR=$(@D) $(PNR_RUN) flow/scripts/eco_route.tcl > $(@D)/route_rest.log 2>&1 \
	  || { tail -20 $(@D)/route_rest.log; exit 1; }
	grep -E 'FLW-098[035]' $(@D)/route_rest.log

$(ECO_LAYOUT)/3_splice.def: $(ECO_LAYOUT)/2_route_rest.def flow/scripts/eco_splice.py
	grep -v -x -F -f $(ECO_LAYOUT)/upper_nets.txt $(ECO_LAYOUT)/changed_nets.txt > $(ECO_LAYOUT)/rest_nets.txt
	python3 flow/scripts/eco_splice.py --patched $(ECO_LAYOUT)/2_splice_upper.def --routed $< \
	  --changed $(ECO_LAYOUT)/rest_nets.txt --out $@

# PASSES
# A hop of a repeater chain that routes round congestion can come out far longer than its estimate (1,868 um
# for 802 um through a full channel). After each pass the routed length of every hop is read, and a hop over
# 1,600 um is split in the next pass at a buffer halfway along its route (routed hops up to 1,750 um kept a
# buf_4's slew within 1.5 ns at ss, and 1,870 and 2,060 um did not). Up to three passes; what the third
# leaves is judged by sign-off's slew check.
$(ECO_LAYOUT)/routed.done: $(ECO_SPARE)/patch.tcl $(ECO_BASE_DB) flow/scripts/eco_spares.tcl flow/scripts/eco_route.tcl \
  flow/scripts/eco_splice.py flow/scripts/eco_hops.py $(ECO_ROUTE_HOOKS)
	mkdir -p $(@D)
	rm -f $(@D)/long_hops.txt
	touch $(@D)/long_hops.txt
	for pass in 1 2 3; do \
	  echo "ECO PASS $$pass"; \
	  $(MAKE) --no-print-directory $(@D)/3_splice.def || exit 1; \
	  if python3 flow/scripts/eco_hops.py --def $(@D)/3_splice.def --changed $(@D)/changed_nets.txt --limit-um 1600 \
	    --hints $(@D)/long_hops.txt; then break; fi; \
	done
	touch $@

# FINISHING
# The spliced DEF becomes the final stage of the flow's variant eco, whose GDS step merges it with the SRAMs'
# and partitions' layout as for the base.
$(ECO_RESULTS)/6_final.odb: $(ECO_LAYOUT)/routed.done flow/scripts/eco_spliced.tcl
	mkdir -p $(@D)
	LEFS="$(ECO_LEFS)" DEF=$(ECO_LAYOUT)/3_splice.def CHANGED=$(ECO_LAYOUT)/changed_nets.txt RESULTS=$(@D) \
	  $(PNR_RUN) flow/scripts/eco_spliced.tcl > $(ECO_LAYOUT)/final.log 2>&1 || { tail -20 $(ECO_LAYOUT)/final.log; exit 1; }
	grep -E 'FLW-0987' $(ECO_LAYOUT)/final.log
	cp $(TOP_RESULTS)/6_final.sdc $(@D)/6_final.sdc

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb $(QUADRANT_VIEWS)/hdn_quadrant.gds
	mkdir -p $(subst /results/,/logs/,$(ECO_RESULTS)) $(subst /results/,/reports/,$(ECO_RESULTS))
	$(TOP_FLOW) FLOW_VARIANT=eco do-gds

$(ECO_FINAL)/hdn_top.def: $(ECO_RESULTS)/6_final.odb
	mkdir -p $(@D)
	cp $(ECO_RESULTS)/6_final.def $@
	cp $(ECO_RESULTS)/6_final.v $(@D)/hdn_top.v

$(ECO_FINAL)/hdn_top.gds: $(ECO_RESULTS)/6_final.gds flow/scripts/gds_pins.py
	mkdir -p $(@D)
	$(PYTHON_EXE) flow/scripts/gds_pins.py $< $@ hdn_top

# READ PATH ON THE ROUTED LAYOUT
# The new read path's slack at ss on the layout and parasitics that sign-off judged.
.PHONY: eco-read-path
eco-read-path:
	@mkdir -p $(CHECKS_DIR)
	LEFS="$(ECO_LEFS)" DEF=$(TOP_DEF) LIBS="$(top_slow_LIBS)" SDC=constraints/hdn_top/func.sdc \
	  SPEF=$(TOP_PARASITICS)/ss_100C_1v60.spef REPORT=$(CHECKS_DIR)/eco_read_path.txt \
	  $(PNR_RUN) flow/scripts/eco_estimate.tcl > $(CHECKS_DIR)/eco_read_path.log 2>&1 \
	  || { tail -20 $(CHECKS_DIR)/eco_read_path.log; exit 1; }
	@head -2 $(CHECKS_DIR)/eco_read_path.txt

# HAND-OFF VIEWS
# Timing views and SPEF for each corner, each in a session of its own, the abstract, GDS and netlist of the
# changed layout, made by the same scripts as the released top's.
ECO_HANDOFF := build/eco/handoff

$(ECO_HANDOFF)/hdn_top_%.lib: $(ECO_RESULTS)/6_final.odb flow/scripts/top_views.tcl constraints/hdn_top/view.sdc \
  constraints/hdn_top/hdn_top.sdc
	mkdir -p $(@D)
	DB=$< CORNER=$* LIBS="$(top_$*_LIBS)" RULES=$(top_$*_RULES) SDC=constraints/hdn_top/view.sdc VIEWS=$(@D) \
	  $(PNR_RUN) flow/scripts/top_views.tcl > $(@D)/views_$*.log 2>&1 || { tail -20 $(@D)/views_$*.log; exit 1; }

$(ECO_HANDOFF)/hdn_top.lef: $(ECO_HANDOFF)/hdn_top_slow.lib flow/scripts/top_abstract.tcl
	tclsh flow/scripts/top_abstract.tcl $(@D)/hdn_top_raw.lef $@ $(TOP_DIE_AREA)

$(ECO_HANDOFF)/hdn_top.gds: $(ECO_FINAL)/hdn_top.gds
	mkdir -p $(@D)
	cp $< $@

$(ECO_HANDOFF)/hdn_top.v: $(ECO_FINAL)/hdn_top.def
	mkdir -p $(@D)
	cp $(ECO_FINAL)/hdn_top.v $@
