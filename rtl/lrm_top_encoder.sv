// Admission registers, metadata encoding and the broadcast to the banks.
module lrm_top_encoder
  import lrm_pkg::*;
(
  input  logic                         clk,
  input  logic                         core_rst_n,

  input  logic                         admit,
  input  logic [TAG_W-1:0]             adm_tag,
  input  logic [META_W-1:0]            adm_meta,
  input  logic [PORTS-1:0]             adm_mask,

  output logic                         admitted,  // admission register holds a packet
  output logic [BANKS-1:0]             bc_valid,
  output logic [BANKS-1:0][ENTRY_W-1:0]      bc_entry,  // one copy per bank
  output logic [BANKS-1:0][PORTS-1:0]        bc_mask,
  output logic [BANKS-1:0][META_CODE_W-1:0]  bc_code
);

  logic [TAG_W-1:0]       tag_q;
  logic [META_W-1:0]      meta_q;
  logic [PORTS-1:0]       mask_q;
  logic [META_CODE_W-1:0] code;

  // ADMISSION REGISTER
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      admitted <= 1'b0;
    else
      admitted <= admit;
  end

  always_ff @(posedge clk) begin
    if (admit) begin
      tag_q <= adm_tag;
      meta_q <= adm_meta;
      mask_q <= adm_mask;
    end
  end

  // SECDED ENCODE
  always_comb
    for (int q = 0; q < 4; q++)
      code[QUARTER_CODE_W*q +: QUARTER_CODE_W] = secded56_encode(meta_q[QUARTER_W*q +: QUARTER_W]);

  // BROADCAST REGISTER
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      bc_valid <= '0;
    else
      for (int b = 0; b < BANKS; b++)
        bc_valid[b] <= admitted && tag_q[1:0] == 2'(b);
  end

  // One copy for each bank, loaded at the same edge, so that each can sit
  // under its own bank's pins. They are kept apart in synthesis.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    (* keep *)
    always_ff @(posedge clk) begin
      if (admitted) begin
        bc_entry[b] <= tag_q[TAG_W-1:2];
        bc_mask[b] <= mask_q;
        bc_code[b] <= code;
      end
    end
  end

endmodule
