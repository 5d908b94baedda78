# PICTURES
# The README's picture of the merged top-level GDS that is handed off (release 2.1's), metal layers only.
doc/img/hdn_top_layout.png: build/eco/final/hdn_top.gds scripts/gds_image.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/gds_image.py -rd gds=$< -rd image=$@ -rd width=360

# Where the spare groups stand against the top's flops, on the final DEF.
doc/img/hdn_top_spares.png: build/top/final/hdn_top.def scripts/spares_image.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/spares_image.py -rd layout_def=$< -rd width=480 -rd image=$@ \
	  -rd lefs="$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(top_MACRO_LEFS)"

# Release 2.1's change on the top: the spares that it took and the wires of the nets that it routed.
doc/img/hdn_top_eco.png: build/eco/final/hdn_top.def build/eco/layout/changed_nets.txt scripts/eco_image.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/eco_image.py -rd layout_def=$< -rd width=640 -rd image=$@ \
	  -rd changed=build/eco/layout/changed_nets.txt \
	  -rd lefs="$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(top_MACRO_LEFS)"
