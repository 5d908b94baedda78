set sdc_mode view
source constraints/hdn_top/hdn_top.sdc
