// Core side of the configuration handshake and the injection command to the banks.
module lrm_top_config
  import lrm_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        ahb_rst_n,                 // AHB reset register, asynchronous here
  input  logic        hresetn,                   // AHB reset pin

  input  logic        cfg_req,                   // asynchronous
  output logic        cfg_ack,
  input  logic [15:0] held_timeout,
  input  logic [FIELDS*FIELD_W-1:0] held_default,
  input  logic        held_inject,
  input  logic [17:0] held_inject_command,

  output logic        ahb_up,
  output logic        configured,
  output logic [15:0] cfg_timeout,
  output logic [FIELDS*FIELD_W-1:0] cfg_default,

  output logic [BANKS-1:0] inj_valid,
  output logic        inj_kind,
  output logic [1:0]  inj_mem,
  output logic [5:0]  inj_bit_a,
  output logic [5:0]  inj_bit_b,
  output logic        inj_two,
  output logic        inject_pending             // command not yet at its bank
);

  logic       req_synced;
  logic       ahb_register_up;
  logic       ahb_pin_up;
  logic       capture;
  logic       inject_allowed_q;
  logic       inject_request_q;
  logic [1:0] inject_bank_q;

  // SYNCHRONIZERS
  lrm_sync u_sync_cfg_req (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (cfg_req),
    .data_out (req_synced)
  );

  // The AHB domain counts as up only while both its pin and its reset register
  // are seen high. The pin closes admission a few cycles after hresetn falls,
  // and the register holds it closed until the AHB logic has left reset, so
  // that no request raised before the reset can mark the core configured.
  lrm_sync #(.RESET_VALUE(1'b0)) u_sync_ahb_register (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .data_in  (ahb_rst_n),
    .data_out (ahb_register_up)
  );

  lrm_sync #(.RESET_VALUE(1'b0)) u_sync_ahb_pin (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .data_in  (hresetn),
    .data_out (ahb_pin_up)
  );

  assign ahb_up = ahb_register_up && ahb_pin_up;

  // HANDSHAKE
  assign capture = req_synced && !cfg_ack;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      cfg_ack <= 1'b0;
    else
      cfg_ack <= req_synced;
  end

  // CORE COPIES
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_timeout <= 16'd0;
      cfg_default <= '0;
      configured <= 1'b0;
    end else begin
      if (capture) begin
        cfg_timeout <= held_timeout;
        cfg_default <= held_default;
      end
      if (!ahb_up)
        configured <= 1'b0;
      else if (capture)
        configured <= 1'b1;
    end
  end

  // INJECTION COMMAND
  // A request already up when the core leaves reset was raised before the
  // reset, so its injection is dropped. Only its configuration is taken.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      inject_allowed_q <= 1'b0;
      inject_request_q <= 1'b0;
      inj_valid <= '0;
    end else begin
      if (!req_synced)
        inject_allowed_q <= 1'b1;
      inject_request_q <= capture && held_inject && inject_allowed_q;
      for (int b = 0; b < BANKS; b++)
        inj_valid[b] <= inject_request_q && inject_bank_q == 2'(b);
    end
  end

  // The bank's gate opens on the request, a cycle ahead of inj_valid
  always_ff @(posedge clk) begin
    if (capture && held_inject) begin
      inject_bank_q <= held_inject_command[1:0];
      inj_kind <= held_inject_command[2];
      inj_mem <= held_inject_command[4:3];
      inj_bit_a <= held_inject_command[10:5];
      inj_bit_b <= held_inject_command[16:11];
      inj_two <= held_inject_command[17];
    end
  end

  assign inject_pending = inject_request_q || (|inj_valid);

endmodule
