# DENSE SPARES
set spare_step dense
source flow/common/spares.tcl

source flow/lrm_top/scan_stitch.tcl
