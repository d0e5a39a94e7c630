# DENSE SPARES
set spare_step dense
source flow/common/spares.tcl

source flow/common/scan_stitch.tcl
