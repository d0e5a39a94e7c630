set timing_model 1
source flow/lrm_hub/func.sdc
