`timescale 1ns/1ps

module reset_xcheck_tb;
  import lrm_pkg::*;

  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 600;
  localparam int READY_LIMIT = 400;
  localparam int RELEASE_LIMIT = 100;
  localparam int IDLE_CYCLES = 100;
  localparam logic [31:0] ID_VALUE = 32'h4C52_4D10;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  initial $timeformat(-9, 1, " ns", 0);

  always #0.5 clk = ~clk;
  always #1.0 hclk = ~hclk;

  // IDLE INPUTS
  logic                    adm_valid = 1'b0;
  logic [META_W-1:0]       adm_meta = '0;
  logic [PORTS-1:0]        adm_mask = '0;
  logic                    rel_credit = 1'b0;
  logic                    rel_receiver_up = 1'b1;
  logic                    ahb_hsel = 1'b0;
  logic [11:0]             ahb_haddr = '0;
  logic [1:0]              ahb_htrans = 2'b00;
  logic                    ahb_hwrite = 1'b0;
  logic [2:0]              ahb_hsize = 3'd2;
  logic [31:0]             ahb_hwdata = '0;
  logic                    ahb_hready = 1'b1;

  // OUTPUTS
  logic [SCAN_CHAINS-1:0]  scan_out;
  logic                    adm_ready;
  logic [TAG_W-1:0]        adm_tag;
  logic                    ret_em_credit, ret_lpm_credit, ret_tcam_credit;
  logic                    ret_em_block_up, ret_lpm_block_up, ret_tcam_block_up;
  logic                    rel_valid;
  logic [REC_DATA_W-1:0]   rel_data;
  logic [REL_STATUS_W-1:0] rel_status;
  logic                    rel_block_up;
  logic                    ahb_hreadyout;
  logic                    ahb_hresp;
  logic [31:0]             ahb_hrdata;

  lrm_top dut (
    .clk (clk), .rst_n (rst_n), .hclk (hclk), .hresetn (hresetn),
    .test_mode (1'b0), .scan_en (1'b0), .scan_in ('0), .scan_out (scan_out),
    .adm_valid (adm_valid), .adm_meta (adm_meta), .adm_mask (adm_mask),
    .adm_ready (adm_ready), .adm_tag (adm_tag),
    .ret_em_valid (1'b0), .ret_em_tag ('0), .ret_em_prio ('0),
    .ret_em_upd0_valid (1'b0), .ret_em_upd0_field ('0), .ret_em_upd0_data ('0),
    .ret_em_upd1_valid (1'b0), .ret_em_upd1_field ('0), .ret_em_upd1_data ('0),
    .ret_em_engine_up (1'b1), .ret_em_credit (ret_em_credit), .ret_em_block_up (ret_em_block_up),
    .ret_lpm_valid (1'b0), .ret_lpm_tag ('0), .ret_lpm_prio ('0),
    .ret_lpm_upd0_valid (1'b0), .ret_lpm_upd0_field ('0), .ret_lpm_upd0_data ('0),
    .ret_lpm_upd1_valid (1'b0), .ret_lpm_upd1_field ('0), .ret_lpm_upd1_data ('0),
    .ret_lpm_engine_up (1'b1), .ret_lpm_credit (ret_lpm_credit), .ret_lpm_block_up (ret_lpm_block_up),
    .ret_tcam_valid (1'b0), .ret_tcam_tag ('0), .ret_tcam_prio ('0),
    .ret_tcam_upd0_valid (1'b0), .ret_tcam_upd0_field ('0), .ret_tcam_upd0_data ('0),
    .ret_tcam_upd1_valid (1'b0), .ret_tcam_upd1_field ('0), .ret_tcam_upd1_data ('0),
    .ret_tcam_engine_up (1'b1), .ret_tcam_credit (ret_tcam_credit), .ret_tcam_block_up (ret_tcam_block_up),
    .rel_valid (rel_valid), .rel_data (rel_data), .rel_status (rel_status),
    .rel_block_up (rel_block_up), .rel_credit (rel_credit), .rel_receiver_up (rel_receiver_up),
    .ahb_hsel (ahb_hsel), .ahb_haddr (ahb_haddr), .ahb_htrans (ahb_htrans),
    .ahb_hwrite (ahb_hwrite), .ahb_hsize (ahb_hsize), .ahb_hwdata (ahb_hwdata),
    .ahb_hready (ahb_hready), .ahb_hreadyout (ahb_hreadyout), .ahb_hresp (ahb_hresp),
    .ahb_hrdata (ahb_hrdata)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t: %s", $realtime, message);
  endtask

  // RESETS
  initial begin
    repeat (RESET_CYCLES) @(posedge hclk);
    @(negedge hclk) hresetn = 1'b1;
  end

  // CORE OUTPUT CHECKS
  // Outputs are checked on the falling edge, half a cycle after they change.
  // Unknown bits are found with a reduction XOR, because $isunknown of a
  // concatenation can report known values as unknown in Icarus.
  int core_cycle = 0;
  int reset_end_cycle = 0;
  logic checking = 1'b0;

  always @(negedge clk) begin
    if (rst_n === 1'b1)
      checking = 1'b1;
    if (checking) begin
      core_cycle++;
      if ((^{adm_ready, adm_tag}) === 1'bx)
        fail($sformatf("adm_ready/adm_tag unknown: %b %b", adm_ready, adm_tag));
      if ((^{ret_em_credit, ret_lpm_credit, ret_tcam_credit}) === 1'bx)
        fail($sformatf("ret_*_credit unknown: %b%b%b", ret_em_credit, ret_lpm_credit, ret_tcam_credit));
      if ((^{ret_em_block_up, ret_lpm_block_up, ret_tcam_block_up}) === 1'bx)
        fail($sformatf("ret_*_block_up unknown: %b%b%b", ret_em_block_up, ret_lpm_block_up, ret_tcam_block_up));
      if ((^{rel_valid, rel_status, rel_block_up}) === 1'bx)
        fail($sformatf("rel_valid/rel_status/rel_block_up unknown: %b %b %b", rel_valid, rel_status, rel_block_up));
      if (rel_valid === 1'b1 && (^rel_data) === 1'bx)
        fail("rel_data unknown while rel_valid is high");
    end
  end

  // AHB OUTPUT CHECKS
  // Both outputs come straight from the pin during the AHB reset, so they are
  // checked from time zero.
  always @(negedge hclk) begin
    if ((^{ahb_hreadyout, ahb_hresp}) === 1'bx)
      fail($sformatf("ahb_hreadyout/ahb_hresp unknown: %b %b", ahb_hreadyout, ahb_hresp));
  end

  // RELEASE RECEIVER
  // Eight credits are granted once the block's link-up is seen, and one more
  // for every record taken.
  int receiver_credits = 8;

  always @(negedge clk) begin
    rel_credit <= 1'b0;
    if (rel_block_up !== 1'b1) begin
      receiver_credits = 8;
    end else begin
      if (rel_valid === 1'b1)
        receiver_credits++;
      if (receiver_credits > 0) begin
        rel_credit <= 1'b1;
        receiver_credits--;
      end
    end
  end

  // FIRST ADMISSION
  // A packet with no lookups is offered in the first cycle in which adm_ready
  // is high. It must get tag 0 and come out with its own metadata.
  int admissions = 0;

  task automatic admit_first(input string phase);
    int wait_cycles;
    int ready_cycles;
    logic [META_W-1:0] meta;
    logic [TAG_W-1:0] tag;

    wait_cycles = 0;
    @(negedge clk);
    while (adm_ready !== 1'b1 && wait_cycles < READY_LIMIT) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (adm_ready !== 1'b1) begin
      fail($sformatf("%s: adm_ready low for %0d cycles", phase, READY_LIMIT));
    end else begin
      ready_cycles = core_cycle - reset_end_cycle;
      meta = {7{32'hC0DE_0000 | admissions}};
      tag = adm_tag;
      adm_valid = 1'b1;
      adm_meta = meta;
      adm_mask = 3'b000;
      @(negedge clk);
      adm_valid = 1'b0;
      admissions++;
      if (tag !== '0)
        fail($sformatf("%s: first tag is %0d, not 0", phase, tag));

      wait_cycles = 0;
      while (rel_valid !== 1'b1 && wait_cycles < RELEASE_LIMIT) begin
        @(negedge clk);
        wait_cycles++;
      end
      if (rel_valid !== 1'b1) begin
        fail($sformatf("%s: tag %0d not released in %0d cycles", phase, tag, RELEASE_LIMIT));
      end else begin
        if (rel_status[8:0] !== tag)
          fail($sformatf("%s: released tag %0d, admitted %0d", phase, rel_status[8:0], tag));
        if (rel_status[18:9] !== '0)
          fail($sformatf("%s: release status flags %b, expected none", phase, rel_status[18:9]));
        if (rel_data[META_W-1:0] !== meta)
          fail($sformatf("%s: released metadata differs from the admitted one", phase));
        if (rel_data[REC_DATA_W-1:META_W] !== '0)
          fail($sformatf("%s: unwritten fields differ from the reset default action", phase));
        $display("%s: adm_ready high after %0d cycles, tag %0d released %0d cycles after admission",
                 phase, ready_cycles, tag, wait_cycles + 1);
      end
    end
  endtask

  // ID READ
  // One AHB read after both resets shows that ahb_hrdata comes out known.
  logic [31:0] id_read;
  logic id_done = 1'b0;

  initial begin
    wait (hresetn === 1'b1);
    repeat (8) @(posedge hclk);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = 12'h000;
    ahb_hwrite = 1'b0;
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1)
      @(posedge hclk);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1)
      @(posedge hclk);
    id_read = ahb_hrdata;
    if (ahb_hresp !== 1'b0 || id_read !== ID_VALUE)
      fail($sformatf("ID read gave %h with hresp %b", id_read, ahb_hresp));
    else
      $display("ID read %h", id_read);
    id_done = 1'b1;
  end

  // SEQUENCE
  // Power-on reset, then a core reset while the block is idle and its root
  // gates have closed. A gate that stays shut through the second reset leaves
  // stale head pointers in the partitions.
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    reset_end_cycle = core_cycle;
    admit_first("power-on reset");

    repeat (IDLE_CYCLES) @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    reset_end_cycle = core_cycle;
    admit_first("idle core reset");

    repeat (CHECK_CYCLES) @(negedge clk);
    if (!id_done)
      fail("ID read did not complete");
    $display("%0d cycles checked, %0d errors", core_cycle, errors);
    if (errors == 0)
      $display("RESET XCHECK PASS");
    else
      $display("RESET XCHECK FAIL");
    $finish;
  end

endmodule
