set sdc_mode flow
source constraints/hdn_quadrant/hdn_quadrant.sdc
