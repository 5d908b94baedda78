comma := ,
ECO_ROUTE_HOOKS := tools/route_hooks.tcl

# ECO DIFFERENCE
# flow/scripts/eco_cones.py takes the registers that are new or whose next
# state differs by its random patterns, and writes the released layout's
# netlist with their cones patched in. eqcheck then proves that netlist equal to the new one,
# register by register. A point that it refutes is a register whose change the
# patterns missed: it joins the patch, and the proof runs again, up to eight
# rounds. Only a proof ends the loop. The layout's copies of clock gates
# pair with their originals, scan_en is held low, and the rule on pulses at
# clocks is off: the layout's scan links read registers that the new
# netlist leaves unread, and sign-off's own equivalence check judges the
# layout as a whole.
ECO_DIFF := build/eco/diff

build/eco/cones.json: build/eco/cones.tcl ;

build/eco/cones.tcl: flow/scripts/eco_cones.py build/eco/synth/synth.v build/top/final/hdn_top.def
	rm -rf $(ECO_DIFF)
	mkdir -p $(ECO_DIFF)/in
	touch $(ECO_DIFF)/also.txt
	cp build/eco/synth/synth.v $(ECO_DIFF)/in/new.v
	$(eval eco_diff := $(realpath build)/eco/diff)
	for round in 1 2 3 4 5 6 7 8; do \
	  python3 flow/scripts/eco_cones.py --base build/top/final/hdn_top.v --new build/eco/synth/synth.v \
	    $(foreach lib,$(ECO_LIBS),--lib $(lib)) --also $(ECO_DIFF)/also.txt --out $@.tmp \
	    --patched $(ECO_DIFF)/in/patched.v --json build/eco/cones.json.tmp --resubstitute > $(ECO_DIFF)/cones_$$round.log || { cat $(ECO_DIFF)/cones_$$round.log; exit 1; }; \
	  head -1 $(ECO_DIFF)/cones_$$round.log; \
	  printf '%s\n' "input_paths: [in/new.v, in/patched.v]" "verilog_design1_top: hdn_top" "verilog_design2_top: hdn_top" \
	    "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(ECO_LIBS),$(abspath $(lib))))]" \
	    "registers: paired" "cloned_gates: allow" "control_rule: off" "clock: [clk, s_axi_aclk]" "constants: {scan_en: 0}" \
	    "threads: $(NUM_CORES)" "budget_wall_s: 900" "report_json: report_$$round.json" \
	    "log_file: eqcheck_$$round.log" > $(ECO_DIFF)/job_$$round.yaml; \
	  (cd $(eco_diff) && $(EQCHECK_EXE) --config job_$$round.yaml > run_$$round.txt 2>&1); \
	  status=$$?; sed -n '/^[A-Z-]* (mode/p' $(ECO_DIFF)/run_$$round.txt; \
	  if [ $$status -eq 0 ]; then mv $@.tmp $@; mv build/eco/cones.json.tmp build/eco/cones.json; exit 0; fi; \
	  [ $$status -eq 1 -o $$status -eq 2 ] || { tail -5 $(ECO_DIFF)/run_$$round.txt; exit 1; }; \
	  python3 -c 'import json, sys; \
	    failing = json.load(open(sys.argv[1]))["diagnosis"]["failing"]; \
	    names = [point["candidate"] for point in failing]; \
	    bad = [name for name in names if not name.endswith(":data")]; \
	    sys.exit("points of another kind: %s" % bad) if bad or not names else None; \
	    print("\n".join(name[:-5] + "/D" for name in names))' \
	    $(ECO_DIFF)/report_$$round.json >> $(ECO_DIFF)/also.txt || exit 1; \
	done; \
	echo "the patch is not proved equal to the new netlist after eight rounds"; exit 1

# PROOF OF THE SPARE PATCH
# The patched layout's netlist, before routing, against the new synthesis, register by register. The top's own
# scan outputs are tied low as in the new netlist, since the layout's chains drive them.
build/eco/proof/pass: build/eco/layout/1_patch.v build/eco/synth/synth.v
	rm -rf $(@D)
	mkdir -p $(@D)/in
	cp build/eco/synth/synth.v $(@D)/in/new.v
	sed -E "s/assign (scan_out\[[0-9]+\]) = [^;]*;/assign \1 = 1'b0;/" $< > $(@D)/in/patched.v
	$(eval eco_proof := $(realpath build)/eco/proof)
	printf '%s\n' "input_paths: [in/new.v, in/patched.v]" "verilog_design1_top: hdn_top" "verilog_design2_top: hdn_top" \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(ECO_LIBS),$(abspath $(lib))))]" \
	  "registers: paired" "cloned_gates: allow" "control_rule: off" "clock: [clk, s_axi_aclk]" "constants: {scan_en: 0}" \
	  "threads: $(NUM_CORES)" "budget_wall_s: 1800" "report_json: report.json" "log_file: eqcheck.log" > $(@D)/job.yaml
	cd $(eco_proof) && $(EQCHECK_EXE) --config job.yaml > run.txt 2>&1; status=$$?; \
	  sed -n '/^[A-Z-]* (mode/p' run.txt; tail -3 run.txt; test $$status -eq 0
	touch $@

# RESYNTHESIS OF THE CONE
# The changed cone as logic over layout nets, mapped to the spare kinds alone. No constraints are given, so
# the cone is built for area.
build/eco/spare/mapped.v: build/eco/spare/cone.v build/eco/spare/spare.lib
	$(SYNTH_EXE) --top eco_cone --lib build/eco/spare/spare.lib --same-polarity -o $@ $< > $(@D)/mapped.log 2>&1 \
	  || { tail -20 $(@D)/mapped.log; exit 1; }
	grep -E 'FLOW-040' $(@D)/mapped.log
