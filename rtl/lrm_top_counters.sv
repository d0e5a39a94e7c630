// Event counters, status word and the core side of the register read handshake.
module lrm_top_counters
  import lrm_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst_n,

  input  logic [BANKS-1:0] ev_meta_corr,
  input  logic [BANKS-1:0] ev_meta_uncorr,
  input  logic [BANKS-1:0] ev_res_corr,
  input  logic [BANKS-1:0] ev_res_uncorr,
  input  logic [BANKS-1:0] ev_late,
  input  logic [BANKS-1:0] ev_proto,
  input  logic [PORTS-1:0] hub_proto,         // per return port
  input  logic        admitted,                  // one cycle after the admission
  input  logic        rel_valid,

  input  logic        configured,
  input  logic [3:0]  links_up,
  input  logic        inject_armed,
  output logic        in_flight_any,

  input  logic        read_req,                  // asynchronous
  output logic        read_ack,
  input  logic [4:0]  read_index,                // held by the AHB side
  output logic [31:0] read_data
);

  localparam int ECC_COUNTERS = 2 * BANKS;       // bank and kind, word 8 + 2 x bank + kind

  logic [ECC_COUNTERS-1:0] corrected_q;
  logic [ECC_COUNTERS-1:0] uncorrectable_q;
  logic [BANKS-1:0]  late_q;
  logic [BANKS+PORTS-1:0] proto_q;
  logic              released_q;

  logic [15:0] corrected_count_q [ECC_COUNTERS];
  logic [15:0] uncorrectable_count_q [ECC_COUNTERS];
  logic [15:0] late_count_q;
  logic [15:0] proto_count_q;
  logic [9:0]  in_flight_q;

  logic [2:0]  late_sum;
  logic [2:0]  proto_sum;
  logic [2:0]  late_sum_q;
  logic [2:0]  proto_sum_q;
  logic [16:0] late_next;
  logic [16:0] proto_next;

  logic        read_req_synced;
  logic [31:0] status;
  logic [31:0] read_value;

  // EVENT REGISTERS
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      corrected_q <= '0;
      uncorrectable_q <= '0;
      late_q <= '0;
      proto_q <= '0;
      released_q <= 1'b0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        corrected_q[2*b] <= ev_meta_corr[b];
        corrected_q[2*b+1] <= ev_res_corr[b];
        uncorrectable_q[2*b] <= ev_meta_uncorr[b];
        uncorrectable_q[2*b+1] <= ev_res_uncorr[b];
      end
      late_q <= ev_late;
      proto_q <= {hub_proto, ev_proto};
      released_q <= rel_valid;
    end
  end

  // ECC COUNTERS
  always_ff @(posedge clk) begin
    for (int c = 0; c < ECC_COUNTERS; c++) begin
      if (!core_rst_n) begin
        corrected_count_q[c] <= 16'd0;
        uncorrectable_count_q[c] <= 16'd0;
      end else begin
        if (corrected_q[c] && corrected_count_q[c] != 16'hFFFF)
          corrected_count_q[c] <= corrected_count_q[c] + 16'd1;
        if (uncorrectable_q[c] && uncorrectable_count_q[c] != 16'hFFFF)
          uncorrectable_count_q[c] <= uncorrectable_count_q[c] + 16'd1;
      end
    end
  end

  // LATE AND PROTOCOL COUNTERS
  always_comb begin
    late_sum = 3'd0;
    for (int b = 0; b < BANKS; b++)
      late_sum = late_sum + {2'd0, late_q[b]};
    proto_sum = 3'd0;
    for (int b = 0; b < BANKS + PORTS; b++)
      proto_sum = proto_sum + {2'd0, proto_q[b]};
  end

  // The sums are registered, so that the count and add take a cycle of their own
  assign late_next = {1'b0, late_count_q} + {14'd0, late_sum_q};
  assign proto_next = {1'b0, proto_count_q} + {14'd0, proto_sum_q};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      late_sum_q <= 3'd0;
      proto_sum_q <= 3'd0;
      late_count_q <= 16'd0;
      proto_count_q <= 16'd0;
    end else begin
      late_sum_q <= late_sum;
      proto_sum_q <= proto_sum;
      late_count_q <= late_next[16] ? 16'hFFFF : late_next[15:0];
      proto_count_q <= proto_next[16] ? 16'hFFFF : proto_next[15:0];
    end
  end

  // PACKETS IN FLIGHT
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      in_flight_q <= 10'd0;
    else if (admitted && !released_q)
      in_flight_q <= in_flight_q + 10'd1;
    else if (!admitted && released_q)
      in_flight_q <= in_flight_q - 10'd1;
  end

  assign in_flight_any = in_flight_q != 10'd0;

  // READ HANDSHAKE
  lrm_sync u_sync_read_req (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (read_req),
    .data_out (read_req_synced)
  );

  assign status = {6'd0, in_flight_q, 10'd0, inject_armed, links_up, configured};

  always_comb begin
    read_value = 32'd0;
    if (read_index == 5'd1)
      read_value = status;
    else if (read_index == 5'd16)
      read_value = {16'd0, late_count_q};
    else if (read_index == 5'd17)
      read_value = {16'd0, proto_count_q};
    else if (read_index[4:3] == 2'b01)
      read_value = {uncorrectable_count_q[read_index[2:0]], corrected_count_q[read_index[2:0]]};
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      read_ack <= 1'b0;
    else
      read_ack <= read_req_synced;
  end

  // Held for the AHB side while read_ack is high
  always_ff @(posedge clk) begin
    if (core_rst_n && read_req_synced && !read_ack)
      read_data <= read_value;
  end

endmodule
