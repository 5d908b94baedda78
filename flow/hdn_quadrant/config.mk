export DESIGN_NAME = hdn_quadrant
export DESIGN_NICKNAME = quadrant
export PLATFORM = sky130hd

# SYNTHESIS
# The netlist comes from the project's own synthesis step.
export VERILOG_FILES = $(RTL_FILES)
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/synth.v
export SDC_FILE = constraints/hdn_quadrant/flow.sdc

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SLOW_LIB)
export FAST_LIB_FILES = $(FAST_LIB)
# Hold is repaired to 0.15 ns, three times the top's margin, because no copy can be repaired from the top:
# it covers the change from the flow's parasitics to sign-off's extraction and the copies' ports in flat
# timing, where the top's registers drive them at their real arrival.
export HOLD_SLACK_MARGIN = 0.15

# FLOORPLAN
# 560 um wide for the 496 engine pins at 1.1 um. The height makes the final
# utilization 50% at NODE_FIFO_DEPTH = 3: 163,841 um2 after the scan swap,
# 9.1 um2 of taps per um of height, and 10% more for the clock tree and
# repair give 682 um of core, or 251 rows. The die top is rounded up to the
# 0.92 um met4 pitch.
export DIE_AREA = 0 0 560 693.68
export CORE_AREA = 5.52 5.44 554.48 688.16
export FOOTPRINT_TCL = flow/scripts/quadrant_pins.tcl
export POST_FLOORPLAN_TCL = flow/scripts/scan_swap.tcl
export REMOVE_ABC_BUFFERS = 0
export TIE_SEPARATION = 0

# POWER GRID
export PDN_TCL = flow/scripts/quadrant_pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = flow/scripts/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = flow/scripts/tie_padding.tcl
export SCAN_CHAINS = 4

# CLOCK TREE
# The constraints are read again after the tree, so that port budgets count
# from its mean arrival, and timing is repaired then.
export QUADRANT_SDC = constraints/hdn_quadrant/flow.sdc
export PRE_CTS_TCL = flow/scripts/tie_padding.tcl
export CTS_ARGS = -repair_clock_nets -max_skew 0.15 -max_slew 0.15
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/scripts/quadrant_post_cts.tcl

# The top's trunk leads the partition's tap by the mean arrival at the
# registers at ss_100C_1v60, routed and extracted. The tree builder gave
# 1.82 to 2.07 ns on two placements, so the target lies above that range
# and the root is padded up to it after the tree is built.
export QUADRANT_INSERTION_NS = 2.25
export QUADRANT_INSERTION_TOLERANCE_NS = 0.10

# ROUTING
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3
export PRE_GLOBAL_ROUTE_TCL = flow/scripts/tie_padding.tcl
export POST_GLOBAL_ROUTE_TCL = flow/scripts/quadrant_antennas.tcl

# FINISHING
# The partition takes filler cells but no metal fill. The platform's fill
# rules write layer numbers that sky130's GDS map does not use, so the fill
# never reached the GDS, and they fill met5, where the top runs its straps
# over the partition. Metal fill is left to the top level.
export USE_FILL = 0
export PWR_NETS_VOLTAGES = VPWR 1.8
export GND_NETS_VOLTAGES = VGND 0.0

# REPORTS
export SKIP_REPORT_METRICS = 1
