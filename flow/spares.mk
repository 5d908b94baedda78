# SPARE CELLS
# Spare groups on the top's final layout: their share of the cells, each
# group whole, placed and tied, and a whole group within reach of every top
# flop. Another layout can be named on the command line (SPARE_DEF).
SPARE_DEF ?= $(TOP_DEF)
# Spares against the top's other cells without fill, and the reach of a
# group from every top flop, along x plus y
SPARE_SHARE_PCT := 1.8
SPARE_REACH_UM := 200

# The layout that make signoff checks is release 2.1's, which took some spares, so the check lists them and
# measures the reach from the groups that stay whole (SPARE_USED empty for release 2.0's own layout).
SPARE_USED ?= 1
spare_session = DEF=$(1) LEFS="$(CHECK_LEFS) $(TOP_VIEWS)/hdn_quadrant.lef" \
  MIN_SHARE_PCT=$(SPARE_SHARE_PCT) REACH_UM=$(SPARE_REACH_UM) USED=$(SPARE_USED) \
  $(PNR_RUN) scripts/spare_cells.tcl > $(2) 2>&1; session=$$?; \
  grep '^SPARES' $(2) || tail -5 $(2); test $$session -eq 0 && grep -q '^SPARES PASS' $(2)

.PHONY: check-spares check-spares-fails
check-spares:
	@mkdir -p $(CHECKS_DIR)
	@$(call spare_session,$(SPARE_DEF),$(CHECKS_DIR)/spare_cells.log)

# The same layout with the multiplexer of group g00 deleted must fail as an
# incomplete group.
check-spares-fails: tests/cases/spare_group_cut.sed
	@mkdir -p $(CHECKS_DIR)
	sed -f $< $(SPARE_DEF) > $(CHECKS_DIR)/spare_group_cut.def
	! cmp -s $(SPARE_DEF) $(CHECKS_DIR)/spare_group_cut.def
	@if $(call spare_session,$(CHECKS_DIR)/spare_group_cut.def,$(CHECKS_DIR)/spare_cells_bad.log); then \
	  echo "FAIL the cut group passed"; exit 1; fi
	grep -q '^SPARES groups  *FAIL.*g00 has 0 mux2' $(CHECKS_DIR)/spare_cells_bad.log
