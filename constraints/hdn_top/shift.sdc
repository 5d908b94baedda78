set sdc_mode shift
source constraints/hdn_top/hdn_top.sdc
