# TOOLS
SYNTH_EXE   := gatesyn
EQCHECK_EXE := eqcheck
export OPENROAD_EXE := $(shell command -v laypnr)

# The router's hold repair pads ends that meet the margin narrowly, against crosstalk and variation that
# sign-off does not count; at the top that took about 2,800 cells. The layout scripts pass these options to
# every hold repair that they run, so that only ends that miss the margin are repaired.
export HOLD_REPAIR_ARGS := -hold_missed_only

# Layout scripts outside the flow run in the same program at the same thread count.
PNR_RUN = $(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES)

# SYNTHESIS
# A level names its top, constraints and macros in flow/LEVEL.mk, as
# LEVEL_TOP, LEVEL_SDC, LEVEL_MACRO_LIBS, LEVEL_MACRO_LEFS and LEVEL_MACROS,
# and its sources as LEVEL_RTL where they are not the RTL of rtl/.
.SECONDEXPANSION:
build/%/synth/synth.v: tools/synth.tcl $$(or $$($$*_RTL),$$(RTL_FILES)) $$(wildcard constraints/$$($$*_TOP)/*.sdc)
	rm -rf $(@D)/stages
	mkdir -p $(@D)/stages
	SYNTH_TOP=$($*_TOP) SYNTH_SDC=$($*_SDC) SYNTH_RTL="$(or $($*_RTL),$(RTL_FILES))" \
	SYNTH_MACRO_LIBS="$($*_MACRO_LIBS)" SYNTH_MACRO_LEFS="$($*_MACRO_LEFS)" SYNTH_MACROS="$($*_MACROS)" \
	SYNTH_NETLIST=$@ SYNTH_REPORTS=$(@D) SYNTH_STAGES=$(@D)/stages SYNTH_THREADS=$(NUM_CORES) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
	$(SYNTH_EXE) --run-record $(@D)/synth.run.json tools/synth.tcl > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]' $(@D)/synth.log

# EQUIVALENCE
# LEVEL-eqcheck proves the last netlist of the level's CI flow, named by
# LEVEL_CI_DB, equal to the RTL.
%-eqcheck %-equivalence: build/%/eqcheck/pass ;
.PRECIOUS: build/%/eqcheck/pass build/%/eqcheck/in/net.v

build/%/eqcheck/in/net.v: $$($$*_CI_DB)
	mkdir -p $(@D)
	DB=$< NETLIST=$@ $(PNR_RUN) flow/scripts/write_functional_netlist.tcl > $(@D)/../netlist.log 2>&1 \
	  || { tail -20 $(@D)/../netlist.log; exit 1; }

# The checker refuses inputs behind a link and in its own folder, so it runs
# in the real build folder with its inputs one level below. The reference
# and the netlist both lose the scan outputs, and scan_en is held low.
build/%/eqcheck/pass: build/%/eqcheck/in/net.v build/%/synth/synth.v
	$(eval eq_dir := $(realpath build)/$*/eqcheck)
	$(SYNTH_EXE) ref --top $($*_TOP) --lib $(SLOW_LIB) --remove-port scan_out -o $(eq_dir)/in/ref.v $(RTL_FILES) \
	  > $(eq_dir)/ref.log 2>&1 || { cat $(eq_dir)/ref.log; exit 1; }
	cat $(eq_dir)/in/ref.v $(eq_dir)/in/ref.v.boxes > $(eq_dir)/in/golden.v
	cat $(eq_dir)/in/net.v $(eq_dir)/in/ref.v.boxes > $(eq_dir)/in/candidate.v
	printf '%s\n' \
	  "input_paths: [in/golden.v, in/candidate.v]" \
	  "verilog_design1_top: '$($*_TOP)'" \
	  "verilog_design2_top: '$($*_TOP)'" \
	  "liberty_files: ['$(SLOW_LIB)']" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk']" \
	  "constants: {scan_en: 0}" \
	  "hints: ['$(realpath build)/$*/synth/stages']" \
	  "threads: $(NUM_CORES)" \
	  "budget_wall_s: 1800" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(eq_dir)/job.yaml
	rm -f $@
	cd $(eq_dir) && $(EQCHECK_EXE) --config job.yaml > run.txt 2>&1; status=$$?; \
	  tail -5 run.txt; test $$status -eq 0
	touch $@
