# expect: match nothing
source constraints/func.sdc
set_load 0.030 [get_ports pb_rsp_valid_q]
