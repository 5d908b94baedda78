set sdc_mode shift
source constraints/hdn_quadrant/hdn_quadrant.sdc
