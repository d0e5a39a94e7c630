// Credit receiver of one return port.
module lrm_hub_credit
  import lrm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,          // local reset, a cycle behind port_rst_n
  input  logic                    port_rst_n,     // partition reset, for the credit pin
  input  logic                    link_up,        // engine link-up as sampled with the return, and block link-up
  input  logic                    engine_up,      // engine link-up as sampled with the return
  input  logic                    block_up_next,  // block link-up of the next cycle, reset aside
  input  logic                    return_valid,   // return in the pin register
  input  logic [RETURN_DEPTH-1:0] used,           // buffer slots that hold a return
  output logic                    accept,
  output logic                    ready,          // block up and a credit held, for the next return
  output logic                    drop,
  output logic                    credit,
  output logic                    busy
);

  localparam int COUNT_W = $clog2(RETURN_DEPTH + 1);
  localparam int SUM_W = COUNT_W + 1;

  // Credits the engine has counted and not yet spent. A pulse is counted by
  // the engine only if its link-up was high in the cycle the pulse was on the
  // wire, so the pulse of the cycle before is resolved against the link-up
  // sampled in that same cycle.
  logic [COUNT_W-1:0] held;
  logic               credit_last;   // pulse of the cycle before, not yet resolved

  // OCCUPANCY
  logic [SUM_W-1:0] committed;

  // The grant is a net of its own, so that the partition reset is applied at
  // the last gate of the credit register.
  (* keep *) logic  grant;

  always_comb begin
    committed = SUM_W'(held) + SUM_W'(credit) + SUM_W'(credit_last);
    for (int s = 0; s < RETURN_DEPTH; s++)
      committed = committed + SUM_W'(used[s]);
  end

  assign grant = link_up && (committed < SUM_W'(RETURN_DEPTH));

  // ACCEPTANCE
  // A return needs the link up in its own cycle and a credit that the engine
  // counted at an earlier edge. The pulse on the wire in the return's own
  // cycle is counted by the engine at the edge that samples the return, so it
  // does not pay for it. The block link-up and the credits are registered a
  // cycle ahead as ready, which equals block_up && held != 0; held counts
  // pulses only while the link was up, so ready also holds the block link-up
  // of the return's own cycle. In the first cycle of a reset ready may still
  // be set while block_up is clear, but the return's valid register is
  // cleared in that cycle, so accept stays exact.
  logic [COUNT_W-1:0] held_next;

  assign accept = return_valid && engine_up && ready;
  assign drop = return_valid && !accept;
  assign held_next = link_up ? held + COUNT_W'(credit_last) - COUNT_W'(accept) : '0;

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!port_rst_n)
      credit <= 1'b0;
    else
      credit <= grant;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      credit_last <= 1'b0;
      ready <= 1'b0;
    end else begin
      credit_last <= credit;
      held <= held_next;
      ready <= block_up_next && held_next != '0;
    end
  end

  assign busy = credit || credit_last;

endmodule
