// Flip-flop scoreboard of one bank with the lookup state and field priorities of each entry.
module lrm_bank_scoreboard
  import lrm_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // merge
  input  logic [ENTRIES-1:0]        merge_select,          // one-hot return entry, zero without a return
  input  logic [ENTRIES-1:0]        field_select,          // the same, zero for a return without updates
  input  logic [PORTS-1:0]          merge_pending,
  input  logic [FIELDS-1:0]         merge_field_valid,
  input  logic [2*FIELDS-1:0]       merge_field_priority,
  output logic                      entry_allocated,
  output logic                      entry_timed_out,
  output logic [PORTS-1:0]          entry_pending,
  output logic [FIELDS-1:0]         entry_field_valid,
  output logic [2*FIELDS-1:0]       entry_field_priority,

  // admission
  input  logic                      adm_apply,
  input  logic [ENTRY_W-1:0]        adm_entry,
  input  logic [PORTS-1:0]          adm_mask,

  // time-out order
  input  logic                      order_valid,
  input  logic [ENTRY_W-1:0]        order_entry,

  // release
  input  logic                      read_issue,
  input  logic [ENTRY_W-1:0]        head,
  output logic                      head_allocated,
  output logic                      head_timed_out,
  output logic [PORTS-1:0]          head_pending,
  output logic [FIELDS-1:0]         head_field_valid,

  // allocation
  input  logic                      quar_free_apply,
  input  logic [ENTRY_W-1:0]        tail,
  input  logic [ENTRY_W-1:0]        tail_next,
  input  logic [ENTRY_W-1:0]        tail_after,
  output logic [2:0]                tail_allocated,
  output logic [2:0]                tail_timed_out,
  output logic                      occupied
);

  localparam int CONTROL_W = 2 + PORTS;
  localparam int FIELD_STATE_W = 3 * FIELDS;
  localparam int STATE_W = CONTROL_W + FIELD_STATE_W;

  // STATE
  logic [ENTRIES-1:0]               scoreboard_allocated;
  logic [ENTRIES-1:0]               scoreboard_timed_out;
  logic [ENTRIES-1:0][PORTS-1:0]    scoreboard_pending;
  logic [ENTRIES-1:0][FIELDS-1:0]   scoreboard_field_valid;
  logic [ENTRIES-1:0][2*FIELDS-1:0] scoreboard_field_priority;

  // PER-ENTRY NEXT STATE
  // The enables come from the registered selects and the entry decoders. Only the data
  // inputs wait for the merge compare, so each entry keeps its inferred clock gates off
  // the critical path.
  logic [ENTRIES-1:0]               control_enable;
  logic [ENTRIES-1:0]               field_enable;
  logic [ENTRIES-1:0]               admit;
  logic [ENTRIES-1:0]               allocated_next;
  logic [ENTRIES-1:0]               timed_out_next;
  logic [ENTRIES-1:0][PORTS-1:0]    pending_next;
  logic                             merge_left;

  assign merge_left = |merge_pending;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic order_select;
    logic read_select;
    logic quar_select;
    logic order_acts;
    logic pending_left;

    assign admit[i] = adm_apply && adm_entry == ENTRY_W'(i);
    assign order_select = order_valid && order_entry == ENTRY_W'(i);
    assign read_select = read_issue && head == ENTRY_W'(i);
    assign quar_select = quar_free_apply && tail == ENTRY_W'(i);

    assign control_enable[i] = merge_select[i] || admit[i] || order_select || read_select || quar_select;
    assign field_enable[i] = field_select[i] || admit[i];

    // An order for a free or quarantined entry, or for the entry read at this edge, does nothing
    assign order_acts = order_select && scoreboard_allocated[i] && !read_select;

    assign pending_next[i] = admit[i] ? adm_mask : (merge_select[i] ? merge_pending : scoreboard_pending[i]);
    assign pending_left = admit[i] ? |adm_mask : (merge_select[i] ? merge_left : |scoreboard_pending[i]);

    // A timed-out entry stays in quarantine after its read while lookups are pending, and
    // the last late return or the top's release frees it. An order that finds no lookup
    // pending leaves the bit set only up to the read, which follows at the next edge
    // because the hub orders only a head whose record register is empty.
    assign allocated_next[i] = admit[i] || (scoreboard_allocated[i] && !read_select);
    assign timed_out_next[i] = !quar_select && (order_acts || (scoreboard_timed_out[i] && pending_left));
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (!rst_n) begin
        scoreboard_allocated[i] <= 1'b0;
        scoreboard_timed_out[i] <= 1'b0;
      end else if (control_enable[i]) begin
        scoreboard_allocated[i] <= allocated_next[i];
        scoreboard_timed_out[i] <= timed_out_next[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (control_enable[i])
        scoreboard_pending[i] <= pending_next[i];
      if (field_enable[i]) begin
        scoreboard_field_valid[i] <= admit[i] ? '0 : merge_field_valid;
        scoreboard_field_priority[i] <= merge_field_priority;
      end
    end
  end

  // RETURN READ PORT
  // AND-OR read under the one-hot select, one reduction per state bit, so that no
  // select line fans out beyond its own entry.
  logic [ENTRIES-1:0][STATE_W-1:0] selected_word;
  logic [STATE_W-1:0]              entry_state;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_word
    assign selected_word[i] = {{CONTROL_W{merge_select[i]}}, {FIELD_STATE_W{field_select[i]}}}
                              & {scoreboard_allocated[i], scoreboard_timed_out[i], scoreboard_pending[i],
                                 scoreboard_field_valid[i], scoreboard_field_priority[i]};
  end

  for (genvar b = 0; b < STATE_W; b++) begin : g_read
    logic [ENTRIES-1:0] column;

    for (genvar i = 0; i < ENTRIES; i++) begin : g_column
      assign column[i] = selected_word[i][b];
    end

    assign entry_state[b] = |column;
  end

  assign {entry_allocated, entry_timed_out, entry_pending, entry_field_valid, entry_field_priority} = entry_state;

  // HEAD AND TAIL READ PORTS
  assign head_allocated = scoreboard_allocated[head];
  assign head_timed_out = scoreboard_timed_out[head];
  assign head_pending = scoreboard_pending[head];
  assign head_field_valid = scoreboard_field_valid[head];

  assign tail_allocated = {scoreboard_allocated[tail_after], scoreboard_allocated[tail_next], scoreboard_allocated[tail]};
  assign tail_timed_out = {scoreboard_timed_out[tail_after], scoreboard_timed_out[tail_next], scoreboard_timed_out[tail]};

  assign occupied = |{scoreboard_allocated, scoreboard_timed_out};

endmodule
