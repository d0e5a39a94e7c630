lrm_bank_RTL = rtl/lrm_pkg.sv $(sort $(wildcard rtl/lrm_bank*.sv)) rtl/lrm_sram_sp.sv rtl/lrm_sram_1r1w.sv \
               rtl/lrm_clock_gate.sv rtl/lrm_sync.sv
