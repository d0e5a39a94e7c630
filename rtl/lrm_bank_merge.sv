// Merge decision for one return against the stored state of its entry.
module lrm_bank_merge
  import lrm_pkg::*;
(
  input  logic                      ret_valid,
  input  logic [PORTS-1:0]          ret_port_bit,
  input  logic [1:0]                ret_prio,
  input  logic [2:0]                ret_above,
  input  logic [FIELDS-1:0]         ret_named,
  input  logic [FIELDS-1:0][2:0]    ret_outranks,
  input  logic                      entry_allocated,
  input  logic                      entry_timed_out,
  input  logic [PORTS-1:0]          entry_pending,
  input  logic [FIELDS-1:0]         entry_field_valid,
  input  logic [2*FIELDS-1:0]       entry_field_priority,
  output logic                      merge_proto,
  output logic                      merge_late,
  output logic [PORTS-1:0]          merge_pending,
  output logic                      merge_accept,
  output logic [FIELDS-1:0]         field_wins,
  output logic [FIELDS-1:0]         merge_field_valid,
  output logic [2*FIELDS-1:0]       merge_field_priority
);

  logic              port_pending;
  logic              entry_free;
  logic [FIELDS-1:0] field_write;

  // CLASSIFICATION
  // An entry number past the scoreboard selects no entry and reads as free.
  assign port_pending = |(entry_pending & ret_port_bit);
  assign entry_free = !entry_allocated && !entry_timed_out;
  assign merge_proto = ret_valid && (entry_free || !port_pending);
  assign merge_late = ret_valid && entry_timed_out && port_pending;
  assign merge_accept = ret_valid && entry_allocated && !entry_timed_out && port_pending;
  assign merge_pending = entry_pending & ~ret_port_bit;

  // PRIORITY COMPARE
  // Both updates carry the return's one priority and compare against the state before
  // the return. When both name one field the write data is update 0's, chosen beside
  // the result memories, so update 1 is dropped without a term here. The compare is a
  // select of precomputed bits by the stored priority.
  //
  // The result memories get a copy of their own, built from each field's thresholds,
  // so that synthesis keeps it apart from the scoreboard's. It leaves out the accept
  // term, which goes to the write enable instead, so that the 30 mask pins of a field
  // wait only for that field's stored state.
  for (genvar k = 0; k < FIELDS; k++) begin : g_field
    logic [1:0] stored_priority;
    logic [3:0] above;
    logic [3:0] outranks;

    assign stored_priority = entry_field_priority[2*k +: 2];
    assign above = {1'b0, ret_above};
    assign outranks = {1'b0, ret_outranks[k]};

    assign field_write[k] = merge_accept && ret_named[k] && (!entry_field_valid[k] || above[stored_priority]);
    assign field_wins[k] = entry_field_valid[k] ? outranks[stored_priority] : ret_named[k];

    assign merge_field_valid[k] = entry_field_valid[k] || field_write[k];
    assign merge_field_priority[2*k +: 2] = field_write[k] ? ret_prio : stored_priority;
  end

endmodule
