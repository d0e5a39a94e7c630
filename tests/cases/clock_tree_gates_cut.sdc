# Clock gates that pass no clock, so that no gated register is reached
set_disable_timing -from CLK -to GCLK [get_lib_cells */ICGx*]
