lrm_hub_RTL = rtl/lrm_pkg.sv $(sort $(wildcard rtl/lrm_hub*.sv)) rtl/lrm_clock_gate.sv rtl/lrm_sync.sv
