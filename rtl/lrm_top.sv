// Top level of the lookup-result merge buffer: four banks, the hub and the shared control.
module lrm_top
  import lrm_pkg::*;
(
  // CLOCKS, RESETS AND TEST
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      hclk,
  input  logic                      hresetn,
  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  output logic [SCAN_CHAINS-1:0]    scan_out,

  // ADMIT
  input  logic                      adm_valid,
  input  logic [META_W-1:0]         adm_meta,
  input  logic [PORTS-1:0]          adm_mask,
  output logic                      adm_ready,
  output logic [TAG_W-1:0]          adm_tag,

  // RETURNS
  input  logic                      ret_em_valid,
  input  logic [TAG_W-1:0]          ret_em_tag,
  input  logic [1:0]                ret_em_prio,
  input  logic                      ret_em_upd0_valid,
  input  logic [1:0]                ret_em_upd0_field,
  input  logic [FIELD_W-1:0]        ret_em_upd0_data,
  input  logic                      ret_em_upd1_valid,
  input  logic [1:0]                ret_em_upd1_field,
  input  logic [FIELD_W-1:0]        ret_em_upd1_data,
  input  logic                      ret_em_engine_up,
  output logic                      ret_em_credit,
  output logic                      ret_em_block_up,

  input  logic                      ret_lpm_valid,
  input  logic [TAG_W-1:0]          ret_lpm_tag,
  input  logic [1:0]                ret_lpm_prio,
  input  logic                      ret_lpm_upd0_valid,
  input  logic [1:0]                ret_lpm_upd0_field,
  input  logic [FIELD_W-1:0]        ret_lpm_upd0_data,
  input  logic                      ret_lpm_upd1_valid,
  input  logic [1:0]                ret_lpm_upd1_field,
  input  logic [FIELD_W-1:0]        ret_lpm_upd1_data,
  input  logic                      ret_lpm_engine_up,
  output logic                      ret_lpm_credit,
  output logic                      ret_lpm_block_up,

  input  logic                      ret_tcam_valid,
  input  logic [TAG_W-1:0]          ret_tcam_tag,
  input  logic [1:0]                ret_tcam_prio,
  input  logic                      ret_tcam_upd0_valid,
  input  logic [1:0]                ret_tcam_upd0_field,
  input  logic [FIELD_W-1:0]        ret_tcam_upd0_data,
  input  logic                      ret_tcam_upd1_valid,
  input  logic [1:0]                ret_tcam_upd1_field,
  input  logic [FIELD_W-1:0]        ret_tcam_upd1_data,
  input  logic                      ret_tcam_engine_up,
  output logic                      ret_tcam_credit,
  output logic                      ret_tcam_block_up,

  // RELEASE
  output logic                      rel_valid,
  output logic [REC_DATA_W-1:0]     rel_data,
  output logic [REL_STATUS_W-1:0]   rel_status,
  output logic                      rel_block_up,
  input  logic                      rel_credit,
  input  logic                      rel_receiver_up,

  // AHB-LITE
  input  logic                      ahb_hsel,
  input  logic [11:0]               ahb_haddr,
  input  logic [1:0]                ahb_htrans,
  input  logic                      ahb_hwrite,
  input  logic [2:0]                ahb_hsize,
  input  logic [31:0]               ahb_hwdata,
  input  logic                      ahb_hready,
  output logic                      ahb_hreadyout,
  output logic                      ahb_hresp,
  output logic [31:0]               ahb_hrdata
);

  localparam int HUB_CHAIN0 = BANKS * BANK_CHAINS;
  localparam int TOP_CHAIN0 = HUB_CHAIN0 + HUB_CHAINS;

  // RESETS
  logic                          core_rst_n;
  logic                          core_rst_next_n;
  logic [4:0]                    partition_rst_n;
  logic                          ahb_rst_n;
  logic                          ahb_up;

  // CONFIGURATION
  logic                          cfg_req;
  logic                          cfg_ack;
  logic [15:0]                   held_timeout;
  logic [FIELDS*FIELD_W-1:0]     held_default;
  logic                          held_inject;
  logic [17:0]                   held_inject_command;
  logic                          configured;
  logic [15:0]                   cfg_timeout;
  logic [FIELDS*FIELD_W-1:0]     cfg_default;
  logic                          inject_pending;
  logic                          read_req;
  logic                          read_ack;
  logic [4:0]                    read_index;
  logic [31:0]                   read_data;

  // ADMISSION
  logic                          admit;
  logic                          admitted;
  logic [BANKS-1:0]              bc_valid;
  logic [BANKS-1:0][ENTRY_W-1:0]     bc_entry;     // one copy per bank
  logic [BANKS-1:0][PORTS-1:0]       bc_mask;
  logic [BANKS-1:0][META_CODE_W-1:0] bc_code;

  // BANK SIGNALS
  logic [BANKS-1:0]              bank_cg_en;
  logic [BANKS-1:0]              rl_valid;
  logic [BANKS-1:0][ENTRY_W-1:0] rl_entry;
  logic [BANKS-1:0][1:0]         rl_port;
  logic [BANKS-1:0][1:0]         rl_prio;
  logic [BANKS-1:0]              rl_upd0_valid;
  logic [BANKS-1:0][1:0]         rl_upd0_field;
  logic [BANKS-1:0][FIELD_W-1:0] rl_upd0_data;
  logic [BANKS-1:0]              rl_upd1_valid;
  logic [BANKS-1:0][1:0]         rl_upd1_field;
  logic [BANKS-1:0][FIELD_W-1:0] rl_upd1_data;
  logic [BANKS-1:0]              to_valid;
  logic [BANKS-1:0][ENTRY_W-1:0] to_entry;
  logic [BANKS-1:0]              rec_ready;
  logic [BANKS-1:0]              rec_take;
  logic [BANKS-1:0][REC_DATA_W-1:0]   rec_data;
  logic [BANKS-1:0][REC_STATUS_W-1:0] rec_status;
  logic [BANKS-1:0]              head_wait;
  logic [BANKS-1:0]              tail_parity;
  logic [BANKS-1:0]              free0;
  logic [BANKS-1:0]              free1;
  logic [BANKS-1:0]              quar0;
  logic [BANKS-1:0]              quar_free;
  logic [BANKS-1:0]              inj_valid;
  logic                          inj_kind;
  logic [1:0]                    inj_mem;
  logic [5:0]                    inj_bit_a;
  logic [5:0]                    inj_bit_b;
  logic                          inj_two;
  logic [BANKS-1:0]              inj_armed;
  logic [BANKS-1:0]              ev_meta_corr;
  logic [BANKS-1:0]              ev_meta_uncorr;
  logic [BANKS-1:0]              ev_res_corr;
  logic [BANKS-1:0]              ev_res_uncorr;
  logic [BANKS-1:0]              ev_late;
  logic [BANKS-1:0]              ev_proto;
  logic [BANKS-1:0]              busy;

  // HUB SIGNALS
  logic                          hub_cg_en;
  logic [REC_DATA_W-1:0]         west_rec_data;
  logic [REC_STATUS_W-1:0]       west_rec_status;
  logic                          west_sel;
  logic                          timeout_event;
  logic [3:0]                    links_up;
  logic [PORTS-1:0]              proto_event;
  logic                          in_flight_any;

  // RESET SYNCHRONIZATION
  lrm_top_reset u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .test_mode       (test_mode),
    .core_rst_n      (core_rst_n),
    .core_rst_next_n (core_rst_next_n),
    .partition_rst_n (partition_rst_n),
    .ahb_rst_n       (ahb_rst_n)
  );

  // AHB SLAVE
  lrm_top_ahb u_ahb (
    .hclk               (hclk),
    .ahb_rst_n          (ahb_rst_n),
    .hresetn            (hresetn),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .core_rst_n         (core_rst_n),
    .cfg_req            (cfg_req),
    .cfg_ack            (cfg_ack),
    .cfg_timeout        (held_timeout),
    .cfg_default        (held_default),
    .cfg_inject         (held_inject),
    .cfg_inject_command (held_inject_command),
    .read_req           (read_req),
    .read_ack           (read_ack),
    .read_index         (read_index),
    .read_data          (read_data)
  );

  // CORE CONFIGURATION
  lrm_top_config u_config (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .ahb_rst_n           (ahb_rst_n),
    .hresetn             (hresetn),
    .cfg_req             (cfg_req),
    .cfg_ack             (cfg_ack),
    .held_timeout        (held_timeout),
    .held_default        (held_default),
    .held_inject         (held_inject),
    .held_inject_command (held_inject_command),
    .ahb_up              (ahb_up),
    .configured          (configured),
    .cfg_timeout         (cfg_timeout),
    .cfg_default         (cfg_default),
    .inj_valid           (inj_valid),
    .inj_kind            (inj_kind),
    .inj_mem             (inj_mem),
    .inj_bit_a           (inj_bit_a),
    .inj_bit_b           (inj_bit_b),
    .inj_two             (inj_two),
    .inject_pending      (inject_pending)
  );

  // COUNTERS AND STATUS
  lrm_top_counters u_counters (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .ev_meta_corr   (ev_meta_corr),
    .ev_meta_uncorr (ev_meta_uncorr),
    .ev_res_corr    (ev_res_corr),
    .ev_res_uncorr  (ev_res_uncorr),
    .ev_late        (ev_late),
    .ev_proto       (ev_proto),
    .hub_proto      (proto_event),
    .admitted       (admitted),
    .rel_valid      (rel_valid),
    .configured     (configured),
    .links_up       (links_up),
    .inject_armed   ((|inj_armed) || inject_pending),
    .in_flight_any  (in_flight_any),
    .read_req       (read_req),
    .read_ack       (read_ack),
    .read_index     (read_index),
    .read_data      (read_data)
  );

  // TAG ALLOCATOR
  lrm_top_allocator u_allocator (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .core_rst_next_n (core_rst_next_n),
    .adm_valid       (adm_valid),
    .adm_ready       (adm_ready),
    .adm_tag         (adm_tag),
    .admit           (admit),
    .configured      (configured),
    .return_links_up (links_up[2:0]),
    .engine_up       ({ret_tcam_engine_up, ret_lpm_engine_up, ret_em_engine_up}),
    .tail_parity     (tail_parity),
    .free0           (free0),
    .free1           (free1),
    .quar0           (quar0),
    .quar_free       (quar_free),
    .timeout_event   (timeout_event),
    .cfg_timeout     (cfg_timeout)
  );

  // ADMISSION BROADCAST
  lrm_top_encoder u_encoder (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .admit      (admit),
    .adm_tag    (adm_tag),
    .adm_meta   (adm_meta),
    .adm_mask   (adm_mask),
    .admitted   (admitted),
    .bc_valid   (bc_valid),
    .bc_entry   (bc_entry),
    .bc_mask    (bc_mask),
    .bc_code    (bc_code)
  );

  // CLOCK GATE CONTROL
  lrm_top_clock_control u_clock_control (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .core_rst_next_n (core_rst_next_n),
    .ahb_up          (ahb_up),
    .ret_valid       ({ret_tcam_valid, ret_lpm_valid, ret_em_valid}),
    .rel_credit      (rel_credit),
    .link_pins       ({rel_receiver_up, ret_tcam_engine_up, ret_lpm_engine_up, ret_em_engine_up}),
    .links_up        (links_up),
    .rl_valid        (rl_valid),
    .to_valid        (to_valid),
    .rel_valid       (rel_valid),
    .admitted        (admitted),
    .bc_valid        (bc_valid),
    .inject_pending  (inject_pending),
    .quar_free       (quar_free),
    .busy            (busy),
    .in_flight_any   (in_flight_any),
    .bank_cg_en      (bank_cg_en),
    .hub_cg_en       (hub_cg_en)
  );

  // WEST PAIR RECORDS
  lrm_top_record_mux u_record_mux (
    .select       (west_sel),
    .bank0_data   (rec_data[0]),
    .bank0_status (rec_status[0]),
    .bank2_data   (rec_data[2]),
    .bank2_status (rec_status[2]),
    .west_data    (west_rec_data),
    .west_status  (west_rec_status)
  );

  // BANKS
  lrm_bank u_bank0 (
    .clk            (clk),
    .rst_n          (partition_rst_n[0]),
    .cg_en          (bank_cg_en[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[BANK_CHAINS*0 +: BANK_CHAINS]),
    .scan_out       (scan_out[BANK_CHAINS*0 +: BANK_CHAINS]),
    .bc_valid       (bc_valid[0]),
    .bc_entry       (bc_entry[0]),
    .bc_mask        (bc_mask[0]),
    .bc_code        (bc_code[0]),
    .rl_valid       (rl_valid[0]),
    .rl_entry       (rl_entry[0]),
    .rl_port        (rl_port[0]),
    .rl_prio        (rl_prio[0]),
    .rl_upd0_valid  (rl_upd0_valid[0]),
    .rl_upd0_field  (rl_upd0_field[0]),
    .rl_upd0_data   (rl_upd0_data[0]),
    .rl_upd1_valid  (rl_upd1_valid[0]),
    .rl_upd1_field  (rl_upd1_field[0]),
    .rl_upd1_data   (rl_upd1_data[0]),
    .to_valid       (to_valid[0]),
    .to_entry       (to_entry[0]),
    .rec_ready      (rec_ready[0]),
    .rec_take       (rec_take[0]),
    .rec_data       (rec_data[0]),
    .rec_status     (rec_status[0]),
    .head_wait      (head_wait[0]),
    .tail_parity    (tail_parity[0]),
    .free0          (free0[0]),
    .free1          (free1[0]),
    .quar0          (quar0[0]),
    .quar_free      (quar_free[0]),
    .inj_valid      (inj_valid[0]),
    .inj_kind       (inj_kind),
    .inj_mem        (inj_mem),
    .inj_bit_a      (inj_bit_a),
    .inj_bit_b      (inj_bit_b),
    .inj_two        (inj_two),
    .inj_armed      (inj_armed[0]),
    .ev_meta_corr   (ev_meta_corr[0]),
    .ev_meta_uncorr (ev_meta_uncorr[0]),
    .ev_res_corr    (ev_res_corr[0]),
    .ev_res_uncorr  (ev_res_uncorr[0]),
    .ev_late        (ev_late[0]),
    .ev_proto       (ev_proto[0]),
    .busy           (busy[0])
  );

  lrm_bank u_bank1 (
    .clk            (clk),
    .rst_n          (partition_rst_n[1]),
    .cg_en          (bank_cg_en[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[BANK_CHAINS*1 +: BANK_CHAINS]),
    .scan_out       (scan_out[BANK_CHAINS*1 +: BANK_CHAINS]),
    .bc_valid       (bc_valid[1]),
    .bc_entry       (bc_entry[1]),
    .bc_mask        (bc_mask[1]),
    .bc_code        (bc_code[1]),
    .rl_valid       (rl_valid[1]),
    .rl_entry       (rl_entry[1]),
    .rl_port        (rl_port[1]),
    .rl_prio        (rl_prio[1]),
    .rl_upd0_valid  (rl_upd0_valid[1]),
    .rl_upd0_field  (rl_upd0_field[1]),
    .rl_upd0_data   (rl_upd0_data[1]),
    .rl_upd1_valid  (rl_upd1_valid[1]),
    .rl_upd1_field  (rl_upd1_field[1]),
    .rl_upd1_data   (rl_upd1_data[1]),
    .to_valid       (to_valid[1]),
    .to_entry       (to_entry[1]),
    .rec_ready      (rec_ready[1]),
    .rec_take       (rec_take[1]),
    .rec_data       (rec_data[1]),
    .rec_status     (rec_status[1]),
    .head_wait      (head_wait[1]),
    .tail_parity    (tail_parity[1]),
    .free0          (free0[1]),
    .free1          (free1[1]),
    .quar0          (quar0[1]),
    .quar_free      (quar_free[1]),
    .inj_valid      (inj_valid[1]),
    .inj_kind       (inj_kind),
    .inj_mem        (inj_mem),
    .inj_bit_a      (inj_bit_a),
    .inj_bit_b      (inj_bit_b),
    .inj_two        (inj_two),
    .inj_armed      (inj_armed[1]),
    .ev_meta_corr   (ev_meta_corr[1]),
    .ev_meta_uncorr (ev_meta_uncorr[1]),
    .ev_res_corr    (ev_res_corr[1]),
    .ev_res_uncorr  (ev_res_uncorr[1]),
    .ev_late        (ev_late[1]),
    .ev_proto       (ev_proto[1]),
    .busy           (busy[1])
  );

  lrm_bank u_bank2 (
    .clk            (clk),
    .rst_n          (partition_rst_n[2]),
    .cg_en          (bank_cg_en[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[BANK_CHAINS*2 +: BANK_CHAINS]),
    .scan_out       (scan_out[BANK_CHAINS*2 +: BANK_CHAINS]),
    .bc_valid       (bc_valid[2]),
    .bc_entry       (bc_entry[2]),
    .bc_mask        (bc_mask[2]),
    .bc_code        (bc_code[2]),
    .rl_valid       (rl_valid[2]),
    .rl_entry       (rl_entry[2]),
    .rl_port        (rl_port[2]),
    .rl_prio        (rl_prio[2]),
    .rl_upd0_valid  (rl_upd0_valid[2]),
    .rl_upd0_field  (rl_upd0_field[2]),
    .rl_upd0_data   (rl_upd0_data[2]),
    .rl_upd1_valid  (rl_upd1_valid[2]),
    .rl_upd1_field  (rl_upd1_field[2]),
    .rl_upd1_data   (rl_upd1_data[2]),
    .to_valid       (to_valid[2]),
    .to_entry       (to_entry[2]),
    .rec_ready      (rec_ready[2]),
    .rec_take       (rec_take[2]),
    .rec_data       (rec_data[2]),
    .rec_status     (rec_status[2]),
    .head_wait      (head_wait[2]),
    .tail_parity    (tail_parity[2]),
    .free0          (free0[2]),
    .free1          (free1[2]),
    .quar0          (quar0[2]),
    .quar_free      (quar_free[2]),
    .inj_valid      (inj_valid[2]),
    .inj_kind       (inj_kind),
    .inj_mem        (inj_mem),
    .inj_bit_a      (inj_bit_a),
    .inj_bit_b      (inj_bit_b),
    .inj_two        (inj_two),
    .inj_armed      (inj_armed[2]),
    .ev_meta_corr   (ev_meta_corr[2]),
    .ev_meta_uncorr (ev_meta_uncorr[2]),
    .ev_res_corr    (ev_res_corr[2]),
    .ev_res_uncorr  (ev_res_uncorr[2]),
    .ev_late        (ev_late[2]),
    .ev_proto       (ev_proto[2]),
    .busy           (busy[2])
  );

  lrm_bank u_bank3 (
    .clk            (clk),
    .rst_n          (partition_rst_n[3]),
    .cg_en          (bank_cg_en[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[BANK_CHAINS*3 +: BANK_CHAINS]),
    .scan_out       (scan_out[BANK_CHAINS*3 +: BANK_CHAINS]),
    .bc_valid       (bc_valid[3]),
    .bc_entry       (bc_entry[3]),
    .bc_mask        (bc_mask[3]),
    .bc_code        (bc_code[3]),
    .rl_valid       (rl_valid[3]),
    .rl_entry       (rl_entry[3]),
    .rl_port        (rl_port[3]),
    .rl_prio        (rl_prio[3]),
    .rl_upd0_valid  (rl_upd0_valid[3]),
    .rl_upd0_field  (rl_upd0_field[3]),
    .rl_upd0_data   (rl_upd0_data[3]),
    .rl_upd1_valid  (rl_upd1_valid[3]),
    .rl_upd1_field  (rl_upd1_field[3]),
    .rl_upd1_data   (rl_upd1_data[3]),
    .to_valid       (to_valid[3]),
    .to_entry       (to_entry[3]),
    .rec_ready      (rec_ready[3]),
    .rec_take       (rec_take[3]),
    .rec_data       (rec_data[3]),
    .rec_status     (rec_status[3]),
    .head_wait      (head_wait[3]),
    .tail_parity    (tail_parity[3]),
    .free0          (free0[3]),
    .free1          (free1[3]),
    .quar0          (quar0[3]),
    .quar_free      (quar_free[3]),
    .inj_valid      (inj_valid[3]),
    .inj_kind       (inj_kind),
    .inj_mem        (inj_mem),
    .inj_bit_a      (inj_bit_a),
    .inj_bit_b      (inj_bit_b),
    .inj_two        (inj_two),
    .inj_armed      (inj_armed[3]),
    .ev_meta_corr   (ev_meta_corr[3]),
    .ev_meta_uncorr (ev_meta_uncorr[3]),
    .ev_res_corr    (ev_res_corr[3]),
    .ev_res_uncorr  (ev_res_uncorr[3]),
    .ev_late        (ev_late[3]),
    .ev_proto       (ev_proto[3]),
    .busy           (busy[3])
  );
  // HUB
  lrm_hub u_hub (
    .clk                   (clk),
    .rst_n                 (partition_rst_n[4]),
    .cg_en                 (hub_cg_en),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .scan_in               (scan_in[HUB_CHAIN0 +: HUB_CHAINS]),
    .scan_out              (scan_out[HUB_CHAIN0 +: HUB_CHAINS]),
    .ret_em_valid          (ret_em_valid),
    .ret_em_tag            (ret_em_tag),
    .ret_em_prio           (ret_em_prio),
    .ret_em_upd0_valid     (ret_em_upd0_valid),
    .ret_em_upd0_field     (ret_em_upd0_field),
    .ret_em_upd0_data      (ret_em_upd0_data),
    .ret_em_upd1_valid     (ret_em_upd1_valid),
    .ret_em_upd1_field     (ret_em_upd1_field),
    .ret_em_upd1_data      (ret_em_upd1_data),
    .ret_em_engine_up      (ret_em_engine_up),
    .ret_em_credit         (ret_em_credit),
    .ret_em_block_up       (ret_em_block_up),
    .ret_lpm_valid         (ret_lpm_valid),
    .ret_lpm_tag           (ret_lpm_tag),
    .ret_lpm_prio          (ret_lpm_prio),
    .ret_lpm_upd0_valid    (ret_lpm_upd0_valid),
    .ret_lpm_upd0_field    (ret_lpm_upd0_field),
    .ret_lpm_upd0_data     (ret_lpm_upd0_data),
    .ret_lpm_upd1_valid    (ret_lpm_upd1_valid),
    .ret_lpm_upd1_field    (ret_lpm_upd1_field),
    .ret_lpm_upd1_data     (ret_lpm_upd1_data),
    .ret_lpm_engine_up     (ret_lpm_engine_up),
    .ret_lpm_credit        (ret_lpm_credit),
    .ret_lpm_block_up      (ret_lpm_block_up),
    .ret_tcam_valid        (ret_tcam_valid),
    .ret_tcam_tag          (ret_tcam_tag),
    .ret_tcam_prio         (ret_tcam_prio),
    .ret_tcam_upd0_valid   (ret_tcam_upd0_valid),
    .ret_tcam_upd0_field   (ret_tcam_upd0_field),
    .ret_tcam_upd0_data    (ret_tcam_upd0_data),
    .ret_tcam_upd1_valid   (ret_tcam_upd1_valid),
    .ret_tcam_upd1_field   (ret_tcam_upd1_field),
    .ret_tcam_upd1_data    (ret_tcam_upd1_data),
    .ret_tcam_engine_up    (ret_tcam_engine_up),
    .ret_tcam_credit       (ret_tcam_credit),
    .ret_tcam_block_up     (ret_tcam_block_up),
    .rel_valid             (rel_valid),
    .rel_data              (rel_data),
    .rel_status            (rel_status),
    .rel_block_up          (rel_block_up),
    .rel_credit            (rel_credit),
    .rel_receiver_up       (rel_receiver_up),
    .bank0_rl_valid        (rl_valid[0]),
    .bank0_rl_entry        (rl_entry[0]),
    .bank0_rl_port         (rl_port[0]),
    .bank0_rl_prio         (rl_prio[0]),
    .bank0_rl_upd0_valid   (rl_upd0_valid[0]),
    .bank0_rl_upd0_field   (rl_upd0_field[0]),
    .bank0_rl_upd0_data    (rl_upd0_data[0]),
    .bank0_rl_upd1_valid   (rl_upd1_valid[0]),
    .bank0_rl_upd1_field   (rl_upd1_field[0]),
    .bank0_rl_upd1_data    (rl_upd1_data[0]),
    .bank0_to_valid        (to_valid[0]),
    .bank0_to_entry        (to_entry[0]),
    .bank0_rec_ready       (rec_ready[0]),
    .bank0_rec_take        (rec_take[0]),
    .bank0_head_wait       (head_wait[0]),
    .bank1_rl_valid        (rl_valid[1]),
    .bank1_rl_entry        (rl_entry[1]),
    .bank1_rl_port         (rl_port[1]),
    .bank1_rl_prio         (rl_prio[1]),
    .bank1_rl_upd0_valid   (rl_upd0_valid[1]),
    .bank1_rl_upd0_field   (rl_upd0_field[1]),
    .bank1_rl_upd0_data    (rl_upd0_data[1]),
    .bank1_rl_upd1_valid   (rl_upd1_valid[1]),
    .bank1_rl_upd1_field   (rl_upd1_field[1]),
    .bank1_rl_upd1_data    (rl_upd1_data[1]),
    .bank1_to_valid        (to_valid[1]),
    .bank1_to_entry        (to_entry[1]),
    .bank1_rec_ready       (rec_ready[1]),
    .bank1_rec_take        (rec_take[1]),
    .bank1_head_wait       (head_wait[1]),
    .bank1_rec_data        (rec_data[1]),
    .bank1_rec_status      (rec_status[1]),
    .bank2_rl_valid        (rl_valid[2]),
    .bank2_rl_entry        (rl_entry[2]),
    .bank2_rl_port         (rl_port[2]),
    .bank2_rl_prio         (rl_prio[2]),
    .bank2_rl_upd0_valid   (rl_upd0_valid[2]),
    .bank2_rl_upd0_field   (rl_upd0_field[2]),
    .bank2_rl_upd0_data    (rl_upd0_data[2]),
    .bank2_rl_upd1_valid   (rl_upd1_valid[2]),
    .bank2_rl_upd1_field   (rl_upd1_field[2]),
    .bank2_rl_upd1_data    (rl_upd1_data[2]),
    .bank2_to_valid        (to_valid[2]),
    .bank2_to_entry        (to_entry[2]),
    .bank2_rec_ready       (rec_ready[2]),
    .bank2_rec_take        (rec_take[2]),
    .bank2_head_wait       (head_wait[2]),
    .bank3_rl_valid        (rl_valid[3]),
    .bank3_rl_entry        (rl_entry[3]),
    .bank3_rl_port         (rl_port[3]),
    .bank3_rl_prio         (rl_prio[3]),
    .bank3_rl_upd0_valid   (rl_upd0_valid[3]),
    .bank3_rl_upd0_field   (rl_upd0_field[3]),
    .bank3_rl_upd0_data    (rl_upd0_data[3]),
    .bank3_rl_upd1_valid   (rl_upd1_valid[3]),
    .bank3_rl_upd1_field   (rl_upd1_field[3]),
    .bank3_rl_upd1_data    (rl_upd1_data[3]),
    .bank3_to_valid        (to_valid[3]),
    .bank3_to_entry        (to_entry[3]),
    .bank3_rec_ready       (rec_ready[3]),
    .bank3_rec_take        (rec_take[3]),
    .bank3_head_wait       (head_wait[3]),
    .bank3_rec_data        (rec_data[3]),
    .bank3_rec_status      (rec_status[3]),
    .west_rec_data         (west_rec_data),
    .west_rec_status       (west_rec_status),
    .west_sel              (west_sel),
    .cfg_timeout           (cfg_timeout),
    .cfg_default           (cfg_default),
    .timeout_event         (timeout_event),
    .links_up              (links_up),
    .proto_event           (proto_event)
  );

  // The top's own chains are stitched at synthesis
  assign scan_out[SCAN_CHAINS-1:TOP_CHAIN0] = '0;

endmodule
