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
