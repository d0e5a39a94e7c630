// Reset synchronizers of both clock domains and the registered resets they drive.
module lrm_top_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       hclk,
  input  logic       hresetn,
  input  logic       test_mode,
  output logic       core_rst_n,       // top's own core logic
  output logic       core_rst_next_n,  // a cycle ahead of the reset registers
  output logic [4:0] partition_rst_n,  // u_bank0 to u_bank3, u_hub
  output logic       ahb_rst_n
);

  logic core_synced;
  logic ahb_synced;
  logic core_source;
  logic ahb_source;

  // SYNCHRONIZERS
  // The pin feeds the data input, so both edges of the reset are taken on the
  // clock. There is no asynchronous clear, because no scan flop of the kit has one.
  lrm_sync u_sync_core (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (rst_n),
    .data_out (core_synced)
  );

  lrm_sync u_sync_ahb (
    .clk      (hclk),
    .rst_n    (1'b1),
    .data_in  (hresetn),
    .data_out (ahb_synced)
  );

  // TEST BYPASS
  assign core_source = test_mode ? rst_n : core_synced;
  assign ahb_source = test_mode ? hresetn : ahb_synced;
  assign core_rst_next_n = core_source;

  // RESET REGISTERS
  // One register for the top's own logic and one for each partition, kept
  // apart so that synthesis doesn't fold them into one flop. Each can then be
  // placed beside the pin of the partition that it drives.
  (* keep *)
  always_ff @(posedge clk)
    core_rst_n <= core_source;

  for (genvar p = 0; p < 5; p++) begin : g_partition
    (* keep *)
    always_ff @(posedge clk)
      partition_rst_n[p] <= core_source;
  end

  always_ff @(posedge hclk)
    ahb_rst_n <= ahb_source;

endmodule
