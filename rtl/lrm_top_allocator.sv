// In-order tag allocator with the quarantine timer.
module lrm_top_allocator
  import lrm_pkg::*;
(
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             core_rst_next_n,    // reset register input

  input  logic             adm_valid,
  output logic             adm_ready,
  output logic [TAG_W-1:0] adm_tag,
  output logic             admit,

  input  logic             configured,
  input  logic [2:0]       return_links_up,
  input  logic [2:0]       engine_up,          // engines' link-up pins
  input  logic [BANKS-1:0] tail_parity,
  input  logic [BANKS-1:0] free0,
  input  logic [BANKS-1:0] free1,
  input  logic [BANKS-1:0] quar0,
  output logic [BANKS-1:0] quar_free,

  input  logic             timeout_event,
  input  logic [15:0]      cfg_timeout
);

  logic [1:0]         bank_q;
  logic [ENTRY_W-1:0] entry_q;
  logic [1:0]         next_bank_q;           // tag after adm_tag
  logic [ENTRY_W-1:0] next_entry_q;
  logic [BANKS-1:0]   sent_parity_q;         // admissions sent per bank, modulo 2
  logic [BANKS-1:0]   entry_free;
  logic               open;
  logic               ready_next;

  logic               timeout_seen_q;
  logic [16:0]        interval_q;            // largest time-out interval plus 32
  logic [16:0]        wait_count_q;
  logic               waiting;
  logic               expired;

  // NEXT ENTRY STATE
  // With an admission still on its way to a bank, free1 describes the entry
  // that the top will issue next for that bank.
  always_comb
    for (int b = 0; b < BANKS; b++)
      entry_free[b] = (sent_parity_q[b] == tail_parity[b]) ? free0[b] : free1[b];

  // The engines' pins close admission a cycle after a link drops, ahead of the
  // hub's registered links_up, and the reset register's input closes it a cycle
  // ahead of the core reset.
  assign open = configured && core_rst_next_n && (&return_links_up) && (&engine_up);
  assign admit = adm_valid && adm_ready;
  assign ready_next = open && (admit ? entry_free[next_bank_q] : entry_free[bank_q]);

  // TAG COUNTER
  // The tag after the current one is held in its own register, so that adm_valid
  // only selects between registered values on its way from the pin.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      adm_ready <= 1'b0;
      bank_q <= 2'd0;
      entry_q <= '0;
      next_bank_q <= 2'd1;
      next_entry_q <= '0;
      sent_parity_q <= '0;
    end else begin
      adm_ready <= ready_next;
      if (admit) begin
        bank_q <= next_bank_q;
        entry_q <= next_entry_q;
        next_bank_q <= next_bank_q + 2'd1;
        if (next_bank_q == 2'd3)
          next_entry_q <= (next_entry_q == ENTRY_W'(ENTRIES - 1)) ? '0 : next_entry_q + 1'b1;
        sent_parity_q[bank_q] <= !sent_parity_q[bank_q];
      end
    end
  end

  assign adm_tag = {entry_q, bank_q};

  // QUARANTINE INTERVAL
  // The 32 extra cycles cover a return that reached the pins within the
  // engines' bound but still waits in the hub's queue.
  logic [16:0] interval_next;

  assign interval_next = {1'b0, cfg_timeout} + 17'd32;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      timeout_seen_q <= 1'b0;
      interval_q <= 17'd0;
    end else begin
      timeout_seen_q <= timeout_event;
      if (timeout_seen_q && interval_next > interval_q)
        interval_q <= interval_next;
    end
  end

  // QUARANTINE TIMER
  // The count restarts after each release pulse and must reach at least 4, so
  // that the bank's quar0 has dropped before a second pulse could follow.
  assign waiting = sent_parity_q[bank_q] == tail_parity[bank_q] && quar0[bank_q];
  assign expired = waiting && wait_count_q >= interval_q && wait_count_q[16:2] != 15'd0;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      wait_count_q <= 17'd0;
      quar_free <= '0;
    end else begin
      if (!waiting || expired)
        wait_count_q <= 17'd0;
      else if (wait_count_q != 17'h1FFFF)
        wait_count_q <= wait_count_q + 17'd1;
      for (int b = 0; b < BANKS; b++)
        quar_free[b] <= expired && bank_q == 2'(b);
    end
  end

endmodule
