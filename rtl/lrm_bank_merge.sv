// Merge decision for one return against the stored state of its entry.
module lrm_bank_merge
  import lrm_pkg::*;
(
  input  logic                 ret_valid,
  input  logic                 ret_in_range,
  input  logic [1:0]           ret_port,
  input  logic [1:0]           ret_prio,
  input  logic                 ret_upd0_valid,
  input  logic [1:0]           ret_upd0_field,
  input  logic                 ret_upd1_valid,
  input  logic [1:0]           ret_upd1_field,
  input  logic                 entry_allocated,
  input  logic                 entry_timed_out,
  input  logic [PORTS-1:0]     entry_pending,
  input  logic [FIELDS-1:0]    entry_field_valid,
  input  logic [2*FIELDS-1:0]  entry_field_priority,
  output logic                 merge_proto,
  output logic                 merge_late,
  output logic [PORTS-1:0]     merge_pending,
  output logic [FIELDS-1:0]    field_write,
  output logic [FIELDS-1:0]    merge_field_valid,
  output logic [2*FIELDS-1:0]  merge_field_priority
);

  logic [PORTS-1:0] port_bit;
  logic port_pending;
  logic entry_free;
  logic accept;

  // CLASSIFICATION
  // Port code 3 names no engine, so such a return finds no pending bit.
  assign port_bit = PORTS'(1) << ret_port;
  assign port_pending = |(entry_pending & port_bit);
  assign entry_free = !entry_allocated && !entry_timed_out;
  assign merge_proto = ret_valid && (!ret_in_range || entry_free || !port_pending);
  assign merge_late = ret_valid && ret_in_range && entry_timed_out && port_pending;
  assign accept = ret_valid && ret_in_range && entry_allocated && !entry_timed_out && port_pending;
  assign merge_pending = entry_pending & ~port_bit;

  // PRIORITY COMPARE
  // Both updates carry the return's one priority and compare against the state before
  // the return. When both name one field the write data is update 0's, chosen beside
  // the result memories, so update 1 is dropped without a term here.
  for (genvar k = 0; k < FIELDS; k++) begin : g_field
    logic named;
    logic wins;
    logic [1:0] stored_priority;

    assign named = (ret_upd0_valid && ret_upd0_field == 2'(k)) || (ret_upd1_valid && ret_upd1_field == 2'(k));
    assign stored_priority = entry_field_priority[2*k +: 2];
    assign wins = !entry_field_valid[k] || ret_prio > stored_priority;
    assign field_write[k] = accept && named && wins;
    assign merge_field_valid[k] = entry_field_valid[k] || field_write[k];
    assign merge_field_priority[2*k +: 2] = field_write[k] ? ret_prio : stored_priority;
  end

endmodule
