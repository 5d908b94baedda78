# SPARE CELLS
# Spare groups on the top's final layout: their share of the cells, each
# group whole, placed and tied, a whole group within reach of every top
# flop, and several within reach of every flop of the AXI slave. Another
# layout can be named on the command line (SPARE_DEF).
SPARE_DEF ?= $(TOP_DEF)
# Spares against the top's other cells without fill, the reach of a group
# from a flop, along x plus y, and the whole groups that each AXI slave flop
# needs within that reach
SPARE_SHARE_PCT := 1.8
SPARE_REACH_UM := 200
SPARE_AXI_GROUPS := 4

spare_session = DEF=$(1) LEFS="$(CHECK_LEFS) $(TOP_VIEWS)/hdn_quadrant.lef" \
  MIN_SHARE_PCT=$(SPARE_SHARE_PCT) REACH_UM=$(SPARE_REACH_UM) AXI_GROUPS=$(SPARE_AXI_GROUPS) \
  $(PNR_RUN) scripts/spare_cells.tcl > $(2) 2>&1; session=$$?; \
  grep '^SPARES' $(2) || tail -5 $(2); test $$session -eq 0 && grep -q '^SPARES PASS' $(2)

.PHONY: check-spares check-spares-fails
check-spares:
	@mkdir -p $(CHECKS_DIR)
	@$(call spare_session,$(SPARE_DEF),$(CHECKS_DIR)/spare_cells.log)

# The same layout with the multiplexer of group g00 deleted must fail as an
# incomplete group. Then the multiplexer is deleted, by the same case, from
# all but three of the groups that the check lists for the worst-served AXI
# slave flop, which must fail the AXI slave's rule.
check-spares-fails: tests/cases/spare_group_cut.sed
	@mkdir -p $(CHECKS_DIR)
	sed -f $< $(SPARE_DEF) > $(CHECKS_DIR)/spare_group_cut.def
	! cmp -s $(SPARE_DEF) $(CHECKS_DIR)/spare_group_cut.def
	@if $(call spare_session,$(CHECKS_DIR)/spare_group_cut.def,$(CHECKS_DIR)/spare_cells_bad.log); then \
	  echo "FAIL the cut group passed"; exit 1; fi
	grep -q '^SPARES groups  *FAIL.*g00 has 0 mux2' $(CHECKS_DIR)/spare_cells_bad.log
	@$(call spare_session,$(SPARE_DEF),$(CHECKS_DIR)/spare_cells_axi_good.log) || true
	groups=$$(sed -n 's/^SPARES axi .*: groups \(g[0-9].*\)$$/\1/p' $(CHECKS_DIR)/spare_cells_axi_good.log); \
	  test -n "$$groups" || { echo "FAIL no groups listed for the AXI slave"; exit 1; }; \
	  for group in $$(echo $$groups | cut -d ' ' -f 4-); do sed "s/g00/$$group/g" $<; done > $(CHECKS_DIR)/spare_axi_cut.sed
	sed -f $(CHECKS_DIR)/spare_axi_cut.sed $(SPARE_DEF) > $(CHECKS_DIR)/spare_axi_cut.def
	! cmp -s $(SPARE_DEF) $(CHECKS_DIR)/spare_axi_cut.def
	@if $(call spare_session,$(CHECKS_DIR)/spare_axi_cut.def,$(CHECKS_DIR)/spare_cells_axi_bad.log); then \
	  echo "FAIL the AXI slave's cut groups passed"; exit 1; fi
	grep -q '^SPARES axi  *FAIL' $(CHECKS_DIR)/spare_cells_axi_bad.log
