// Head tag, head-of-line timer, record gather and release credit sender.
module lrm_hub_release
  import lrm_pkg::*;
#(
  parameter int CREDIT_W = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,            // local reset, a cycle behind port_rst_n
  input  logic                          port_rst_n,       // partition reset, for the registers seen at the ports
  input  logic                          link_up,          // receiver link-up sampled with the credit, and block link-up
  input  logic                          receiver_up_pin,  // receiver link-up at the pin, this edge
  input  logic                          credit_in,        // credit pulse sampled at the last edge, if the block link-up was high
  input  logic [BANKS-1:0]              rec_ready,
  input  logic [BANKS-1:0]              head_wait,
  input  logic [REC_DATA_W-1:0]         bank1_rec_data,
  input  logic [REC_STATUS_W-1:0]       bank1_rec_status,
  input  logic [REC_DATA_W-1:0]         bank3_rec_data,
  input  logic [REC_STATUS_W-1:0]       bank3_rec_status,
  input  logic [REC_DATA_W-1:0]         west_rec_data,
  input  logic [REC_STATUS_W-1:0]       west_rec_status,
  input  logic [15:0]                   cfg_timeout,
  input  logic [FIELDS*FIELD_W-1:0]     cfg_default,
  output logic [BANKS-1:0]              rec_take,
  output logic                          west_sel,
  output logic [BANKS-1:0]              to_valid,
  output logic [BANKS-1:0][ENTRY_W-1:0] to_entry,
  output logic                          timeout_event,
  output logic                          rel_valid,
  output logic [REC_DATA_W-1:0]         rel_data,
  output logic [REL_STATUS_W-1:0]       rel_status,
  output logic                          busy
);

  // HEAD TAG
  logic [1:0]          head_bank;
  logic [ENTRY_W-1:0]  head_entry;
  logic [CREDIT_W-1:0] credits;
  logic [BANKS-1:0]    head_is;      // head bank, one-hot
  logic                link_now;
  logic                can_send;
  logic                held;         // output register holds a record not yet sent
  logic                send;         // held record goes out
  logic                ready_at_head;

  // The take decisions and the orders below are nets of their own, so that
  // the partition reset is applied at the last gate of the registers that
  // they load and is not folded into the decision.
  (* keep *) logic             take;
  (* keep *) logic [BANKS-1:0] take_bank;

  // The credit is spent when the record is selected, so a credit that
  // arrived at the last edge can already pay for it. The take also needs the
  // receiver's link-up at the pin, because a record taken in the cycle in
  // which it falls would meet the held one in the output register.
  assign link_now = link_up && receiver_up_pin;
  assign can_send = link_now && (credits != '0 || credit_in);
  assign send = held && can_send;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      head_is[b] = head_bank == 2'(b);
      take_bank[b] = can_send && !held && head_is[b] && rec_ready[b];
    end
  end

  assign ready_at_head = |(head_is & rec_ready);
  assign take = can_send && !held && ready_at_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_bank <= '0;
      head_entry <= '0;
    end else begin
      if (take)
        head_bank <= head_bank + 2'd1;
      if (take_bank[3])
        head_entry <= (head_entry == ENTRY_W'(ENTRIES - 1)) ? '0 : head_entry + ENTRY_W'(1);
    end
  end

  // RELEASE CREDITS
  // A credit pulse counts only if the link was up in its cycle: credit_in is
  // taken with the block's link-up, and link_up holds the receiver's.
  // The spend, which depends on the bank's ready pin, only selects between
  // the two sums at the end.
  logic                spend;
  logic [CREDIT_W-1:0] credits_kept;
  logic [CREDIT_W-1:0] credits_spent;

  assign spend = can_send && (held || ready_at_head);
  assign credits_kept = credits + CREDIT_W'(credit_in);
  assign credits_spent = credits_kept - CREDIT_W'(1);

  always_ff @(posedge clk) begin
    if (!rst_n)
      credits <= '0;
    else if (!link_up)
      credits <= '0;
    else
      credits <= spend ? credits_spent : credits_kept;
  end

  // HEAD-OF-LINE TIMER
  // The timer holds the waited cycles plus one, so that the compare with the
  // configuration input, which arrives late, has no increment in front of it.
  // The take carries two late pins (the bank's ready and the receiver's
  // link-up), so it only restarts the timer at the end and the count is
  // decided without it.
  logic [16:0]      elapsed;
  logic             fired;
  logic             due;
  logic             timed_out;
  logic             counting;
  (* keep *) logic [BANKS-1:0] order;
  (* keep *) logic             expire;

  assign due = !fired && cfg_timeout != '0 && elapsed >= {1'b0, cfg_timeout};
  assign timed_out = due && head_wait[head_bank];
  assign counting = head_wait[head_bank] && !fired && !due && !elapsed[16];

  always_comb begin
    for (int b = 0; b < BANKS; b++)
      order[b] = due && head_is[b] && head_wait[b] && !take_bank[b];
  end

  assign expire = |order;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      elapsed <= 17'd1;
      fired <= 1'b0;
    end else if (take) begin
      elapsed <= 17'd1;
      fired <= 1'b0;
    end else begin
      if (counting)
        elapsed <= elapsed + 17'd1;
      if (timed_out)
        fired <= 1'b1;
    end
  end

  // BANK OUTPUT REGISTERS
  // Every bank has its own take and time-out order registers, which drive
  // only that bank's pins so that each can sit at its own edge of the hub.
  // The hub's own logic uses taken and timeout_event instead.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      rec_take <= '0;
      to_valid <= '0;
      timeout_event <= 1'b0;
    end else begin
      rec_take <= take_bank;
      to_valid <= order;
      timeout_event <= expire;
    end
  end

  // A bank's order entry follows the head entry while that bank holds the
  // head, so its enable does not wait for the timer compare.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++)
      if (!port_rst_n)
        to_entry[b] <= '0;
      else if (head_is[b])
        to_entry[b] <= head_entry;
  end

  // Banks are taken in turn, so the west select is set for the next west
  // bank as soon as the head passes the last one.
  always_ff @(posedge clk) begin
    if (!port_rst_n)
      west_sel <= 1'b0;
    else
      west_sel <= head_bank[0] ^ head_bank[1];
  end

  // TAKE AND RECORD SELECT
  logic [TAG_W-1:0] take_tag;
  logic             taken;
  logic             east_sel;
  logic             from_east;

  always_ff @(posedge clk) begin
    if (!port_rst_n)
      taken <= 1'b0;
    else
      taken <= take;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_tag <= '0;
      east_sel <= 1'b0;
      from_east <= 1'b0;
    end else begin
      if (take) begin
        take_tag <= {head_entry, head_bank};
        from_east <= head_bank[0];
      end
      if (take_bank[1] || take_bank[3])
        east_sel <= take_bank[3];
    end
  end

  // GATHER
  // Bank record register to output register is the one multi-level path across
  // the partition boundary. No gather register sits in between, to hold the
  // release latency.
  // The default actions are put into each source's record before the final
  // select, so that the west record's field-valid bits, which arrive last,
  // pass one multiplexer less on their way to 24 data bits each.
  logic [REC_DATA_W-1:0]   east_data;
  logic [REC_STATUS_W-1:0] east_status;
  logic [REC_STATUS_W-1:0] record_status;
  logic [REC_DATA_W-1:0]   east_release;
  (* keep *)
  logic [REC_DATA_W-1:0]   west_release;   // a net of its own, so that synthesis keeps this order
  logic [REC_DATA_W-1:0]   release_data;

  assign east_data = east_sel ? bank3_rec_data : bank1_rec_data;
  assign east_status = east_sel ? bank3_rec_status : bank1_rec_status;
  assign record_status = from_east ? east_status : west_rec_status;

  // DEFAULT ACTIONS
  always_comb begin
    east_release = east_data;
    west_release = west_rec_data;
    for (int f = 0; f < FIELDS; f++) begin
      if (!east_status[4+f])
        east_release[META_W+FIELD_W*f +: FIELD_W] = cfg_default[FIELD_W*f +: FIELD_W];
      if (!west_rec_status[4+f])
        west_release[META_W+FIELD_W*f +: FIELD_W] = cfg_default[FIELD_W*f +: FIELD_W];
    end
  end

  assign release_data = from_east ? east_release : west_release;

  // OUTPUT REGISTER
  // A record whose receiver dropped its link-up after the credit was spent
  // stays here with rel_valid low, because the receiver has forgotten that
  // credit. It goes out on a fresh credit once the link is up again, and no
  // take is made meanwhile, so the register simply keeps its value.
  (* keep *) logic sending;   // a net of its own, so that the reset is the last gate of rel_valid

  assign sending = (taken && link_now) || send;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      rel_valid <= 1'b0;
      rel_status <= '0;
    end else begin
      rel_valid <= sending;
      if (taken)
        rel_status <= {record_status, take_tag};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      held <= 1'b0;
    else
      held <= (taken && !link_now) || (held && !send);
  end

  always_ff @(posedge clk) begin
    if (taken)
      rel_data <= release_data;
  end

  assign busy = taken || held || rel_valid || timeout_event;

endmodule
