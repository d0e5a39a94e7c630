// Root clock-gate enables of the banks and the hub.
module lrm_top_clock_control
  import lrm_pkg::*;
(
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             core_rst_next_n,    // reset register input
  input  logic             ahb_up,

  input  logic [PORTS-1:0] ret_valid,          // return ports, at the pins
  input  logic             rel_credit,
  input  logic [3:0]       link_pins,          // engines' and receiver's link-ups
  input  logic [3:0]       links_up,
  input  logic [BANKS-1:0] rl_valid,
  input  logic [BANKS-1:0] to_valid,
  input  logic             rel_valid,
  input  logic             admitted,
  input  logic [BANKS-1:0] bc_valid,
  input  logic             inject_pending,
  input  logic [BANKS-1:0] quar_free,
  input  logic [BANKS-1:0] busy,
  input  logic             in_flight_any,

  output logic [BANKS-1:0] bank_cg_en,
  output logic             hub_cg_en
);

  localparam logic [4:0] RESET_HOLD = 5'd16;
  localparam logic [3:0] ACTIVITY_HOLD = 4'd15;

  logic       pin_event_q;
  logic [3:0] link_pins_q;
  logic [3:0] link_pins_last_q;
  logic [3:0] links_last_q;
  logic       activity;
  logic [4:0] reset_hold_q;
  logic [3:0] activity_hold_q;
  logic       open_all;

  // PIN EVENTS
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pin_event_q <= 1'b0;
      link_pins_q <= 4'd0;
      link_pins_last_q <= 4'd0;
      links_last_q <= 4'd0;
    end else begin
      pin_event_q <= (|ret_valid) || rel_credit;
      link_pins_q <= link_pins;
      link_pins_last_q <= link_pins_q;
      links_last_q <= links_up;
    end
  end

  // ACTIVITY
  // A return seen at the pins opens the banks' gates two edges later, which is
  // the earliest edge at which the hub can hand it to a bank.
  assign activity = pin_event_q
                 || link_pins_q != link_pins_last_q
                 || links_up != links_last_q
                 || (|rl_valid)
                 || (|to_valid)
                 || rel_valid
                 || admitted
                 || (|bc_valid)
                 || inject_pending
                 || (|quar_free);

  // HOLD COUNTERS
  always_ff @(posedge clk) begin
    if (!core_rst_n || !ahb_up)
      reset_hold_q <= RESET_HOLD;
    else if (reset_hold_q != 5'd0)
      reset_hold_q <= reset_hold_q - 5'd1;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      activity_hold_q <= 4'd0;
    else if (activity)
      activity_hold_q <= ACTIVITY_HOLD;
    else if (activity_hold_q != 4'd0)
      activity_hold_q <= activity_hold_q - 4'd1;
  end

  assign open_all = reset_hold_q != 5'd0 || activity || activity_hold_q != 4'd0;

  // ENABLE REGISTERS
  // The enables open with the reset register's input, so that the partitions
  // get an edge in the first cycle of their reset.
  always_ff @(posedge clk) begin
    if (!core_rst_n || !core_rst_next_n) begin
      bank_cg_en <= '1;
      hub_cg_en <= 1'b1;
    end else begin
      bank_cg_en <= {BANKS{open_all}} | busy;
      hub_cg_en <= open_all || in_flight_any || (|busy);
    end
  end

endmodule
