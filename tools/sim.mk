# SIMULATION
# make sim runs every bench run of design.json in poppy, four-state, and
# make sim-verilator runs the same in Verilator, which sign-off uses. The
# 90 MHz runs take SIM_DESIGN=designs/hdn_top_90.json, whose runs pass the
# grade's period to the bench.
SIM_DESIGN ?= design.json

SIM_BUILD ?= build/sim
SIM_THREADS ?= 2
SIM_KIT := $(PDK_ROOT)/sky130A/libs.ref
SIM_MODELS := $(SIM_KIT)/sky130_fd_sc_hd/verilog/primitives.v \
              -v $(SIM_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
              $(SIM_KIT)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
SIM_DEFINES := -DFUNCTIONAL -DUNIT_DELAY=

# design.json is read here, so the runs and files are kept in one place
SIM_QUERY = python3 -c 'import json, sys; d = json.load(open("$(SIM_DESIGN)")); print(eval(sys.argv[1]))'
SIM_TOP := $(shell $(SIM_QUERY) 'd["bench"]["top"]')
SIM_SOURCES := $(shell $(SIM_QUERY) '" ".join(d["files"] + d["bench"]["files"])')
SIM_PERIOD := $(shell $(SIM_QUERY) 'd["clocks"][0]["period_ns"]')

# One line a run: its log name, then its plusargs.
SIM_RUN_LIST = $(SIM_QUERY) '"\n".join(p.strip("+").replace(" +", ",") + " " + p for p in d["bench"]["plusargs"])'

# Each run passes when it exits 0 and its last line, past the simulators' own
# closing lines, is BENCH PASS.
define sim_runs
	@$(SIM_RUN_LIST) | while read name args; do \
	  if $(1) $$args +period_ns=$(SIM_PERIOD) > $(2)/$$name.log 2>&1 && \
	     [ "$$(grep -v -e '^- ' -e '^poppy: ' $(2)/$$name.log | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "PASS $$name"; \
	  else \
	    echo "FAIL $$name, see $(2)/$$name.log"; \
	    echo failed >> $(2)/failed; \
	  fi; \
	done; \
	if [ -f $(2)/failed ]; then rm -f $(2)/failed; exit 1; fi
endef

.PHONY: sim sim-verilator

sim:
	mkdir -p $(SIM_BUILD)/poppy
	rm -f $(SIM_BUILD)/poppy/failed
	printf '%s\n' $(SIM_DEFINES) --timescale 1ns/1ps $(SIM_MODELS) $(SIM_SOURCES) > $(SIM_BUILD)/poppy/files.f
	$(call sim_runs,poppy sim -f $(SIM_BUILD)/poppy/files.f --top $(SIM_TOP) --threads $(SIM_THREADS),$(SIM_BUILD)/poppy)

$(SIM_BUILD)/verilator/$(SIM_TOP): $(SIM_SOURCES) $(SIM_DESIGN)
	mkdir -p $(SIM_BUILD)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module $(SIM_TOP) $(SIM_DEFINES) -j $(SIM_THREADS) --output-split-cfuncs 1000 -CFLAGS -O1 \
	  --Mdir $(SIM_BUILD)/verilator/obj -o ../$(SIM_TOP) \
	  $(SIM_MODELS) $(SIM_SOURCES) > $(SIM_BUILD)/verilator/build.log 2>&1 \
	  || { tail -n 20 $(SIM_BUILD)/verilator/build.log; exit 1; }

sim-verilator: $(SIM_BUILD)/verilator/$(SIM_TOP)
	rm -f $(SIM_BUILD)/verilator/failed
	$(call sim_runs,$(SIM_BUILD)/verilator/$(SIM_TOP),$(SIM_BUILD)/verilator)

# The counter wrap run loads the lane hit counters from its own bench top,
# which sign-off's bench rules keep out of the bench, so it runs here in both
# simulators after the bench runs.
COUNTER_WRAP_TOP := hdn_counter_wrap_tb
COUNTER_WRAP_BENCH := tests/cases/hdn_counter_wrap_tb.sv

.PHONY: sim-counter-wrap
sim: sim-counter-wrap
sim-counter-wrap:
	mkdir -p $(SIM_BUILD)/counter_wrap
	printf '%s\n' $(SIM_DEFINES) --timescale 1ns/1ps $(SIM_MODELS) $(SIM_SOURCES) $(COUNTER_WRAP_BENCH) > $(SIM_BUILD)/counter_wrap/files.f
	poppy sim -f $(SIM_BUILD)/counter_wrap/files.f --top $(COUNTER_WRAP_TOP) --threads $(SIM_THREADS) \
	  +test=counter_wrap +period_ns=$(SIM_PERIOD) > $(SIM_BUILD)/counter_wrap/poppy.log 2>&1 \
	  && [ "$$(grep -v -e '^- ' -e '^poppy: ' $(SIM_BUILD)/counter_wrap/poppy.log | tail -n 1)" = "BENCH PASS" ] \
	  || { tail -n 5 $(SIM_BUILD)/counter_wrap/poppy.log; echo "FAIL counter_wrap"; exit 1; }
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module $(COUNTER_WRAP_TOP) $(SIM_DEFINES) -j $(SIM_THREADS) \
	  --Mdir $(SIM_BUILD)/counter_wrap/obj -o ../$(COUNTER_WRAP_TOP) \
	  $(SIM_MODELS) $(SIM_SOURCES) $(COUNTER_WRAP_BENCH) > $(SIM_BUILD)/counter_wrap/build.log 2>&1 \
	  || { tail -n 20 $(SIM_BUILD)/counter_wrap/build.log; exit 1; }
	$(SIM_BUILD)/counter_wrap/$(COUNTER_WRAP_TOP) +test=counter_wrap +period_ns=$(SIM_PERIOD) \
	  > $(SIM_BUILD)/counter_wrap/verilator.log 2>&1 \
	  && [ "$$(grep -v -e '^- ' $(SIM_BUILD)/counter_wrap/verilator.log | tail -n 1)" = "BENCH PASS" ] \
	  || { tail -n 5 $(SIM_BUILD)/counter_wrap/verilator.log; echo "FAIL counter_wrap in Verilator"; exit 1; }
	@echo "PASS counter_wrap"
