// AHB-Lite register slave with the AHB side of the configuration and read handshakes.
module lrm_top_ahb
  import lrm_pkg::*;
(
  input  logic        hclk,
  input  logic        ahb_rst_n,
  input  logic        hresetn,         // reset pin, for the response outputs only

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  input  logic        core_rst_n,      // core reset register, asynchronous here

  output logic        cfg_req,
  input  logic        cfg_ack,         // asynchronous
  output logic [15:0] cfg_timeout,
  output logic [FIELDS*FIELD_W-1:0] cfg_default,
  output logic        cfg_inject,
  output logic [17:0] cfg_inject_command,

  output logic        read_req,
  input  logic        read_ack,        // asynchronous
  output logic [4:0]  read_index,
  input  logic [31:0] read_data        // held by the core while read_ack is high
);

  // Wait states for a core register while the core is seen in reset, before ERROR
  localparam logic [2:0] DOWN_LIMIT = 3'd6;

  localparam logic [4:0] WORD_ID = 5'd0;
  localparam logic [4:0] WORD_STATUS = 5'd1;
  localparam logic [4:0] WORD_TIMEOUT = 5'd2;
  localparam logic [4:0] WORD_INJECT = 5'd3;

  logic        core_up;
  logic        cfg_ack_synced;
  logic        read_ack_synced;

  logic        transfer;
  logic        in_range;
  logic [4:0]  word;
  logic        core_register;
  logic        writable;

  logic        hreadyout_q;
  logic        hresp_q;
  logic        write_q;
  logic [4:0]  write_word_q;
  logic        read_q;
  logic [4:0]  read_word_q;
  logic        core_wait_q;
  logic        core_write_q;
  logic [4:0]  core_index_q;
  logic        core_done_q;
  logic [2:0]  down_count_q;
  logic [31:0] core_data_q;

  logic        read_launch;
  logic        read_complete;
  logic        core_error;
  logic        read_orphan_q;

  logic [15:0] timeout_q;
  logic [FIELDS*FIELD_W-1:0] default_q;
  logic [17:0] inject_q;               // {two, bit B, bit A, memory, kind, bank}
  logic [31:0] register_value;

  logic        cfg_pending_q;
  logic        inject_pending_q;
  logic        cfg_started_q;
  logic        cfg_launch;
  logic        write_config;
  logic        write_inject;

  // SYNCHRONIZERS
  lrm_sync u_sync_core_up (
    .clk      (hclk),
    .rst_n    (1'b1),
    .data_in  (core_rst_n),
    .data_out (core_up)
  );

  lrm_sync u_sync_cfg_ack (
    .clk      (hclk),
    .rst_n    (1'b1),
    .data_in  (cfg_ack),
    .data_out (cfg_ack_synced)
  );

  lrm_sync u_sync_read_ack (
    .clk      (hclk),
    .rst_n    (1'b1),
    .data_in  (read_ack),
    .data_out (read_ack_synced)
  );

  // ADDRESS DECODE
  assign transfer = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign in_range = ahb_haddr[11:7] == 5'd0;
  assign word = ahb_haddr[6:2];
  assign core_register = in_range && (word == WORD_STATUS || word[4:3] == 2'b01 || word[4:1] == 4'b1000);
  assign writable = in_range && (word[4:1] == 4'b0001 || word[4:2] == 3'b001);

  // TRANSFER RESPONSE
  assign read_complete = core_wait_q && !core_write_q && read_req && read_ack_synced && !read_orphan_q;
  assign core_error = core_wait_q && !core_up && down_count_q == DOWN_LIMIT;

  always_ff @(posedge hclk) begin
    if (!ahb_rst_n) begin
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      write_q <= 1'b0;
      read_q <= 1'b0;
      core_wait_q <= 1'b0;
      core_done_q <= 1'b0;
      down_count_q <= 3'd0;
    end else if (core_wait_q) begin
      if (read_complete || (core_write_q && core_up)) begin
        hreadyout_q <= 1'b1;
        core_wait_q <= 1'b0;
        core_done_q <= !core_write_q;
      end else if (core_error) begin
        hresp_q <= 1'b1;
        core_wait_q <= 1'b0;
      end
      down_count_q <= core_up ? 3'd0 : down_count_q + 3'd1;
    end else if (!hreadyout_q) begin
      hreadyout_q <= 1'b1;
    end else begin
      hresp_q <= 1'b0;
      write_q <= 1'b0;
      read_q <= 1'b0;
      core_done_q <= 1'b0;
      down_count_q <= 3'd0;
      if (transfer) begin
        if (ahb_hsize != 3'd2) begin
          hreadyout_q <= 1'b0;
          hresp_q <= 1'b1;
        end else if (core_register && !(ahb_hwrite && core_up)) begin
          hreadyout_q <= 1'b0;
          core_wait_q <= 1'b1;
        end else if (ahb_hwrite) begin
          write_q <= writable;
        end else begin
          read_q <= in_range;
        end
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (transfer && hreadyout_q && !core_wait_q) begin
      write_word_q <= word;
      read_word_q <= word;
      core_index_q <= word;
      core_write_q <= ahb_hwrite;
    end
  end

  // RESPONSE OUTPUTS
  // The slave's own reset is released two to three cycles after the pin. In
  // that gap hreadyout is held low, so that a transfer issued in the first cycle
  // after hresetn rises waits instead of being lost. During the reset itself the
  // outputs follow the pin at once.
  assign ahb_hreadyout = !hresetn || (ahb_rst_n && hreadyout_q);
  assign ahb_hresp = hresetn && hresp_q;

  // READ HANDSHAKE
  // A request is never withdrawn once raised. When the core stays in reset the
  // transfer ends with ERROR, and the late acknowledge is then discarded.
  assign read_launch = core_wait_q && !core_write_q && core_up && !read_req && !read_ack_synced;

  always_ff @(posedge hclk) begin
    if (!ahb_rst_n) begin
      read_req <= 1'b0;
      read_orphan_q <= 1'b0;
    end else begin
      if (read_launch)
        read_req <= 1'b1;
      else if (read_req && read_ack_synced)
        read_req <= 1'b0;
      if (read_req && read_ack_synced)
        read_orphan_q <= 1'b0;
      else if (core_error && read_req)
        read_orphan_q <= 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (read_launch)
      read_index <= core_index_q;
    if (read_complete)
      core_data_q <= read_data;
  end

  // AHB REGISTERS
  assign write_config = write_q && (write_word_q == WORD_TIMEOUT || write_word_q[4:2] == 3'b001);
  assign write_inject = write_q && write_word_q == WORD_INJECT && ahb_hwdata[0];

  always_ff @(posedge hclk) begin
    if (!ahb_rst_n) begin
      timeout_q <= 16'd0;
      default_q <= '0;
      inject_q <= 18'd0;
    end else if (write_q) begin
      if (write_word_q == WORD_TIMEOUT)
        timeout_q <= ahb_hwdata[15:0];
      if (write_word_q == WORD_INJECT)
        inject_q <= {ahb_hwdata[22:16], ahb_hwdata[13:8], ahb_hwdata[5:1]};
      for (int n = 0; n < FIELDS; n++)
        if (write_word_q == 5'(4 + n))
          default_q[FIELD_W*n +: FIELD_W] <= ahb_hwdata[FIELD_W-1:0];
    end
  end

  // READ DATA
  always_comb begin
    register_value = 32'd0;
    case (read_word_q)
      WORD_ID:      register_value = ID_VALUE;
      WORD_TIMEOUT: register_value = {16'd0, timeout_q};
      WORD_INJECT:  register_value = {9'd0, inject_q[17:11], 2'd0, inject_q[10:5], 2'd0, inject_q[4:0], 1'b0};
      5'd4:         register_value = {8'd0, default_q[0 +: FIELD_W]};
      5'd5:         register_value = {8'd0, default_q[FIELD_W +: FIELD_W]};
      5'd6:         register_value = {8'd0, default_q[2*FIELD_W +: FIELD_W]};
      5'd7:         register_value = {8'd0, default_q[3*FIELD_W +: FIELD_W]};
      default:      register_value = 32'd0;
    endcase
  end

  assign ahb_hrdata = core_done_q ? core_data_q : (read_q ? register_value : 32'd0);

  // CONFIGURATION HANDSHAKE
  // The set is sent after the AHB reset and again every time the core leaves
  // reset. The first request waits a cycle after the AHB reset, so that the core
  // sees the AHB domain up before the set arrives.
  assign cfg_launch = cfg_started_q && core_up && !cfg_req && !cfg_ack_synced && (cfg_pending_q || inject_pending_q);

  always_ff @(posedge hclk) begin
    if (!ahb_rst_n) begin
      cfg_started_q <= 1'b0;
      cfg_pending_q <= 1'b1;
      inject_pending_q <= 1'b0;
      cfg_req <= 1'b0;
    end else begin
      cfg_started_q <= 1'b1;
      cfg_pending_q <= (cfg_pending_q && !cfg_launch) || write_config || !core_up;
      inject_pending_q <= core_up && ((inject_pending_q && !cfg_launch) || write_inject);
      if (cfg_launch)
        cfg_req <= 1'b1;
      else if (cfg_ack_synced)
        cfg_req <= 1'b0;
    end
  end

  // Held data, stable while the request is up
  always_ff @(posedge hclk) begin
    if (cfg_launch) begin
      cfg_timeout <= timeout_q;
      cfg_default <= default_q;
      cfg_inject <= inject_pending_q;
      cfg_inject_command <= inject_q;
    end
  end

endmodule
