# PICTURES
# The README's picture of the merged top-level GDS, metal layers only.
doc/img/hdn_top_layout.png: build/top/final/hdn_top.gds scripts/gds_image.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/gds_image.py -rd gds=$< -rd image=$@ -rd width=360
