// Activity of the netlist over one window of a bench run.
module idle_power_tb;

  lrm_tb bench ();

  real from_ns;
  real to_ns;
  string saif;

  initial begin
    if ($value$plusargs("saif=%s", saif) && $value$plusargs("from_ns=%f", from_ns) &&
        $value$plusargs("to_ns=%f", to_ns)) begin
      #(from_ns);
      $dumpfile(saif);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $display("ACTIVITY WINDOW %0.1f %0.1f ns", from_ns, to_ns);
      $finish;
    end
  end

  // Root clock gates held open in every partition, which the idle limit must catch
  initial
    if ($test$plusargs("partition_gates_open")) begin
      force bench.dut.u_bank0.cg_en = 1'b1;
      force bench.dut.u_bank1.cg_en = 1'b1;
      force bench.dut.u_bank2.cg_en = 1'b1;
      force bench.dut.u_bank3.cg_en = 1'b1;
      force bench.dut.u_hub.cg_en = 1'b1;
    end

endmodule
