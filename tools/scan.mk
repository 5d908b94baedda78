# SCAN SHIFT SIMULATION
# poppy runs the partition's final netlist with the kit's cell models,
# shift mode held, and flushes a random pattern through all four chains.
SCAN_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SCAN_BUILD := build/quadrant/scan
SCAN_NETLIST := build/quadrant/views/hdn_quadrant.v
SCAN_BENCH := tb/hdn_quadrant_scan_tb.sv
SCAN_SIM = poppy sim -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps \
  $(SCAN_KIT)/primitives.v -v $(SCAN_KIT)/sky130_fd_sc_hd.v --top hdn_quadrant_scan_tb

# A run passes only on exit 0 with SCAN PASS in its log.
define scan_run
	$(SCAN_SIM) $(1) $(SCAN_BENCH) +flops=$$(grep -c 'sky130_fd_sc_hd__sdfxtp_' $(1)) > $(2) 2>&1; \
	  status=$$?; grep -E '^(chain|ERROR|SCAN)' $(2); \
	  test $$status -eq 0 && grep -q '^SCAN PASS' $(2)
endef

.PHONY: quadrant-scan scan-fails
quadrant-scan: $(SCAN_NETLIST) $(SCAN_BENCH)
	mkdir -p $(SCAN_BUILD)
	$(call scan_run,$(SCAN_NETLIST),$(SCAN_BUILD)/scan.log)

# The same run must fail on a copy of the netlist with one chain cut.
scan-fails: $(SCAN_NETLIST) $(SCAN_BENCH) tests/cases/scan_chain_break.sed
	mkdir -p $(SCAN_BUILD)
	sed -f tests/cases/scan_chain_break.sed $(SCAN_NETLIST) > $(SCAN_BUILD)/broken.v
	cmp -s $(SCAN_NETLIST) $(SCAN_BUILD)/broken.v && { echo "the case changed nothing"; exit 1; } || true
	if $(call scan_run,$(SCAN_BUILD)/broken.v,$(SCAN_BUILD)/broken.log); then \
	  echo "FAIL the cut chain passed"; exit 1; else echo "the cut chain fails, as it must"; fi

# TOP SCAN SHIFT SIMULATION
# poppy runs the top's final netlist with the partition's, the kit's cell
# models and the SRAM's model, and flushes all 21 chains. The netlists are
# the ones that sign-off judged, unless TOP_NETLIST and QUADRANT_NETLIST are
# given on the command line. Each chain's length must match the scan flops
# that scripts/scan_chains.py traces along it in the netlists.
TOP_SCAN_BUILD := build/topscan
TOP_SCAN_BENCH := tb/hdn_top_scan_tb.sv
TOP_SCAN_CHAINS := 21
TOP_SCAN_SIM = poppy sim -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps --threads $(NUM_CORES) \
  $(SCAN_KIT)/primitives.v -v $(SCAN_KIT)/sky130_fd_sc_hd.v \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/$(SRAM_NAME).v --top hdn_top_scan_tb

# The flop count is the top's scan flops plus each partition instance's.
# Spare flops stay out of the chains until a change uses them, so they are not counted.
top_scan_flops = $$(( $$(grep 'sky130_fd_sc_hd__sdfxtp_' $(1) | grep -vc ' spare_g') + \
  $$(grep -c '^ *hdn_quadrant ' $(1)) * $$(grep -c 'sky130_fd_sc_hd__sdfxtp_' $(QUADRANT_NETLIST)) ))

top_scan_netlists = for netlist in $(TOP_NETLIST) $(QUADRANT_NETLIST); do \
  test -f $$netlist || { echo "SCAN FAIL no $$netlist"; exit 1; }; done

top_scan_trace = python3 scripts/scan_chains.py --top $(TOP_NETLIST) --partition $(QUADRANT_NETLIST) \
  --chains $(TOP_SCAN_CHAINS) > $(1) || { echo "SCAN FAIL the chains could not be traced"; exit 1; }; cat $(1)

# $(1) the top's netlist, $(2) the traced lengths, $(3) the log. A run passes
# only on exit 0 with SCAN PASS in its log.
define top_scan_run
	$(TOP_SCAN_SIM) $(1) $(QUADRANT_NETLIST) $(TOP_SCAN_BENCH) +flops=$(call top_scan_flops,$(1)) \
	  $$(awk '{printf "+chain%d=%d ", $$2, $$3}' $(2)) > $(3) 2>&1; \
	  status=$$?; grep -E '^(chain|ERROR|SCAN)' $(3); \
	  test $$status -eq 0 && grep -q '^SCAN PASS' $(3)
endef

.PHONY: top-scan top-scan-fails
top-scan: $(TOP_SCAN_BENCH) scripts/scan_chains.py
	@$(top_scan_netlists)
	mkdir -p $(TOP_SCAN_BUILD)
	$(call top_scan_trace,$(TOP_SCAN_BUILD)/chains.txt)
	$(call top_scan_run,$(TOP_NETLIST),$(TOP_SCAN_BUILD)/chains.txt,$(TOP_SCAN_BUILD)/scan.log)

# The same run must fail on a copy of the top's netlist with chain 20 cut,
# against the lengths traced in the intact netlists. That chain alone must
# fail, and it must come out short. The trace must refuse the copy too.
top-scan-fails: $(TOP_SCAN_BENCH) scripts/scan_chains.py tests/cases/top_scan_chain_break.sed
	@$(top_scan_netlists)
	mkdir -p $(TOP_SCAN_BUILD)
	$(call top_scan_trace,$(TOP_SCAN_BUILD)/intact_chains.txt)
	sed -f tests/cases/top_scan_chain_break.sed $(TOP_NETLIST) > $(TOP_SCAN_BUILD)/broken.v
	cmp -s $(TOP_NETLIST) $(TOP_SCAN_BUILD)/broken.v && { echo "the case changed nothing"; exit 1; } || true
	if $(call top_scan_run,$(TOP_SCAN_BUILD)/broken.v,$(TOP_SCAN_BUILD)/intact_chains.txt,$(TOP_SCAN_BUILD)/broken.log); then \
	  echo "FAIL the cut chain passed"; exit 1; fi
	grep -q '^chain 20: .*, FAIL$$' $(TOP_SCAN_BUILD)/broken.log
	test $$(grep -c '^chain [0-9]*: .*, FAIL$$' $(TOP_SCAN_BUILD)/broken.log) -eq 1
	grep -q 'the chains hold [0-9]* flops' $(TOP_SCAN_BUILD)/broken.log
	! python3 scripts/scan_chains.py --top $(TOP_SCAN_BUILD)/broken.v --partition $(QUADRANT_NETLIST) \
	  --chains $(TOP_SCAN_CHAINS) > $(TOP_SCAN_BUILD)/broken_chains.txt
	@echo "the cut chain fails, as it must"
