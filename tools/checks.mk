# FOUR-STATE CHECK OF THE CONTROL OUTPUTS
# poppy runs tb/hdn_xcheck_tb.sv from an unknown state, on the RTL and on
# the top's final netlist with the partition's, with the kit's cell models.
# A run passes only on exit 0 with XCHECK PASS in its log.
XCHECK_BUILD := build/checks/xcheck
XCHECK_BENCH := tb/hdn_xcheck_tb.sv
XCHECK_KIT := $(PDK_ROOT)/sky130A/libs.ref
XCHECK_MODELS := $(XCHECK_KIT)/sky130_fd_sc_hd/verilog/primitives.v \
  -v $(XCHECK_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
  $(XCHECK_KIT)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
XCHECK_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
XCHECK_SIM = poppy sim -DFUNCTIONAL -DUNIT_DELAY= -nospecify --timescale 1ns/1ps --threads 2 \
  --top hdn_xcheck_tb $(XCHECK_MODELS)

define xcheck_run
	$(XCHECK_SIM) $(1) $(XCHECK_BENCH) > $(2) 2>&1; status=$$?; \
	  grep -iE '^XCHECK|error' $(2) | head -20; \
	  test $$status -eq 0 && grep -q '^XCHECK PASS' $(2)
endef

.PHONY: check-xprop check-xprop-rtl check-xprop-netlist check-xprop-fails
check-xprop: check-xprop-rtl check-xprop-netlist

check-xprop-rtl:
	mkdir -p $(XCHECK_BUILD)
	$(call xcheck_run,$(XCHECK_RTL),$(XCHECK_BUILD)/rtl.log)

# A missing netlist fails the run, as the simulator cannot start without it.
check-xprop-netlist:
	@for netlist in $(TOP_NETLIST) $(QUADRANT_NETLIST); do \
	  test -f $$netlist || { echo "XCHECK netlist FAIL  no $$netlist"; exit 1; }; \
	done
	mkdir -p $(XCHECK_BUILD)
	$(call xcheck_run,$(TOP_NETLIST) $(QUADRANT_NETLIST),$(XCHECK_BUILD)/netlist.log)

# The same run must fail on a copy of the RTL whose lane ready resets to an
# unknown value.
check-xprop-fails: tests/cases/xcheck_ready_reset_unknown.sed
	mkdir -p $(XCHECK_BUILD)/bad_rtl
	for file in $(XCHECK_RTL); do sed -f $< $$file > $(XCHECK_BUILD)/bad_rtl/$$(basename $$file); done
	cd $(XCHECK_BUILD)/bad_rtl && ! cmp -s hdn_lane_in.sv $(CURDIR)/rtl/hdn_lane_in.sv
	if $(call xcheck_run,$(addprefix $(XCHECK_BUILD)/bad_rtl/,$(notdir $(XCHECK_RTL))),$(XCHECK_BUILD)/bad_rtl.log); then \
	  echo "FAIL the unknown ready reset passed"; exit 1; \
	else \
	  grep -q 'hit_ready is unknown' $(XCHECK_BUILD)/bad_rtl.log && echo "the unknown ready reset fails, as it must"; \
	fi
