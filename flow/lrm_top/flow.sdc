set flow_constraints 1
source flow/lrm_top/func.sdc
