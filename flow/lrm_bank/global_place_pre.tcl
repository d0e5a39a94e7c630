# SPARE CELLS
set spare_step grid
source flow/common/spares.tcl
