set sdc_mode func
source constraints/hdn_top/hdn_top.sdc
