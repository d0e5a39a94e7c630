// Bank partition of the lookup-result merge buffer.
module lrm_bank
  import lrm_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      cg_en,
  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic [BANK_CHAINS-1:0]    scan_in,
  output logic [BANK_CHAINS-1:0]    scan_out,

  input  logic                      bc_valid,
  input  logic [ENTRY_W-1:0]        bc_entry,
  input  logic [PORTS-1:0]          bc_mask,
  input  logic [META_CODE_W-1:0]    bc_code,

  input  logic                      rl_valid,
  input  logic [ENTRY_W-1:0]        rl_entry,
  input  logic [1:0]                rl_port,
  input  logic [1:0]                rl_prio,
  input  logic                      rl_upd0_valid,
  input  logic [1:0]                rl_upd0_field,
  input  logic [FIELD_W-1:0]        rl_upd0_data,
  input  logic                      rl_upd1_valid,
  input  logic [1:0]                rl_upd1_field,
  input  logic [FIELD_W-1:0]        rl_upd1_data,

  input  logic                      to_valid,
  input  logic [ENTRY_W-1:0]        to_entry,

  output logic                      rec_ready,
  input  logic                      rec_take,
  output logic [REC_DATA_W-1:0]     rec_data,
  output logic [REC_STATUS_W-1:0]   rec_status,
  output logic                      head_wait,

  output logic                      tail_parity,
  output logic                      free0,
  output logic                      free1,
  output logic                      quar0,
  input  logic                      quar_free,

  input  logic                      inj_valid,
  input  logic                      inj_kind,
  input  logic [1:0]                inj_mem,
  input  logic [5:0]                inj_bit_a,
  input  logic [5:0]                inj_bit_b,
  input  logic                      inj_two,
  output logic                      inj_armed,

  output logic                      ev_meta_corr,
  output logic                      ev_meta_uncorr,
  output logic                      ev_res_corr,
  output logic                      ev_res_uncorr,
  output logic                      ev_late,
  output logic                      ev_proto,
  output logic                      busy
);

  // Chains are stitched by the scan insertion step
  assign scan_out = '0;

  // FREE-RUNNING INPUT REGISTERS
  // Returns and time-out orders are captured ahead of the root gate and open it
  // themselves, because the top's enable cannot react within the cycle of arrival.
  logic                      reset_wake;
  logic                      ret_valid;
  logic [ENTRIES-1:0]        ret_select;     // one-hot entry, zero without a return
  logic [ENTRIES-1:0]        ret_field_select;   // the same for a return that names a field
  logic [ENTRY_W-1:0]        ret_entry;
  logic [PORTS-1:0]          ret_port_bit;   // one-hot source port, none for code 3
  logic [1:0]                ret_prio;
  logic [2:0]                ret_above;      // priority above 0, 1 and 2
  logic [FIELDS-1:0]         ret_named;      // fields named by a valid update
  logic [FIELDS-1:0][2:0]    ret_outranks;   // field named with a priority above 0, 1 and 2
  logic [FIELDS-1:0]         ret_first;      // fields that take update 0's data
  logic [FIELD_W-1:0]        ret_upd0_data;
  logic [FIELD_W-1:0]        ret_upd1_data;
  logic                      order_valid;
  logic [ENTRY_W-1:0]        order_entry;

  // The gate is held open through a reset, so that the synchronous reset reaches the
  // gated registers even while the top's enable is low
  always_ff @(posedge clk)
    reset_wake <= !rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
      order_valid <= 1'b0;
    end else begin
      ret_valid <= rl_valid;
      order_valid <= to_valid;
    end
  end

  // The return is decoded here, where its input comes straight from a hub flop, so
  // that the merge cycle starts from one-hot selects and precomputed compare bits.
  logic [2:0]             rl_above;
  logic [FIELDS-1:0]      rl_named;
  logic [FIELDS-1:0]      rl_first;
  logic [FIELDS-1:0][2:0] rl_outranks;

  for (genvar s = 0; s < 3; s++) begin : g_lane_above
    assign rl_above[s] = rl_prio > 2'(s);
  end

  for (genvar k = 0; k < FIELDS; k++) begin : g_lane_field
    assign rl_first[k] = rl_upd0_valid && rl_upd0_field == 2'(k);
    assign rl_named[k] = rl_first[k] || (rl_upd1_valid && rl_upd1_field == 2'(k));
    assign rl_outranks[k] = rl_named[k] ? rl_above : 3'b000;
  end

  // Each entry has two select flops, one for its lookup state and one for its fields,
  // so that each drives only its own half of the entry. The field copy stays low for a
  // return without updates, which leaves the fields unclocked.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_select <= '0;
      ret_field_select <= '0;
    end else if (rl_valid || ret_valid) begin
      for (int i = 0; i < ENTRIES; i++) begin
        ret_select[i] <= rl_valid && rl_entry == ENTRY_W'(i);
        ret_field_select[i] <= rl_valid && |rl_named && rl_entry == ENTRY_W'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rl_valid) begin
      ret_entry <= rl_entry;
      ret_port_bit <= PORTS'(1) << rl_port;
      ret_prio <= rl_prio;
      ret_above <= rl_above;
      ret_named <= rl_named;
      ret_outranks <= rl_outranks;
      ret_first <= rl_first;
      ret_upd0_data <= rl_upd0_data;
      ret_upd1_data <= rl_upd1_data;
    end
  end

  always_ff @(posedge clk)
    if (to_valid)
      order_entry <= to_entry;

  // ROOT CLOCK GATE
  // The gate stays open while the bank has work in hand, and for one more edge after a
  // return, an admission or a quarantine release, so that the flags derived from the
  // scoreboard and the event pulses settle. A metadata write held back by a read goes
  // out at the edge that loads that read, so it needs no term of its own.
  logic clk_gated;
  logic gate_enable;
  logic bank_wake;
  logic settle;
  logic adm_apply;
  logic meta_write_pending;
  logic quar_free_apply;
  logic read_issue;
  logic read_pending;
  logic head_ready;
  logic rec_valid;

  assign bank_wake = settle || adm_apply || quar_free_apply || head_ready || read_pending || rec_valid;
  assign gate_enable = cg_en || reset_wake || ret_valid || order_valid || bank_wake;

  lrm_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_gated)
  );

  always_ff @(posedge clk_gated) begin
    if (!rst_n)
      settle <= 1'b0;
    else
      settle <= ret_valid || adm_apply || quar_free_apply;
  end

  // ADMISSION
  // The input register doubles as the write buffer. A release read takes the metadata
  // memories first and the write follows in the next cycle.
  logic [ENTRY_W-1:0]     adm_entry;
  logic [PORTS-1:0]       adm_mask;
  logic [META_CODE_W-1:0] adm_code;
  logic                   meta_write;

  assign meta_write = meta_write_pending && !read_issue;

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      adm_apply <= 1'b0;
      meta_write_pending <= 1'b0;
      quar_free_apply <= 1'b0;
    end else begin
      adm_apply <= bc_valid;
      meta_write_pending <= bc_valid || (meta_write_pending && read_issue);
      quar_free_apply <= quar_free;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (bc_valid) begin
      adm_entry <= bc_entry;
      adm_mask <= bc_mask;
      adm_code <= bc_code;
    end
  end

  // SCOREBOARD
  logic                  entry_allocated;
  logic                  entry_timed_out;
  logic [PORTS-1:0]      entry_pending;
  logic [FIELDS-1:0]     entry_field_valid;
  logic [2*FIELDS-1:0]   entry_field_priority;
  logic                  merge_proto;
  logic                  merge_late;
  logic [PORTS-1:0]      merge_pending;
  logic                  merge_accept;
  logic [FIELDS-1:0]     field_wins;
  logic [FIELDS-1:0]     merge_field_valid;
  logic [2*FIELDS-1:0]   merge_field_priority;
  logic [ENTRY_W-1:0]    head;
  logic                  head_allocated;
  logic                  head_timed_out;
  logic [PORTS-1:0]      head_pending;
  logic [FIELDS-1:0]     head_field_valid;
  logic [ENTRY_W-1:0]    tail;
  logic [ENTRY_W-1:0]    tail_next;
  logic [ENTRY_W-1:0]    tail_after;
  logic [2:0]            tail_allocated;
  logic [2:0]            tail_timed_out;
  logic                  occupied;

  lrm_bank_scoreboard u_scoreboard (
    .clk                  (clk_gated),
    .rst_n                (rst_n),
    .merge_select         (ret_select),
    .field_select         (ret_field_select),
    .merge_pending        (merge_pending),
    .merge_field_valid    (merge_field_valid),
    .merge_field_priority (merge_field_priority),
    .entry_allocated      (entry_allocated),
    .entry_timed_out      (entry_timed_out),
    .entry_pending        (entry_pending),
    .entry_field_valid    (entry_field_valid),
    .entry_field_priority (entry_field_priority),
    .adm_apply            (adm_apply),
    .adm_entry            (adm_entry),
    .adm_mask             (adm_mask),
    .order_valid          (order_valid),
    .order_entry          (order_entry),
    .read_issue           (read_issue),
    .head                 (head),
    .head_allocated       (head_allocated),
    .head_timed_out       (head_timed_out),
    .head_pending         (head_pending),
    .head_field_valid     (head_field_valid),
    .quar_free_apply      (quar_free_apply),
    .tail                 (tail),
    .tail_next            (tail_next),
    .tail_after           (tail_after),
    .tail_allocated       (tail_allocated),
    .tail_timed_out       (tail_timed_out),
    .occupied             (occupied)
  );

  // MERGE
  lrm_bank_merge u_merge (
    .ret_valid            (ret_valid),
    .ret_port_bit         (ret_port_bit),
    .ret_prio             (ret_prio),
    .ret_above            (ret_above),
    .ret_named            (ret_named),
    .ret_outranks         (ret_outranks),
    .entry_allocated      (entry_allocated),
    .entry_timed_out      (entry_timed_out),
    .entry_pending        (entry_pending),
    .entry_field_valid    (entry_field_valid),
    .entry_field_priority (entry_field_priority),
    .merge_proto          (merge_proto),
    .merge_late           (merge_late),
    .merge_pending        (merge_pending),
    .merge_accept         (merge_accept),
    .field_wins           (field_wins),
    .merge_field_valid    (merge_field_valid),
    .merge_field_priority (merge_field_priority)
  );

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      ev_late <= 1'b0;
      ev_proto <= 1'b0;
    end else begin
      ev_late <= merge_late;
      ev_proto <= merge_proto;
    end
  end

  // ERROR INJECTION
  // The armed settings are the input register itself. A result memory fires only on a
  // write that changes one of its fields.
  logic        inj_kind_q;
  logic [1:0]  inj_mem_q;
  logic [5:0]  inj_bit_a_q;
  logic [5:0]  inj_bit_b_q;
  logic        inj_two_q;
  logic [63:0] inj_pattern;
  logic [3:0]  inj_meta_hit;
  logic [1:0]  inj_result_hit;
  logic [1:0]  result_wen;
  logic        inj_fire;

  assign inj_pattern = (64'd1 << inj_bit_a_q) | (inj_two_q ? 64'd1 << inj_bit_b_q : 64'd0);

  for (genvar q = 0; q < 4; q++) begin : g_inj_meta
    assign inj_meta_hit[q] = inj_armed && !inj_kind_q && inj_mem_q == 2'(q);
  end

  for (genvar m = 0; m < 2; m++) begin : g_inj_result
    assign inj_result_hit[m] = inj_armed && inj_kind_q && inj_mem_q == 2'(m);
  end

  assign inj_fire = (meta_write && |inj_meta_hit) || |(inj_result_hit & result_wen);

  always_ff @(posedge clk_gated) begin
    if (!rst_n)
      inj_armed <= 1'b0;
    else
      inj_armed <= inj_valid || (inj_armed && !inj_fire);
  end

  always_ff @(posedge clk_gated) begin
    if (inj_valid) begin
      inj_kind_q <= inj_kind;
      inj_mem_q <= inj_mem;
      inj_bit_a_q <= inj_bit_a;
      inj_bit_b_q <= inj_bit_b;
      inj_two_q <= inj_two;
    end
  end

  // RESULT MEMORIES
  // Write data depends only on the return register. The mask carries the compare result
  // and is one of the merge endpoints held to extra setup margin. A field's mask bits
  // say only that its update wins, and the write enable adds whether the return is
  // accepted at all.
  logic [FIELD_CODE_W-1:0]        upd0_code;
  logic [FIELD_CODE_W-1:0]        upd1_code;
  logic [FIELDS*FIELD_CODE_W-1:0] field_code;
  logic [2*64-1:0]                result_wdata;
  logic [2*64-1:0]                result_wmask;
  logic [2*64-1:0]                result_rdata;

  assign upd0_code = secded24_encode(ret_upd0_data);
  assign upd1_code = secded24_encode(ret_upd1_data);

  for (genvar k = 0; k < FIELDS; k++) begin : g_field_code
    assign field_code[FIELD_CODE_W*k +: FIELD_CODE_W] = ret_first[k] ? upd0_code : upd1_code;
  end

  for (genvar m = 0; m < 2; m++) begin : g_result
    assign result_wdata[64*m +: 64] = {4'd0, field_code[2*FIELD_CODE_W*m +: 2*FIELD_CODE_W]
                                             ^ (inj_result_hit[m] ? inj_pattern[59:0] : 60'd0)};
    assign result_wmask[64*m +: 64] = {4'd0, {FIELD_CODE_W{field_wins[2*m+1]}}, {FIELD_CODE_W{field_wins[2*m]}}};
    assign result_wen[m] = merge_accept && (field_wins[2*m] || field_wins[2*m+1]);
  end

  lrm_sram_1r1w u_result0 (
    .clk   (clk_gated),
    .wen   (result_wen[0]),
    .waddr (ret_entry),
    .wdata (result_wdata[63:0]),
    .wmask (result_wmask[63:0]),
    .ren   (read_issue),
    .raddr (head),
    .rdata (result_rdata[63:0])
  );

  lrm_sram_1r1w u_result1 (
    .clk   (clk_gated),
    .wen   (result_wen[1]),
    .waddr (ret_entry),
    .wdata (result_wdata[127:64]),
    .wmask (result_wmask[127:64]),
    .ren   (read_issue),
    .raddr (head),
    .rdata (result_rdata[127:64])
  );

  // METADATA MEMORIES
  logic              meta_ce;
  logic [6:0]        meta_addr;
  logic [4*64-1:0]   meta_wdata;
  logic [4*64-1:0]   meta_rdata;

  assign meta_ce = read_issue || meta_write;
  assign meta_addr = read_issue ? head : adm_entry;

  for (genvar q = 0; q < 4; q++) begin : g_meta_wdata
    assign meta_wdata[64*q +: 64] = {1'b0, adm_code[QUARTER_CODE_W*q +: QUARTER_CODE_W]}
                                    ^ (inj_meta_hit[q] ? inj_pattern : 64'd0);
  end

  lrm_sram_sp u_meta0 (
    .clk   (clk_gated),
    .ce    (meta_ce),
    .we    (meta_write),
    .addr  (meta_addr),
    .wdata (meta_wdata[63:0]),
    .rdata (meta_rdata[63:0])
  );

  lrm_sram_sp u_meta1 (
    .clk   (clk_gated),
    .ce    (meta_ce),
    .we    (meta_write),
    .addr  (meta_addr),
    .wdata (meta_wdata[127:64]),
    .rdata (meta_rdata[127:64])
  );

  lrm_sram_sp u_meta2 (
    .clk   (clk_gated),
    .ce    (meta_ce),
    .we    (meta_write),
    .addr  (meta_addr),
    .wdata (meta_wdata[191:128]),
    .rdata (meta_rdata[191:128])
  );

  lrm_sram_sp u_meta3 (
    .clk   (clk_gated),
    .ce    (meta_ce),
    .we    (meta_write),
    .addr  (meta_addr),
    .wdata (meta_wdata[255:192]),
    .rdata (meta_rdata[255:192])
  );

  // RELEASE
  lrm_bank_release u_release (
    .clk              (clk_gated),
    .rst_n            (rst_n),
    .head_allocated   (head_allocated),
    .head_timed_out   (head_timed_out),
    .head_pending     (head_pending),
    .head_field_valid (head_field_valid),
    .ret_valid        (ret_valid),
    .ret_entry        (ret_entry),
    .merge_pending    (merge_pending),
    .order_valid      (order_valid),
    .order_entry      (order_entry),
    .read_issue       (read_issue),
    .head             (head),
    .meta_rdata       (meta_rdata),
    .result_rdata     (result_rdata),
    .rec_take         (rec_take),
    .rec_ready        (rec_ready),
    .rec_data         (rec_data),
    .rec_status       (rec_status),
    .rec_valid        (rec_valid),
    .read_pending     (read_pending),
    .head_ready       (head_ready),
    .head_wait        (head_wait),
    .ev_meta_corr     (ev_meta_corr),
    .ev_meta_uncorr   (ev_meta_uncorr),
    .ev_res_corr      (ev_res_corr),
    .ev_res_uncorr    (ev_res_uncorr)
  );

  // ALLOCATION FLAGS
  // The flags describe the entries at the tail after this edge, from the state before
  // it. An entry freed at this edge shows as free one cycle later, which errs on the safe side.
  logic [2:0] tail_free;
  logic [1:0] tail_quar;

  assign tail_free = ~tail_allocated & ~tail_timed_out;
  assign tail_quar = ~tail_allocated[1:0] & tail_timed_out[1:0];

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      tail <= ENTRY_W'(0);
      tail_next <= ENTRY_W'(1);
      tail_after <= ENTRY_W'(2);
      tail_parity <= 1'b0;
      free0 <= 1'b1;
      free1 <= 1'b1;
      quar0 <= 1'b0;
    end else begin
      if (bc_valid) begin
        tail <= tail_next;
        tail_next <= tail_after;
        tail_after <= (tail_after == ENTRY_W'(ENTRIES - 1)) ? '0 : tail_after + 1'b1;
        tail_parity <= !tail_parity;
      end
      free0 <= bc_valid ? tail_free[1] : tail_free[0];
      free1 <= bc_valid ? tail_free[2] : tail_free[1];
      quar0 <= bc_valid ? tail_quar[1] : tail_quar[0];
    end
  end

  // BUSY
  always_ff @(posedge clk_gated) begin
    if (!rst_n)
      busy <= 1'b0;
    else
      busy <= occupied || adm_apply || read_pending || (rec_valid && !rec_take);
  end

endmodule
