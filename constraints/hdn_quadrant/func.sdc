set sdc_mode func
source constraints/hdn_quadrant/hdn_quadrant.sdc
