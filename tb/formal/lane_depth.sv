// Depth bound of the hub's bank queues, with the invariants that make it inductive.
module lrm_hub_lane_depth
  import lrm_pkg::*;
#(
  parameter int LIMIT = 21,
  parameter int QUEUE = PORTS * RETURN_DEPTH - 1,
  parameter int REF_W = 5
) (
  input logic                                      clk,
  input logic                                      rst_n,
  input logic [BANKS+PORTS+1:0]                    local_rst_n,
  input logic [BANKS-1:0][4:0]                     count,
  input logic [BANKS-1:0]                          occupied,
  input logic [BANKS-1:0][QUEUE-1:0][REF_W-1:0]    refs,
  input logic [BANKS-1:0][PORTS*RETURN_DEPTH-1:0]  head_select,
  input logic [BANKS-1:0]                          pop,
  input logic [PORTS*RETURN_DEPTH-1:0]             used,
  input logic [PORTS-1:0][3:0]                     held,
  input logic [PORTS-1:0]                          credit,
  input logic [PORTS-1:0]                          credit_last,
  input logic [PORTS-1:0]                          ready,
  input logic [PORTS-1:0]                          ret_valid_q,
  input logic [PORTS-1:0]                          engine_up_q,
  input logic [PORTS-1:0][BANKS-1:0]               ret_arrive_q
);

  // START FROM THE RESET STATE
  // The invariants are checked from the first cycle in which the local
  // resets have ended and the queues, buffers, credit counts, pin registers
  // and pop history all hold their reset values, whatever the other
  // registers hold. A partition reset stops the check until that state is
  // reached again, since its first edge resets only some of the registers.
  logic armed_q = 1'b0;
  logic reset_state;
  logic armed;

  assign armed = armed_q || reset_state;

  always_ff @(posedge clk)
    armed_q <= armed && rst_n;

  // POPS AT THE LAST THREE EDGES
  logic [BANKS-1:0] popped_1 = '0;
  logic [BANKS-1:0] popped_2 = '0;
  logic [BANKS-1:0] popped_3 = '0;

  always_ff @(posedge clk) begin
    popped_1 <= pop;
    popped_2 <= popped_1;
    popped_3 <= popped_2;
  end

  assign reset_state = local_rst_n == '1 && count == '0 && occupied == '0 && head_select == '0 &&
                       used == '0 && held == '0 && credit == '0 && credit_last == '0 && ready == '0 &&
                       ret_valid_q == '0 && engine_up_q == '0 && ret_arrive_q == '0 &&
                       popped_1 == '0 && popped_2 == '0 && popped_3 == '0;

  // CREDIT LOOP
  // Per port, the slots in use, the credits on their way and the credits the
  // engine holds never exceed the buffer. A slot freed at an edge stays
  // uncommitted, as a credit pulse or as a counted pulse for the next three
  // cycles, so those units stand for every pop of the last three edges. The
  // sums are kept narrow, and the free units are counted by adding the pops
  // to what is committed.
  logic [PORTS-1:0][4:0] committed;
  logic [6:0]            committed_total;
  logic [6:0]            counted_total;   // without the pulses on the wire
  logic [6:0]            held_total;      // without any pulse
  logic [6:0]            used_total;
  logic [6:0]            queued_total;

  always_comb begin
    committed_total = '0;
    counted_total = '0;
    held_total = '0;
    used_total = '0;
    for (int p = 0; p < PORTS; p++) begin
      committed[p] = 5'(held[p]) + 5'(credit[p]) + 5'(credit_last[p]);
      for (int s = 0; s < RETURN_DEPTH; s++)
        committed[p] += 5'(used[p * RETURN_DEPTH + s]);
      committed_total += 7'(committed[p]);
      counted_total += 7'(committed[p]) - 7'(credit[p]);
      held_total += 7'(committed[p]) - 7'(credit[p]) - 7'(credit_last[p]);
    end
    for (int i = 0; i < PORTS * RETURN_DEPTH; i++)
      used_total += 7'(used[i]);
    queued_total = 7'(count[0]) + 7'(count[1]) + 7'(count[2]) + 7'(count[3]);
  end

  // INVARIANTS
  // All of them form one property, so that the proof engine sees a single
  // output.
  logic holds;

  always_comb begin
    holds = local_rst_n == '1;

    for (int p = 0; p < PORTS; p++) begin
      holds &= committed[p] <= 5'(RETURN_DEPTH);
      holds &= !ready[p] || held[p] != 4'd0 || credit_last[p];
      holds &= ret_arrive_q[p] == '0 || (ret_valid_q[p] && engine_up_q[p]);
      holds &= !(ret_valid_q[p] && engine_up_q[p]) ||
               (ret_arrive_q[p] != '0 && (ret_arrive_q[p] & (ret_arrive_q[p] - 1'b1)) == '0);
    end

    // Every queued reference names a slot in use, no two name the same slot,
    // the queues hold as many references as slots are in use, and the head
    // select decodes the first one.
    holds &= queued_total == used_total;
    for (int b = 0; b < BANKS; b++) begin
      holds &= occupied[b] == (count[b] != '0);
      holds &= pop[b] == occupied[b];
      if (count[b] != '0)
        holds &= refs[b][0][REF_W-1:REF_W-2] != 2'd3 &&
                 head_select[b] == (PORTS*RETURN_DEPTH)'(1) << refs[b][0];
      else
        holds &= head_select[b] == '0;
      for (int j = 0; j < QUEUE; j++)
        if (count[b] > 5'(j))
          holds &= refs[b][j][REF_W-1:REF_W-2] != 2'd3 && used[refs[b][j]];
    end

    for (int b = 0; b < BANKS; b++)
      for (int j = 0; j < QUEUE; j++)
        for (int c = b; c < BANKS; c++)
          for (int k = 0; k < QUEUE; k++)
            if ((c > b || k > j) && count[b] > 5'(j) && count[c] > 5'(k))
              holds &= refs[b][j] != refs[c][k];

    // Depth, from the pops of the last three edges
    for (int b = 0; b < BANKS; b++) begin
      holds &= committed_total + 7'(popped_1[b]) <= 7'(PORTS * RETURN_DEPTH);
      holds &= counted_total + 7'(popped_1[b]) + 7'(popped_2[b]) <= 7'(PORTS * RETURN_DEPTH);
      holds &= held_total + 7'(popped_1[b]) + 7'(popped_2[b]) + 7'(popped_3[b]) <= 7'(PORTS * RETURN_DEPTH);
      if (!popped_1[b])
        holds &= count[b] <= 5'd2;
      else if (!popped_2[b])
        holds &= count[b] <= 5'd4;
      else if (!popped_3[b])
        holds &= count[b] <= 5'd6;
      holds &= count[b] <= 5'(LIMIT);
    end
  end

  always_comb
    if (armed)
      assert (holds);

endmodule

bind lrm_hub lrm_hub_lane_depth #(
  .LIMIT (`LANE_DEPTH_LIMIT)
) u_lane_depth (
  .clk          (clk),
  .rst_n        (rst_n),
  .local_rst_n  ({input_rst_n, release_rst_n, buffer_rst_n, lane_rst_n}),
  .count        ({g_lane[3].u_lane.count, g_lane[2].u_lane.count, g_lane[1].u_lane.count, g_lane[0].u_lane.count}),
  .occupied     ({g_lane[3].u_lane.occupied, g_lane[2].u_lane.occupied, g_lane[1].u_lane.occupied,
                  g_lane[0].u_lane.occupied}),
  .refs         ({g_lane[3].u_lane.refs, g_lane[2].u_lane.refs, g_lane[1].u_lane.refs, g_lane[0].u_lane.refs}),
  .head_select  (head_select),
  .pop          (pop),
  .used         (used),
  .held         ({g_credit[2].u_credit.held, g_credit[1].u_credit.held, g_credit[0].u_credit.held}),
  .credit       (credit),
  .credit_last  ({g_credit[2].u_credit.credit_last, g_credit[1].u_credit.credit_last,
                  g_credit[0].u_credit.credit_last}),
  .ready        (ready),
  .ret_valid_q  (ret_valid_q),
  .engine_up_q  (engine_up_q),
  .ret_arrive_q (ret_arrive_q)
);
