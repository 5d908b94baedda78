# PICTURES
# The README's picture of the merged top-level GDS that is handed off, metal layers only.
doc/img/hdn_top_layout.png: build/top/final/hdn_top.gds scripts/gds_image.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/gds_image.py -rd gds=$< -rd image=$@ -rd width=360

# Where the spare groups stand against the top's flops, on the final DEF.
doc/img/hdn_top_spares.png: build/top/final/hdn_top.def scripts/spares_image.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/spares_image.py -rd layout_def=$< -rd width=480 -rd image=$@ \
	  -rd lefs="$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(top_MACRO_LEFS)"
