set sdc_mode flow
source constraints/hdn_top/hdn_top.sdc
