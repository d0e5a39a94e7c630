// Hub partition: return buffers and crossbar, in-order release and credit links.
module lrm_hub
  import lrm_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         cg_en,
  input  logic                         test_mode,
  input  logic                         scan_en,
  input  logic [HUB_CHAINS-1:0]        scan_in,
  output logic [HUB_CHAINS-1:0]        scan_out,

  // RETURNS
  input  logic                         ret_em_valid,
  input  logic [TAG_W-1:0]             ret_em_tag,
  input  logic [1:0]                   ret_em_prio,
  input  logic                         ret_em_upd0_valid,
  input  logic [1:0]                   ret_em_upd0_field,
  input  logic [FIELD_W-1:0]           ret_em_upd0_data,
  input  logic                         ret_em_upd1_valid,
  input  logic [1:0]                   ret_em_upd1_field,
  input  logic [FIELD_W-1:0]           ret_em_upd1_data,
  input  logic                         ret_em_engine_up,
  output logic                         ret_em_credit,
  output logic                         ret_em_block_up,

  input  logic                         ret_lpm_valid,
  input  logic [TAG_W-1:0]             ret_lpm_tag,
  input  logic [1:0]                   ret_lpm_prio,
  input  logic                         ret_lpm_upd0_valid,
  input  logic [1:0]                   ret_lpm_upd0_field,
  input  logic [FIELD_W-1:0]           ret_lpm_upd0_data,
  input  logic                         ret_lpm_upd1_valid,
  input  logic [1:0]                   ret_lpm_upd1_field,
  input  logic [FIELD_W-1:0]           ret_lpm_upd1_data,
  input  logic                         ret_lpm_engine_up,
  output logic                         ret_lpm_credit,
  output logic                         ret_lpm_block_up,

  input  logic                         ret_tcam_valid,
  input  logic [TAG_W-1:0]             ret_tcam_tag,
  input  logic [1:0]                   ret_tcam_prio,
  input  logic                         ret_tcam_upd0_valid,
  input  logic [1:0]                   ret_tcam_upd0_field,
  input  logic [FIELD_W-1:0]           ret_tcam_upd0_data,
  input  logic                         ret_tcam_upd1_valid,
  input  logic [1:0]                   ret_tcam_upd1_field,
  input  logic [FIELD_W-1:0]           ret_tcam_upd1_data,
  input  logic                         ret_tcam_engine_up,
  output logic                         ret_tcam_credit,
  output logic                         ret_tcam_block_up,

  // RELEASE
  output logic                         rel_valid,
  output logic [REC_DATA_W-1:0]        rel_data,
  output logic [REL_STATUS_W-1:0]      rel_status,
  output logic                         rel_block_up,
  input  logic                         rel_credit,
  input  logic                         rel_receiver_up,

  // RETURN LANES
  output logic                         bank0_rl_valid,
  output logic [ENTRY_W-1:0]           bank0_rl_entry,
  output logic [1:0]                   bank0_rl_port,
  output logic [1:0]                   bank0_rl_prio,
  output logic                         bank0_rl_upd0_valid,
  output logic [1:0]                   bank0_rl_upd0_field,
  output logic [FIELD_W-1:0]           bank0_rl_upd0_data,
  output logic                         bank0_rl_upd1_valid,
  output logic [1:0]                   bank0_rl_upd1_field,
  output logic [FIELD_W-1:0]           bank0_rl_upd1_data,

  output logic                         bank1_rl_valid,
  output logic [ENTRY_W-1:0]           bank1_rl_entry,
  output logic [1:0]                   bank1_rl_port,
  output logic [1:0]                   bank1_rl_prio,
  output logic                         bank1_rl_upd0_valid,
  output logic [1:0]                   bank1_rl_upd0_field,
  output logic [FIELD_W-1:0]           bank1_rl_upd0_data,
  output logic                         bank1_rl_upd1_valid,
  output logic [1:0]                   bank1_rl_upd1_field,
  output logic [FIELD_W-1:0]           bank1_rl_upd1_data,

  output logic                         bank2_rl_valid,
  output logic [ENTRY_W-1:0]           bank2_rl_entry,
  output logic [1:0]                   bank2_rl_port,
  output logic [1:0]                   bank2_rl_prio,
  output logic                         bank2_rl_upd0_valid,
  output logic [1:0]                   bank2_rl_upd0_field,
  output logic [FIELD_W-1:0]           bank2_rl_upd0_data,
  output logic                         bank2_rl_upd1_valid,
  output logic [1:0]                   bank2_rl_upd1_field,
  output logic [FIELD_W-1:0]           bank2_rl_upd1_data,

  output logic                         bank3_rl_valid,
  output logic [ENTRY_W-1:0]           bank3_rl_entry,
  output logic [1:0]                   bank3_rl_port,
  output logic [1:0]                   bank3_rl_prio,
  output logic                         bank3_rl_upd0_valid,
  output logic [1:0]                   bank3_rl_upd0_field,
  output logic [FIELD_W-1:0]           bank3_rl_upd0_data,
  output logic                         bank3_rl_upd1_valid,
  output logic [1:0]                   bank3_rl_upd1_field,
  output logic [FIELD_W-1:0]           bank3_rl_upd1_data,

  // TIME-OUT ORDERS
  output logic                         bank0_to_valid,
  output logic [ENTRY_W-1:0]           bank0_to_entry,
  output logic                         bank1_to_valid,
  output logic [ENTRY_W-1:0]           bank1_to_entry,
  output logic                         bank2_to_valid,
  output logic [ENTRY_W-1:0]           bank2_to_entry,
  output logic                         bank3_to_valid,
  output logic [ENTRY_W-1:0]           bank3_to_entry,

  // RECORDS
  input  logic                         bank0_rec_ready,
  input  logic                         bank1_rec_ready,
  input  logic                         bank2_rec_ready,
  input  logic                         bank3_rec_ready,
  output logic                         bank0_rec_take,
  output logic                         bank1_rec_take,
  output logic                         bank2_rec_take,
  output logic                         bank3_rec_take,
  input  logic                         bank0_head_wait,
  input  logic                         bank1_head_wait,
  input  logic                         bank2_head_wait,
  input  logic                         bank3_head_wait,
  input  logic [REC_DATA_W-1:0]        bank1_rec_data,
  input  logic [REC_STATUS_W-1:0]      bank1_rec_status,
  input  logic [REC_DATA_W-1:0]        bank3_rec_data,
  input  logic [REC_STATUS_W-1:0]      bank3_rec_status,
  input  logic [REC_DATA_W-1:0]        west_rec_data,
  input  logic [REC_STATUS_W-1:0]      west_rec_status,
  output logic                         west_sel,

  // CONFIGURATION AND EVENTS
  input  logic [15:0]                  cfg_timeout,
  input  logic [FIELDS*FIELD_W-1:0]    cfg_default,
  output logic                         timeout_event,
  output logic [3:0]                   links_up,
  output logic [PORTS-1:0]             proto_event
);

  localparam int SLOT_W = $clog2(RETURN_DEPTH);
  localparam int PAYLOAD_W = 2 + 2 * (1 + 2 + FIELD_W);   // prio and two updates
  localparam int RETURN_W = ENTRY_W + PAYLOAD_W;

  assign scan_out = '0;

  // LOCAL RESETS
  // rst_n comes in at the west edge and reached every reset register of the
  // band in its own cycle, folded up to five gates deep into their logic. It
  // now goes straight only to the registers whose values reach the ports in
  // the next cycle. The others take it one cycle later from a register of
  // their own group, which is placed among them. The ports show the same
  // cycles as before, because a reset lasts at least four cycles and the
  // delayed registers are at their reset values before it ends.
  logic                input_rst_n;    // pin registers, link state
  logic [PORTS-1:0]    buffer_rst_n;   // return buffers and credit counts
  logic [BANKS-1:0]    lane_rst_n;     // bank queues and head selects
  logic                release_rst_n;  // head, timer and release credits

  (* keep *)
  always_ff @(posedge clk)
    input_rst_n <= rst_n;

  for (genvar p = 0; p < PORTS; p++) begin : g_buffer_reset
    (* keep *)
    always_ff @(posedge clk)
      buffer_rst_n[p] <= rst_n;
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_lane_reset
    (* keep *)
    always_ff @(posedge clk)
      lane_rst_n[b] <= rst_n;
  end

  (* keep *)
  always_ff @(posedge clk)
    release_rst_n <= rst_n;

  // PIN REGISTERS
  // These sit on the free-running clock ahead of the root gate, so that a
  // return, a credit or a link-up change that reaches a gated hub is kept and
  // opens the gate for the next edge. A release credit pulse counts only if
  // the link is up in its own cycle, so it is taken with the block link-up of
  // that cycle; the receiver's link-up of that cycle is receiver_up_q, which
  // the release sender reads with it.
  logic [PORTS-1:0]                  pin_valid;
  logic [PORTS-1:0][TAG_W-1:0]       pin_tag;
  logic [PORTS-1:0][PAYLOAD_W-1:0]   pin_payload;
  logic [PORTS-1:0]                  pin_engine_up;

  logic [PORTS-1:0]                  ret_valid_q;
  logic [PORTS-1:0][TAG_W-1:0]       ret_tag_q;
  logic [PORTS-1:0][PAYLOAD_W-1:0]   ret_payload_q;
  logic [PORTS-1:0][BANKS-1:0]       ret_arrive_q;   // valid, engine up and bank decoded
  logic [PORTS-1:0]                  engine_up_q;
  logic                              receiver_up_q;
  logic                              rel_credit_q;
  logic                              block_up;       // block link-up, on the release and return pins

  assign pin_valid = {ret_tcam_valid, ret_lpm_valid, ret_em_valid};
  assign pin_tag = {ret_tcam_tag, ret_lpm_tag, ret_em_tag};
  assign pin_engine_up = {ret_tcam_engine_up, ret_lpm_engine_up, ret_em_engine_up};
  assign pin_payload[0] = {ret_em_prio, ret_em_upd0_valid, ret_em_upd0_field, ret_em_upd0_data,
                           ret_em_upd1_valid, ret_em_upd1_field, ret_em_upd1_data};
  assign pin_payload[1] = {ret_lpm_prio, ret_lpm_upd0_valid, ret_lpm_upd0_field, ret_lpm_upd0_data,
                           ret_lpm_upd1_valid, ret_lpm_upd1_field, ret_lpm_upd1_data};
  assign pin_payload[2] = {ret_tcam_prio, ret_tcam_upd0_valid, ret_tcam_upd0_field, ret_tcam_upd0_data,
                           ret_tcam_upd1_valid, ret_tcam_upd1_field, ret_tcam_upd1_data};

  // A return that reaches the pins in the last cycle of a reset is still
  // dropped and counted, so its valid register takes the partition reset.
  always_ff @(posedge clk) begin
    if (!rst_n)
      ret_valid_q <= '0;
    else
      ret_valid_q <= pin_valid;
  end

  always_ff @(posedge clk) begin
    if (!input_rst_n) begin
      engine_up_q <= '0;
      receiver_up_q <= 1'b0;
      rel_credit_q <= 1'b0;
    end else begin
      engine_up_q <= pin_engine_up;
      receiver_up_q <= rel_receiver_up;
      rel_credit_q <= rel_credit && block_up;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++)
      if (pin_valid[p]) begin
        ret_tag_q[p] <= pin_tag[p];
        ret_payload_q[p] <= pin_payload[p];
      end
  end

  // The bank decode and the engine's link-up are taken with the return, so
  // that a lane's arrival is one gate behind registers. Decoded from the tag
  // register, the arrival fed the bypass through 10 gate levels and missed
  // setup by 89.6 ps. Each bit resets with both valid and link-up registers.
  // One process a bit, so that a 4-state simulator that takes no variable
  // index on the left of a packed array's outer dimension elaborates it.
  for (genvar p = 0; p < PORTS; p++) begin : g_arrive_port
    for (genvar b = 0; b < BANKS; b++) begin : g_arrive_bank
      always_ff @(posedge clk) begin
        if (!rst_n || !input_rst_n)
          ret_arrive_q[p][b] <= 1'b0;
        else
          ret_arrive_q[p][b] <= pin_valid[p] && pin_engine_up[p] && pin_tag[p][1:0] == 2'(b);
      end
    end
  end

  // ROOT CLOCK GATE
  logic gated_clk;

  // The wake terms are kept as a net of their own, so that cg_en meets them
  // in the last gate before the root gate. The root gate sits at the clock
  // pin, and the wake logic up to 150 um away.
  (* keep *) logic wake;

  lrm_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (cg_en || wake),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // BLOCK LINK-UP
  logic [2:0] up_count;
  logic       block_up_next;   // without the reset, which the credit receivers take locally

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      up_count <= '0;
      block_up <= 1'b0;
    end else if (!block_up) begin
      up_count <= up_count + 3'd1;
      block_up <= up_count == 3'd7;
    end
  end

  assign block_up_next = block_up || up_count == 3'd7;

  assign ret_em_block_up = block_up;
  assign ret_lpm_block_up = block_up;
  assign ret_tcam_block_up = block_up;
  assign rel_block_up = block_up;

  // LINK STATE
  // A change from the last cycle keeps the gate open for the edge that takes
  // it, so a link-up pulse of one cycle still restarts the credits. The last
  // state is kept on the free-running clock, apart from links_up, so that
  // links_up drives only its pins and synthesis cannot merge the two.
  logic [3:0] links_now;
  logic [3:0] links_last;

  assign links_now = {receiver_up_q, engine_up_q} & {4{block_up}};

  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      links_up <= '0;
    else
      links_up <= links_now;
  end

  always_ff @(posedge clk) begin
    if (!input_rst_n)
      links_last <= '0;
    else
      links_last <= links_now;
  end

  // CREDIT RECEIVERS
  logic [PORTS-1:0]                    accept;
  logic [PORTS-1:0]                    ready;
  (* keep *) logic [PORTS-1:0]         drop;   // the reset is the last gate of proto_event
  logic [PORTS-1:0]                    credit;
  logic [PORTS-1:0]                    credit_busy;
  logic [PORTS-1:0][RETURN_DEPTH-1:0]  used;

  for (genvar p = 0; p < PORTS; p++) begin : g_credit
    lrm_hub_credit u_credit (
      .clk          (gated_clk),
      .rst_n        (buffer_rst_n[p]),
      .port_rst_n   (rst_n),
      .link_up      (links_now[p]),
      .engine_up    (engine_up_q[p]),
      .block_up_next(block_up_next),
      .return_valid (ret_valid_q[p]),
      .used         (used[p]),
      .accept       (accept[p]),
      .ready        (ready[p]),
      .drop         (drop[p]),
      .credit       (credit[p]),
      .busy         (credit_busy[p])
    );
  end

  assign ret_em_credit = credit[0];
  assign ret_lpm_credit = credit[1];
  assign ret_tcam_credit = credit[2];

  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      proto_event <= '0;
    else
      proto_event <= drop;
  end

  // RETURN BUFFERS
  logic [PORTS-1:0][RETURN_W-1:0]                     arrive_data;
  logic [PORTS-1:0][SLOT_W-1:0]                       free_slot;
  logic [PORTS-1:0][RETURN_DEPTH-1:0][RETURN_W-1:0]   buffer_data;
  logic [PORTS-1:0][RETURN_DEPTH-1:0]                 release_slots;
  logic [BANKS-1:0][PORTS-1:0]                        arrive;
  logic [BANKS-1:0][PORTS-1:0]                        bypass;
  logic [PORTS-1:0]                                   queued;

  for (genvar p = 0; p < PORTS; p++) begin : g_route
    logic [BANKS-1:0] bypassed;

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign arrive[b][p] = ret_arrive_q[p][b] && ready[p];
      assign bypassed[b] = bypass[b][p];
    end

    assign arrive_data[p] = {ret_tag_q[p][TAG_W-1:2], ret_payload_q[p]};
    assign queued[p] = accept[p] && !(|bypassed);
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_buffer
    lrm_hub_buffer #(
      .WIDTH  (RETURN_W),
      .SLOT_W (SLOT_W)
    ) u_buffer (
      .clk           (gated_clk),
      .rst_n         (buffer_rst_n[p]),
      .store         (accept[p]),
      .write         (queued[p]),
      .write_data    (arrive_data[p]),
      .release_slots (release_slots[p]),
      .used          (used[p]),
      .free_slot     (free_slot[p]),
      .entries       (buffer_data[p])
    );
  end

  // BANK QUEUES AND LANES
  logic [BANKS-1:0]                               pop;
  logic [BANKS-1:0][PORTS-1:0][RETURN_DEPTH-1:0]  head_select;
  logic [BANKS-1:0]                               lane_valid;
  logic [BANKS-1:0][1:0]                          lane_port;
  logic [BANKS-1:0][RETURN_W-1:0]                 lane_data;

  // The lanes of banks 0 and 2 leave at the west edge, those of banks 1 and 3
  // at the east end.
  for (genvar b = 0; b < BANKS; b++) begin : g_lane
    lrm_hub_lane #(
      .WIDTH       (RETURN_W),
      .SLOT_W      (SLOT_W),
      .GATHER_EAST (b % 2 == 1)
    ) u_lane (
      .clk         (gated_clk),
      .rst_n       (lane_rst_n[b]),
      .port_rst_n  (rst_n),
      .arrive      (arrive[b]),
      .arrive_slot (free_slot),
      .arrive_data (arrive_data),
      .buffer_data (buffer_data),
      .bypass      (bypass[b]),
      .pop         (pop[b]),
      .head_select (head_select[b]),
      .lane_valid  (lane_valid[b]),
      .lane_port   (lane_port[b]),
      .lane_data   (lane_data[b])
    );
  end

  // SLOT RELEASE
  for (genvar p = 0; p < PORTS; p++) begin : g_release
    for (genvar s = 0; s < RETURN_DEPTH; s++) begin : g_slot
      logic [BANKS-1:0] head;

      for (genvar b = 0; b < BANKS; b++) begin : g_bank
        assign head[b] = head_select[b][p][s];
      end

      assign release_slots[p][s] = |head;
    end
  end

  assign {bank0_rl_entry, bank0_rl_prio, bank0_rl_upd0_valid, bank0_rl_upd0_field, bank0_rl_upd0_data,
          bank0_rl_upd1_valid, bank0_rl_upd1_field, bank0_rl_upd1_data} = lane_data[0];
  assign {bank1_rl_entry, bank1_rl_prio, bank1_rl_upd0_valid, bank1_rl_upd0_field, bank1_rl_upd0_data,
          bank1_rl_upd1_valid, bank1_rl_upd1_field, bank1_rl_upd1_data} = lane_data[1];
  assign {bank2_rl_entry, bank2_rl_prio, bank2_rl_upd0_valid, bank2_rl_upd0_field, bank2_rl_upd0_data,
          bank2_rl_upd1_valid, bank2_rl_upd1_field, bank2_rl_upd1_data} = lane_data[2];
  assign {bank3_rl_entry, bank3_rl_prio, bank3_rl_upd0_valid, bank3_rl_upd0_field, bank3_rl_upd0_data,
          bank3_rl_upd1_valid, bank3_rl_upd1_field, bank3_rl_upd1_data} = lane_data[3];
  assign {bank3_rl_valid, bank2_rl_valid, bank1_rl_valid, bank0_rl_valid} = lane_valid;
  assign {bank3_rl_port, bank2_rl_port, bank1_rl_port, bank0_rl_port} = lane_port;

  // The gate reads this copy of any lane being valid, so that each lane's
  // valid register drives only its own bank's pin.
  logic lanes_valid;

  always_ff @(posedge gated_clk) begin
    if (!input_rst_n)
      lanes_valid <= 1'b0;
    else
      lanes_valid <= (|pop) || (|accept);
  end

  // RELEASE
  logic [BANKS-1:0]              rec_take;
  logic [BANKS-1:0]              to_valid;
  logic [BANKS-1:0][ENTRY_W-1:0] to_entry;
  logic [BANKS-1:0]              rec_ready;
  logic [BANKS-1:0]              head_wait;
  logic                          release_busy;

  assign rec_ready = {bank3_rec_ready, bank2_rec_ready, bank1_rec_ready, bank0_rec_ready};
  assign head_wait = {bank3_head_wait, bank2_head_wait, bank1_head_wait, bank0_head_wait};

  lrm_hub_release u_release (
    .clk              (gated_clk),
    .rst_n            (release_rst_n),
    .port_rst_n       (rst_n),
    .link_up          (links_now[3]),
    .receiver_up_pin  (rel_receiver_up),
    .credit_in        (rel_credit_q),
    .rec_ready        (rec_ready),
    .head_wait        (head_wait),
    .bank1_rec_data   (bank1_rec_data),
    .bank1_rec_status (bank1_rec_status),
    .bank3_rec_data   (bank3_rec_data),
    .bank3_rec_status (bank3_rec_status),
    .west_rec_data    (west_rec_data),
    .west_rec_status  (west_rec_status),
    .cfg_timeout      (cfg_timeout),
    .cfg_default      (cfg_default),
    .rec_take         (rec_take),
    .west_sel         (west_sel),
    .to_valid         (to_valid),
    .to_entry         (to_entry),
    .timeout_event    (timeout_event),
    .rel_valid        (rel_valid),
    .rel_data         (rel_data),
    .rel_status       (rel_status),
    .busy             (release_busy)
  );

  assign {bank3_rec_take, bank2_rec_take, bank1_rec_take, bank0_rec_take} = rec_take;
  assign {bank3_to_valid, bank2_to_valid, bank1_to_valid, bank0_to_valid} = to_valid;
  assign {bank3_to_entry, bank2_to_entry, bank1_to_entry, bank0_to_entry} = to_entry;

  // WAKE REGISTERS
  // The reset and the banks' record and head flags come from other
  // partitions' registers, and the root gate's clock pin sits near the root
  // of the tree, so they are registered on the free-running clock before they
  // reach its enable.
  logic reset_wake;
  logic bank_wake;

  always_ff @(posedge clk) begin
    reset_wake <= !rst_n;
    bank_wake <= (|rec_ready) || (|head_wait);
  end

  // GATE WAKE TERMS
  // Every term is a flip-flop or a short function of flip-flops, to keep the
  // enable path to the root gate short. Pulse outputs are terms of their own,
  // so that each returns to idle before the gate closes.
  assign wake = reset_wake
             || bank_wake
             || !block_up
             || (|ret_valid_q)
             || rel_credit_q
             || (links_now != links_last)
             || (|credit_busy)
             || (|pop)
             || lanes_valid
             || (|proto_event)
             || release_busy;

endmodule
