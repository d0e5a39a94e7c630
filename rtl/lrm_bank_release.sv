// In-order release of one bank with its memory read, ECC correction and record register.
module lrm_bank_release
  import lrm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // head entry state before this edge
  input  logic                        head_allocated,
  input  logic                        head_timed_out,
  input  logic [PORTS-1:0]            head_pending,
  input  logic [FIELDS-1:0]           head_field_valid,

  // scoreboard writes at this edge
  input  logic                        ret_valid,
  input  logic [ENTRY_W-1:0]          ret_entry,
  input  logic [PORTS-1:0]            merge_pending,
  input  logic                        order_valid,
  input  logic [ENTRY_W-1:0]          order_entry,

  // memory read
  output logic                        read_issue,
  output logic [ENTRY_W-1:0]          head,
  input  logic [4*64-1:0]             meta_rdata,
  input  logic [2*64-1:0]             result_rdata,

  // record
  input  logic                        rec_take,
  output logic                        rec_ready,
  output logic [REC_DATA_W-1:0]       rec_data,
  output logic [REC_STATUS_W-1:0]     rec_status,
  output logic                        rec_valid,
  output logic                        read_pending,
  output logic                        head_ready,
  output logic                        head_wait,
  output logic                        ev_meta_corr,
  output logic                        ev_meta_uncorr,
  output logic                        ev_res_corr,
  output logic                        ev_res_uncorr
);

  // HEAD STATE AFTER THIS EDGE
  // Head-ready is registered from the next state, so that a merge completing the head at
  // one edge issues the read at the following edge. After a read or an admission to the
  // head it follows one cycle later, which the release rate leaves room for.
  logic ret_hits_head;
  logic order_hits_head;
  logic timed_out_next;
  logic [PORTS-1:0] pending_next;

  assign ret_hits_head = ret_valid && ret_entry == head;
  assign order_hits_head = order_valid && order_entry == head;

  assign timed_out_next = head_timed_out || order_hits_head;
  assign pending_next = ret_hits_head ? merge_pending : head_pending;

  // While the record register holds a record, the hub's head is that record's packet
  // and not the head entry here, so head_wait stays low to keep the hub's timer from
  // counting for a packet that waits only for a release credit.
  logic record_next;

  assign read_issue = head_ready && !rec_valid;
  assign record_next = read_pending || (rec_valid && !rec_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      head_ready <= 1'b0;
      head_wait <= 1'b0;
    end else begin
      if (read_issue)
        head <= (head == ENTRY_W'(ENTRIES - 1)) ? '0 : head + 1'b1;
      head_ready <= !read_issue && head_allocated && (timed_out_next || pending_next == '0);
      head_wait <= !record_next && head_allocated && !timed_out_next && pending_next != '0;
    end
  end

  // READ STAGE
  // The status takes the state from before the read edge, so a return classified late
  // at that edge is still listed as pending.
  logic read_timed_out;
  logic [FIELDS-1:0] read_field_valid;
  logic [PORTS-1:0] read_lookups;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_pending <= 1'b0;
    else
      read_pending <= read_issue;
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_timed_out <= head_timed_out;
      read_field_valid <= head_field_valid;
      read_lookups <= head_pending;
    end
  end

  // ECC CORRECTION
  logic [META_W-1:0] meta_data;
  logic [3:0] meta_corrected;
  logic [3:0] meta_uncorrectable;
  logic [FIELDS*FIELD_W-1:0] field_data;
  logic [FIELDS-1:0] field_corrected;
  logic [FIELDS-1:0] field_uncorrectable;

  for (genvar q = 0; q < 4; q++) begin : g_quarter
    logic [QUARTER_W+1:0] decoded;

    assign decoded = secded56_decode(meta_rdata[64*q +: QUARTER_CODE_W]);
    assign meta_data[QUARTER_W*q +: QUARTER_W] = decoded[QUARTER_W-1:0];
    assign meta_corrected[q] = decoded[QUARTER_W];
    assign meta_uncorrectable[q] = decoded[QUARTER_W+1];
  end

  for (genvar k = 0; k < FIELDS; k++) begin : g_field
    logic [FIELD_W+1:0] decoded;

    assign decoded = secded24_decode(result_rdata[64*(k/2) + FIELD_CODE_W*(k%2) +: FIELD_CODE_W]);
    assign field_data[FIELD_W*k +: FIELD_W] = decoded[FIELD_W-1:0];
    assign field_corrected[k] = decoded[FIELD_W];
    assign field_uncorrectable[k] = decoded[FIELD_W+1];
  end

  // RECORD REGISTER
  // Unwritten fields are not checked, and their data is replaced by the default action downstream.
  logic meta_corr;
  logic meta_uncorr;
  logic res_corr;
  logic res_uncorr;

  assign meta_corr = |meta_corrected;
  assign meta_uncorr = |meta_uncorrectable;
  assign res_corr = |(field_corrected & read_field_valid);
  assign res_uncorr = |(field_uncorrectable & read_field_valid);

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rec_data <= {field_data, meta_data};
      rec_status <= {meta_uncorr || res_uncorr, meta_corr || res_corr, read_field_valid, read_lookups, read_timed_out};
    end
  end

  // The register is loaded only when empty, so the take needs no part in the load
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      rec_ready <= 1'b0;
      ev_meta_corr <= 1'b0;
      ev_meta_uncorr <= 1'b0;
      ev_res_corr <= 1'b0;
      ev_res_uncorr <= 1'b0;
    end else begin
      rec_valid <= record_next;
      rec_ready <= read_issue || record_next;
      ev_meta_corr <= read_pending && meta_corr;
      ev_meta_uncorr <= read_pending && meta_uncorr;
      ev_res_corr <= read_pending && res_corr;
      ev_res_uncorr <= read_pending && res_uncorr;
    end
  end

endmodule
