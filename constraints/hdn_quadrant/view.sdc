set sdc_mode view
source constraints/hdn_quadrant/hdn_quadrant.sdc
