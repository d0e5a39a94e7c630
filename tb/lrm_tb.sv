module lrm_tb;

  // SIZES AND REGISTER MAP
  // The bench keeps its own copy of the sizes and of the ECC code, taken from the
  // interface, so that it also runs on a netlist and checks the RTL's package.
  localparam int D = 8;                     // return buffer entries per port
  localparam int TAGS = 512;
  localparam logic [31:0] ID_VALUE = 32'h4C52_4D10;
  localparam int RING = 1024;
  localparam int NONE = -1;

  // Link-ups rise in the twelfth cycle after rst_n is first sampled high (3 cycles to
  // leave reset, then 8), which is bench step R + 11 when rst_n is driven at step R.
  localparam int LINK_UP_STEP = 11;
  localparam int LINK_LOW_MIN = 8;          // partner link-up low at least this long
  localparam int QUARANTINE_EXTRA = 32;     // added to the quarantine interval
  localparam int FREE_SLACK = 16;           // entry freed by a release to adm_ready
  localparam int LATE_FREE_SLACK = 40;      // entry freed by a late return to adm_ready
  localparam int RETURN_AFTER = 8;          // earliest return after the admission cycle
  localparam int CAPTURE_LEAD = 30;         // hclk cycles from the aligned edge to the TIMEOUT write
  localparam int CAPTURE_FIRST = 14;        // first head offset from that edge
  localparam int ALT_OFFSETS = 16;          // admission offsets swept around an injection command
  localparam int MERGE_BOUND = TAGS - 7;    // last merge turn after admission, one admission per cycle
  localparam int WORKLOAD_LATENCY = 500;    // longest lookup latency of the workload
  localparam int WORKLOAD_BLOCK = 16;
  localparam int WORKLOAD_WARM = 640;       // admissions before the window
  localparam int WORKLOAD_WINDOW = 2000;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_TIMEOUT = 12'h008;
  localparam logic [11:0] REG_INJECT = 12'h00C;
  localparam logic [11:0] REG_DEFAULT = 12'h010;
  localparam logic [11:0] REG_ECC = 12'h020;
  localparam logic [11:0] REG_LATE = 12'h040;
  localparam logic [11:0] REG_PROTO = 12'h044;

  // packet states in the scoreboard
  localparam int P_ALLOC = 1;
  localparam int P_QUAR = 2;
  localparam int P_DONE = 3;
  localparam int P_GONE = 4;

  // return arrival classes
  localparam int LINK_UP = 0;
  localparam int LINK_DOWN = 1;
  localparam int LINK_RESET = 2;

  typedef struct packed {
    logic [8:0]  tag;
    logic [1:0]  prio;
    logic        u0v;
    logic [1:0]  u0f;
    logic [23:0] u0d;
    logic        u1v;
    logic [1:0]  u1f;
    logic [23:0] u1d;
  } ret_t;

  typedef struct packed {
    ret_t ret;
    int   ready;                 // first cycle at the pins
    bit   exact;                 // must be at the pins in exactly that cycle
    bit   bogus;                 // sent while the link is down, without a credit
  } lookup_t;

  typedef struct packed {
    logic [223:0] meta;
    logic [2:0]   mask;
    logic [2:0]   auto_mask;     // lookups that the engines answer on their own
  } offer_t;

  // DUT PORTS
  logic         clk;
  logic         hclk;
  logic         rst_n;
  logic         hresetn;
  logic         test_mode;
  logic         scan_en;
  logic [23:0]  scan_in;
  wire  [23:0]  scan_out;

  logic         adm_valid;
  logic [223:0] adm_meta;
  logic [2:0]   adm_mask;
  wire          adm_ready;
  wire  [8:0]   adm_tag;

  logic [2:0]        ret_valid;
  logic [2:0][8:0]   ret_tag;
  logic [2:0][1:0]   ret_prio;
  logic [2:0]        ret_upd0_valid;
  logic [2:0][1:0]   ret_upd0_field;
  logic [2:0][23:0]  ret_upd0_data;
  logic [2:0]        ret_upd1_valid;
  logic [2:0][1:0]   ret_upd1_field;
  logic [2:0][23:0]  ret_upd1_data;
  logic [2:0]        ret_engine_up;
  wire  [2:0]        ret_credit;
  wire  [2:0]        ret_block_up;

  wire          rel_valid;
  wire  [319:0] rel_data;
  wire  [18:0]  rel_status;
  wire          rel_block_up;
  logic         rel_credit;
  logic         rel_receiver_up;

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  wire          ahb_hready;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [31:0]  ahb_hrdata;

  // single slave on the bus, so HREADY is its own HREADYOUT
  assign ahb_hready = ahb_hreadyout;

  lrm_top dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .hclk                (hclk),
    .hresetn             (hresetn),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .adm_valid           (adm_valid),
    .adm_meta            (adm_meta),
    .adm_mask            (adm_mask),
    .adm_ready           (adm_ready),
    .adm_tag             (adm_tag),
    .ret_em_valid        (ret_valid[0]),
    .ret_em_tag          (ret_tag[0]),
    .ret_em_prio         (ret_prio[0]),
    .ret_em_upd0_valid   (ret_upd0_valid[0]),
    .ret_em_upd0_field   (ret_upd0_field[0]),
    .ret_em_upd0_data    (ret_upd0_data[0]),
    .ret_em_upd1_valid   (ret_upd1_valid[0]),
    .ret_em_upd1_field   (ret_upd1_field[0]),
    .ret_em_upd1_data    (ret_upd1_data[0]),
    .ret_em_engine_up    (ret_engine_up[0]),
    .ret_em_credit       (ret_credit[0]),
    .ret_em_block_up     (ret_block_up[0]),
    .ret_lpm_valid       (ret_valid[1]),
    .ret_lpm_tag         (ret_tag[1]),
    .ret_lpm_prio        (ret_prio[1]),
    .ret_lpm_upd0_valid  (ret_upd0_valid[1]),
    .ret_lpm_upd0_field  (ret_upd0_field[1]),
    .ret_lpm_upd0_data   (ret_upd0_data[1]),
    .ret_lpm_upd1_valid  (ret_upd1_valid[1]),
    .ret_lpm_upd1_field  (ret_upd1_field[1]),
    .ret_lpm_upd1_data   (ret_upd1_data[1]),
    .ret_lpm_engine_up   (ret_engine_up[1]),
    .ret_lpm_credit      (ret_credit[1]),
    .ret_lpm_block_up    (ret_block_up[1]),
    .ret_tcam_valid      (ret_valid[2]),
    .ret_tcam_tag        (ret_tag[2]),
    .ret_tcam_prio       (ret_prio[2]),
    .ret_tcam_upd0_valid (ret_upd0_valid[2]),
    .ret_tcam_upd0_field (ret_upd0_field[2]),
    .ret_tcam_upd0_data  (ret_upd0_data[2]),
    .ret_tcam_upd1_valid (ret_upd1_valid[2]),
    .ret_tcam_upd1_field (ret_upd1_field[2]),
    .ret_tcam_upd1_data  (ret_upd1_data[2]),
    .ret_tcam_engine_up  (ret_engine_up[2]),
    .ret_tcam_credit     (ret_credit[2]),
    .ret_tcam_block_up   (ret_block_up[2]),
    .rel_valid           (rel_valid),
    .rel_data            (rel_data),
    .rel_status          (rel_status),
    .rel_block_up        (rel_block_up),
    .rel_credit          (rel_credit),
    .rel_receiver_up     (rel_receiver_up),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .ahb_hrdata          (ahb_hrdata)
  );

  // RUN CONTROL
  string test_name;
  bit    trace;
  real   period_ns;
  real   hperiod_ns;
  real   drive_ns;
  real   hdrive_ns;
  real   hsample_ns;
  int    cycle;
  int    hcycle;
  real   clk_rise_ns;              // time of the last clk rising edge
  int    errors;
  int    watchdog;
  event  step_done;
  event  hstep_done;

  function automatic void fail(input string msg);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, msg);
  endfunction

  function automatic void note(input string msg);
    $display("NOTE cycle %0d: %s", cycle, msg);
  endfunction

  // RANDOM NUMBERS
  // A private xorshift generator keeps a run's stimulus a function of +seed alone.
  longint unsigned rng;

  function automatic int unsigned rand32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[31:0] ^ rng[63:32];
  endfunction

  function automatic int urange(input int lo, input int hi);
    if (hi < lo)
      fail($sformatf("bench: empty range %0d to %0d", lo, hi));
    return hi <= lo ? lo : lo + int'(rand32() % (hi - lo + 1));
  endfunction

  function automatic bit chance(input int percent);
    return int'(rand32() % 100) < percent;
  endfunction

  function automatic logic [223:0] rand_meta();
    logic [223:0] value;
    for (int i = 0; i < 7; i++)
      value[32*i +: 32] = rand32();
    return value;
  endfunction

  // CLOCKS
  initial begin
    clk = 1'b0;
    hclk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    // hclk runs 0.3% slow of twice clk, so the phase between the domains drifts
    hperiod_ns = 2.006 * period_ns;
    drive_ns = 0.2 * period_ns;
    hdrive_ns = 0.3 * period_ns;
    hsample_ns = 0.6 * period_ns;
  end

  initial begin
    #(0.001);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(0.37);
    forever #(hperiod_ns / 2.0) hclk = ~hclk;
  end

  // TEST KNOBS
  int lat_min;
  int lat_max;
  int pct_upd0;
  int pct_upd1;
  int pct_oldest;
  int rx_depth;
  int rx_drain_pct;
  int rx_delay;                  // output model stages in front of the receiver, a bad case only
  bit slot_mode;
  int slot_block;                // packets per engine permutation in slot mode
  int perm [3][256];
  int perm_block;
  bit flood [3];                 // a return in every cycle while the engine's link-up is low

  // CORE RESET AND LINK STATE
  bit core_reset_req;
  int core_assert_cycle;
  int core_release_cycle;
  bit core_discarded;
  bit engine_down_req [3];
  int engine_down_cycle [3];
  bit receiver_down_req;
  int receiver_down_cycle;
  event core_released;

  // ADMISSION SOURCE
  offer_t adm_q [$];
  offer_t offer;
  bit     offer_active;
  int     offer_since;
  int     adm_count;
  int     adm_enable_cycle;
  bit     adm_on_release;
  int     last_adm_cycle;
  logic [8:0] next_tag;

  // ENGINES
  lookup_t eng_pool [3][512];
  int      eng_n [3];
  int      eng_credits [3];
  int      eng_credit_pulses [3];
  int      credit_cycle [3];
  int      down_run;
  bit      creditless [3];          // returns without a credit from the link-up to the first pulse
  int      creditless_first [3];
  int      creditless_last [3];     // the one sent with the first pulse on the wire

  // RELEASE RECEIVER
  int rx_occ;
  int rx_granted;
  bit           rx_line_valid [8];
  logic [319:0] rx_line_data [8];
  logic [18:0]  rx_line_status [8];
  bit rx_seen_block_up;
  int rel_count;
  int no_credit_cycles;
  int rx_stray_cycle;            // a credit pulse in this cycle with the block's link-up low

  // TIMER CYCLES
  // tm_count holds, for each cycle, the number of cycles so far in which the head-of-line
  // timer counts, so that a record's expiry window is found in the timer's own cycles.
  // rel_link holds the release link as the hub's registered link-up has it.
  localparam int TM_RING = 1 << 17;
  int tm_total;
  int tm_count [TM_RING];
  bit tm_counts [TM_RING];
  bit rel_link [TM_RING];
  int drop_first;                // first cycle with the receiver low since the last record
  int take_drop;                 // the same before the last record, when the hub may have held it

  // SCOREBOARD
  logic [223:0]     pk_meta [RING];
  logic [2:0]       pk_mask [RING];
  logic [8:0]       pk_tag [RING];
  int               pk_state [RING];
  logic [2:0]       pk_wait [RING];
  logic [2:0]       pk_quar [RING];
  int               pk_adm [RING];
  int               pk_credit_base [RING];
  int               pk_done [RING];
  int               pk_merged [RING];      // last merge at one per cycle and bank, in pin cycles
  int               pk_rel [RING];
  bit               pk_timed_out [RING];
  int               pk_narr [RING];
  ret_t             pk_arr [RING][3];
  int               pk_arr_port [RING][3];
  int               pk_arr_cycle [RING][3];
  bit               pk_arr_flip_on [RING][3];
  logic [63:0]      pk_arr_flip [RING][3];
  int               pk_arr_flip_mem [RING][3];
  logic [3:0][62:0] pk_meta_flip [RING];
  logic [319:0]     pk_rel_data [RING];
  logic [18:0]      pk_rel_status [RING];
  int               owner [TAGS];
  int               pk_free [RING];        // cycle from which the entry may be issued again
  int               merge_slot [4];       // first free merge cycle of each bank
  int               adm_seq;
  int               rel_seq;
  int               q_interval;
  int               q_interval_hi;
  int               excuse_cycle;          // last cycle with a reason for adm_ready low
  int               hold_since;

  // expected counters
  int late_exact;
  int proto_exact;
  int proto_maybe;              // may or may not be counted as a protocol error
  int ecc_meta_corr [4];
  int ecc_meta_unc [4];
  int ecc_res_corr [4];
  int ecc_res_unc [4];

  // armed injections, as the scoreboard sees them
  bit          inj_meta_on;
  bit          inj_res_on;
  int          inj_bank;
  int          inj_mem;
  logic [63:0] inj_word;

  // a metadata injection that may land on either of two admissions to its bank
  bit          alt_mode;
  int          alt_bank;
  int          alt_mem;
  logic [63:0] alt_word;
  int          alt_hits;
  bit          pk_alt [RING];

  // CONFIGURATION EPOCHS
  // Each AHB change of TIMEOUT or the default actions opens an epoch. The core takes a
  // new set some cycles after the write, so both sets are accepted around the change.
  int          ep_count;
  int          ep_start [64];
  int          ep_end [64];
  logic [15:0] ep_timeout [64];
  logic [95:0] ep_default [64];

  // AHB register copies
  logic [15:0] sh_timeout;
  logic [95:0] sh_default;
  logic [31:0] sh_inject;
  bit          ahb_busy;
  bit          ahb_in_reset;
  int          ahb_reset_assert_cycle;
  int          ahb_release_cycle;

  // workload figures
  bit measuring;
  int missed_releases;
  int window_latency_max;        // admission to last return, packets completed in the window
  int window_merge_max;          // admission to the last return's turn in its bank's queue
  int window_in_flight_min;
  int window_in_flight_max;

  function automatic void epoch_add(input int start, input int previous_until, input logic [15:0] timeout_value,
                                    input logic [95:0] default_value);
    int e;
    if (ep_count > 0)
      ep_end[(ep_count - 1) % 64] = previous_until;
    e = ep_count % 64;
    ep_start[e] = start;
    ep_end[e] = 32'h7fffffff;
    ep_timeout[e] = timeout_value;
    ep_default[e] = default_value;
    ep_count++;
    if (trace)
      $display("TR EPOCH %0d %0d %0d %06h %06h %06h %06h", start, previous_until, timeout_value,
               default_value[23:0], default_value[47:24], default_value[71:48], default_value[95:72]);
  endfunction

  function automatic bit epoch_in(input int e, input int from, input int to);
    return e >= ep_count - 64 && ep_start[e % 64] <= to && ep_end[e % 64] >= from;
  endfunction

  // The timer counts in every cycle.
  function automatic bit timer_counts(input bit block_up, input bit receiver_before);
    return 1'b1;
  endfunction

  // Earliest and latest cycle of a time-out order for a head that began between cycles
  // `early` and `late`, scanned up to cycle `last`. An order is possible in a counted cycle
  // once the head has waited a nonzero TIMEOUT in force then, and certain once it has
  // waited every value in force then and none of them is zero. NONE when not reached.
  function automatic void expiry_window(input int early, input int late, input int last, output int expiry_lo,
                                        output int expiry_hi);
    int ep_first;
    int ep_last;
    int t_lo;
    int t_hi;
    bit t_zero;
    int waited;
    expiry_lo = NONE;
    expiry_hi = NONE;
    if (last - early >= TM_RING - 16 || early < 0)
      return;
    ep_first = ep_count;
    ep_last = -1;
    for (int e = (ep_count > 64 ? ep_count - 64 : 0); e < ep_count; e++)
      if (epoch_in(e, early, last)) begin
        if (e < ep_first)
          ep_first = e;
        ep_last = e;
      end
    for (int c = early + 1; c <= last && (expiry_lo == NONE || expiry_hi == NONE); c++) begin
      if (!tm_counts[c % TM_RING])
        continue;
      t_lo = 32'h7fffffff;
      t_hi = 0;
      t_zero = 1'b0;
      for (int e = ep_first; e <= ep_last; e++)
        if (ep_start[e % 64] <= c && ep_end[e % 64] >= c) begin
          if (ep_timeout[e % 64] == 0)
            t_zero = 1'b1;
          else if (int'(ep_timeout[e % 64]) < t_lo)
            t_lo = int'(ep_timeout[e % 64]);
          if (int'(ep_timeout[e % 64]) > t_hi)
            t_hi = int'(ep_timeout[e % 64]);
        end
      waited = tm_count[c % TM_RING] - tm_count[early % TM_RING];
      if (expiry_lo == NONE && t_lo != 32'h7fffffff && waited >= t_lo)
        expiry_lo = c;
      waited = tm_count[c % TM_RING] - tm_count[late % TM_RING];
      if (expiry_hi == NONE && c > late && !t_zero && t_hi > 0 && waited >= t_hi)
        expiry_hi = c;
    end
  endfunction

  // ECC CODE
  // Data bit j sits at the j-th code position from 3 that is not a power of two. The
  // check bits are then the exclusive OR of the positions of the data bits that are set.
  int pos56 [56];
  int pos24 [24];

  initial begin
    int position;
    position = 3;
    for (int j = 0; j < 56; j++) begin
      while ((position & (position - 1)) == 0)
        position++;
      pos56[j] = position;
      if (j < 24)
        pos24[j] = position;
      position++;
    end
  end

  function automatic logic [62:0] encode56(input logic [55:0] data);
    logic [5:0] check;
    check = '0;
    for (int j = 0; j < 56; j++)
      if (data[j])
        check = check ^ 6'(pos56[j]);
    return {^{check, data}, check, data};
  endfunction

  // {uncorrectable, corrected, data}
  function automatic logic [57:0] decode56(input logic [62:0] word);
    logic [55:0] data;
    logic [5:0] syndrome;
    data = word[55:0];
    syndrome = word[61:56];
    for (int j = 0; j < 56; j++)
      if (data[j])
        syndrome = syndrome ^ 6'(pos56[j]);
    if (!(^word))
      return {syndrome != 0, 1'b0, data};
    if (syndrome > 6'd62)
      return {1'b1, 1'b0, data};
    for (int j = 0; j < 56; j++)
      if (6'(pos56[j]) == syndrome)
        data[j] = ~data[j];
    return {1'b0, 1'b1, data};
  endfunction

  function automatic logic [29:0] encode24(input logic [23:0] data);
    logic [4:0] check;
    check = '0;
    for (int j = 0; j < 24; j++)
      if (data[j])
        check = check ^ 5'(pos24[j]);
    return {^{check, data}, check, data};
  endfunction

  function automatic logic [25:0] decode24(input logic [29:0] word);
    logic [23:0] data;
    logic [4:0] syndrome;
    data = word[23:0];
    syndrome = word[28:24];
    for (int j = 0; j < 24; j++)
      if (data[j])
        syndrome = syndrome ^ 5'(pos24[j]);
    if (!(^word))
      return {syndrome != 0, 1'b0, data};
    if (syndrome > 5'd29)
      return {1'b1, 1'b0, data};
    for (int j = 0; j < 24; j++)
      if (5'(pos24[j]) == syndrome)
        data[j] = ~data[j];
    return {1'b0, 1'b1, data};
  endfunction

  // MERGE MODEL
  function automatic logic [3:0] merge_one(input ret_t r, inout logic [3:0] fv, inout logic [7:0] fp,
                                           inout logic [95:0] fd, inout logic [119:0] ff);
    logic [3:0] old_valid;
    logic [7:0] old_prio;
    logic       second;
    logic [3:0] written;
    old_valid = fv;
    old_prio = fp;
    written = 4'b0;
    second = r.u1v && !(r.u0v && r.u1f == r.u0f);
    if (r.u0v && (!old_valid[r.u0f] || r.prio > old_prio[2*r.u0f +: 2])) begin
      fv[r.u0f] = 1'b1;
      fp[2*r.u0f +: 2] = r.prio;
      fd[24*r.u0f +: 24] = r.u0d;
      ff[30*r.u0f +: 30] = '0;
      written[r.u0f] = 1'b1;
    end
    if (second && (!old_valid[r.u1f] || r.prio > old_prio[2*r.u1f +: 2])) begin
      fv[r.u1f] = 1'b1;
      fp[2*r.u1f +: 2] = r.prio;
      fd[24*r.u1f +: 24] = r.u1d;
      ff[30*r.u1f +: 30] = '0;
      written[r.u1f] = 1'b1;
    end
    return written;
  endfunction

  function automatic void merge_prefix(input int slot, input int count, output logic [3:0] fv,
                                       output logic [95:0] fd, output logic [119:0] ff);
    logic [7:0] fp;
    logic [3:0] written;
    fv = '0;
    fp = '0;
    fd = '0;
    ff = '0;
    for (int k = 0; k < count; k++) begin
      written = merge_one(pk_arr[slot][k], fv, fp, fd, ff);
      if (pk_arr_flip_on[slot][k])
        for (int f = 0; f < 4; f++)
          if (written[f] && f / 2 == pk_arr_flip_mem[slot][k])
            ff[30*f +: 30] = pk_arr_flip[slot][k][30*(f%2) +: 30];
    end
  endfunction

  // SCOREBOARD: ADMISSION
  function automatic void model_admit(input logic [8:0] tag, input offer_t o);
    int slot;
    int previous;
    int wait_lo;
    int wait_hi;
    slot = adm_seq % RING;
    if (tag !== next_tag)
      fail($sformatf("admitted with tag %0d, expected %0d", tag, next_tag));
    next_tag = tag + 9'd1;

    previous = owner[tag];
    if (previous != NONE) begin
      if (pk_state[previous % RING] == P_ALLOC && pk_wait[previous % RING] != 0)
        fail($sformatf("tag %0d issued again while its packet waits for lookups %b", tag, pk_wait[previous % RING]));
      if (pk_state[previous % RING] == P_QUAR) begin
        // allocator waited on a quarantined entry
        wait_lo = pk_rel[previous % RING] - 12;
        if (last_adm_cycle > wait_lo)
          wait_lo = last_adm_cycle;
        wait_hi = pk_rel[previous % RING];
        if (last_adm_cycle + 2 > wait_hi)
          wait_hi = last_adm_cycle + 2;
        if (cycle < wait_lo + q_interval + QUARANTINE_EXTRA - 2)
          fail($sformatf("tag %0d reissued %0d cycles into its quarantine wait, interval %0d plus %0d",
                         tag, cycle - wait_lo, q_interval, QUARANTINE_EXTRA));
        if (offer_since <= wait_hi && cycle > wait_hi + q_interval_hi + QUARANTINE_EXTRA + 24)
          fail($sformatf("tag %0d reissued %0d cycles after its quarantine wait began, interval %0d plus %0d",
                         tag, cycle - wait_hi, q_interval_hi, QUARANTINE_EXTRA));
        pk_state[previous % RING] = P_DONE;
      end
    end

    pk_meta[slot] = o.meta;
    pk_mask[slot] = o.mask;
    pk_tag[slot] = tag;
    pk_state[slot] = P_ALLOC;
    pk_wait[slot] = o.mask;
    pk_quar[slot] = '0;
    pk_adm[slot] = cycle;
    pk_credit_base[slot] = no_credit_cycles;
    pk_done[slot] = o.mask == 0 ? cycle : NONE;
    pk_merged[slot] = cycle;
    pk_rel[slot] = NONE;
    pk_free[slot] = NONE;
    pk_timed_out[slot] = 1'b0;
    pk_narr[slot] = 0;
    pk_meta_flip[slot] = '0;
    pk_alt[slot] = alt_mode && int'(tag[1:0]) == alt_bank;
    if (inj_meta_on && int'(tag[1:0]) == inj_bank) begin
      pk_meta_flip[slot][inj_mem] = inj_word[62:0];
      inj_meta_on = 1'b0;
    end
    owner[tag] = adm_seq;
    if (trace)
      $display("TR ADM %0d %0d %0d %0d %056h", cycle, adm_seq, tag, o.mask, o.meta);
    adm_seq++;
    adm_count++;
    last_adm_cycle = cycle;

    // In slot mode each engine answers the packets of a block of slot_block cycles in its
    // own random order, one per cycle, so the order is random but no engine falls behind.
    if (slot_mode && cycle / slot_block != perm_block) begin
      perm_block = cycle / slot_block;
      for (int p = 0; p < 3; p++) begin
        for (int i = 0; i < slot_block; i++)
          perm[p][i] = i;
        for (int i = slot_block - 1; i > 0; i--) begin
          int j;
          int swap;
          j = urange(0, i);
          swap = perm[p][i];
          perm[p][i] = perm[p][j];
          perm[p][j] = swap;
        end
      end
    end
    for (int p = 0; p < 3; p++)
      if (o.mask[p] && o.auto_mask[p] && ret_engine_up[p] && !engine_down_req[p])
        eng_push(p, make_lookup(tag, slot_mode ? slot_block * (cycle / slot_block) + lat_min +
                                                 perm[p][cycle % slot_block]
                                               : cycle + urange(lat_min, lat_max)));
  endfunction

  function automatic lookup_t make_lookup(input logic [8:0] tag, input int ready);
    lookup_t l;
    l.ret.tag = tag;
    l.ret.prio = 2'(rand32());
    l.ret.u0v = chance(pct_upd0);
    l.ret.u0f = 2'(rand32());
    l.ret.u0d = 24'(rand32());
    l.ret.u1v = chance(pct_upd1);
    l.ret.u1f = 2'(rand32());
    l.ret.u1d = 24'(rand32());
    l.ready = ready;
    l.exact = 1'b0;
    l.bogus = 1'b0;
    return l;
  endfunction

  // A return may reach the pins no earlier than 8 cycles after its packet's admission.
  function automatic void eng_push(input int port, input lookup_t l);
    int seq;
    seq = owner[l.ret.tag];
    if (!l.bogus && seq != NONE && pk_state[seq % RING] == P_ALLOC && l.ready < pk_adm[seq % RING] + RETURN_AFTER) begin
      if (l.exact)
        fail($sformatf("bench: return for tag %0d planned %0d cycles after its admission", l.ret.tag,
                       l.ready - pk_adm[seq % RING]));
      l.ready = pk_adm[seq % RING] + RETURN_AFTER;
    end
    if (eng_n[port] == 512)
      fail($sformatf("bench: engine %0d holds 512 lookups", port));
    else begin
      eng_pool[port][eng_n[port]] = l;
      eng_n[port]++;
    end
  endfunction

  function automatic void eng_delete(input int port, input int index);
    for (int i = index; i < eng_n[port] - 1; i++)
      eng_pool[port][i] = eng_pool[port][i + 1];
    eng_n[port]--;
  endfunction

  // SCOREBOARD: RETURNS
  function automatic void model_return(input int port, input ret_t r, input int link);
    int seq;
    int slot;
    int bank;
    int merge_at;
    int k;
    logic [3:0] fv;
    logic [95:0] fd;
    logic [119:0] ff;
    logic [7:0] fp;
    logic [3:0] written;
    if (trace)
      $display("TR RET %0d %0d %0d %0d %0d %0d %06h %0d %0d %06h %0d", cycle, port, r.tag, r.prio,
               r.u0v, r.u0f, r.u0d, r.u1v, r.u1f, r.u1d, link);
    if (link == LINK_RESET) begin
      proto_maybe++;
      return;
    end
    if (link == LINK_DOWN) begin
      proto_exact++;
      return;
    end
    // each bank merges one return per cycle in pin order, same-cycle returns in port order
    bank = int'(r.tag[1:0]);
    merge_at = merge_slot[bank] > cycle ? merge_slot[bank] : cycle;
    merge_slot[bank] = merge_at + 1;
    seq = owner[r.tag];
    if (seq == NONE) begin
      proto_exact++;
      return;
    end
    slot = seq % RING;
    case (pk_state[slot])
      P_ALLOC: begin
        if (!pk_wait[slot][port]) begin
          proto_exact++;
          return;
        end
        k = pk_narr[slot];
        pk_arr[slot][k] = r;
        pk_arr_port[slot][k] = port;
        pk_arr_cycle[slot][k] = cycle;
        pk_arr_flip_on[slot][k] = 1'b0;
        // an armed result injection lands on the first merge that writes its memory
        if (inj_res_on && int'(r.tag[1:0]) == inj_bank) begin
          fv = '0;
          fp = '0;
          fd = '0;
          ff = '0;
          for (int j = 0; j < k; j++)
            void'(merge_one(pk_arr[slot][j], fv, fp, fd, ff));
          written = merge_one(r, fv, fp, fd, ff);
          if (written[2*inj_mem] || written[2*inj_mem + 1]) begin
            pk_arr_flip_on[slot][k] = 1'b1;
            pk_arr_flip[slot][k] = inj_word;
            pk_arr_flip_mem[slot][k] = inj_mem;
            inj_res_on = 1'b0;
          end
        end
        pk_narr[slot] = k + 1;
        pk_wait[slot][port] = 1'b0;
        if (merge_at > pk_merged[slot])
          pk_merged[slot] = merge_at;
        if (pk_wait[slot] == 0) begin
          pk_done[slot] = cycle;
          if (measuring && cycle - pk_adm[slot] > window_latency_max)
            window_latency_max = cycle - pk_adm[slot];
          if (measuring && pk_merged[slot] - pk_adm[slot] > window_merge_max)
            window_merge_max = pk_merged[slot] - pk_adm[slot];
        end
      end
      P_QUAR: begin
        if (pk_quar[slot][port]) begin
          late_exact++;
          pk_quar[slot][port] = 1'b0;
          if (pk_quar[slot] == 0) begin
            pk_state[slot] = P_DONE;
            pk_free[slot] = cycle + LATE_FREE_SLACK - FREE_SLACK;
          end
        end else
          proto_exact++;
      end
      default: proto_exact++;
    endcase
  endfunction

  // SCOREBOARD: RECORDS
  function automatic void check_record(input logic [319:0] data, input logic [18:0] status);
    int slot;
    int seq;
    int merged_count;
    int bank;
    int hlo;
    int hhi;
    int complete_at;
    int first_unmerged;
    int prev_take;
    int expiry_lo;
    int expiry_hi;
    int timeout_value;
    int timeout_lo;
    int timeout_hi;
    bit found;
    logic [2:0] pending;
    logic [2:0] merged;
    logic [2:0] seen;
    logic [3:0] fv;
    logic [95:0] fd;
    logic [119:0] ff;
    logic [57:0] meta_dec;
    logic [25:0] field_dec;
    logic [223:0] exp_meta;
    logic [95:0] exp_fields;
    bit corr;
    bit unc;
    bit meta_corr;
    bit meta_unc;
    bit res_corr;
    bit res_unc;
    bit default_ok;

    if (trace)
      $display("TR REL %0d %05h %080h", cycle, status, data);
    if (rel_seq == adm_seq) begin
      fail($sformatf("record for tag %0d with no packet outstanding", status[8:0]));
      return;
    end
    seq = rel_seq;
    slot = seq % RING;
    rel_seq++;
    rel_count++;
    bank = int'(pk_tag[slot][1:0]);
    pk_rel[slot] = cycle;
    pk_rel_data[slot] = data;
    pk_rel_status[slot] = status;
    pk_timed_out[slot] = status[9];

    if (status[8:0] !== pk_tag[slot]) begin
      fail($sformatf("record for tag %0d, expected tag %0d (order)", status[8:0], pk_tag[slot]));
      return;
    end

    // lookups merged or pending, never both and never neither
    pending = status[12:10];
    merged = pk_mask[slot] & ~pending;
    if ((pending & ~pk_mask[slot]) != 0)
      fail($sformatf("tag %0d pending %b outside its mask %b", pk_tag[slot], pending, pk_mask[slot]));
    if (!status[9] && pending != 0)
      fail($sformatf("tag %0d released without time-out with lookups %b pending", pk_tag[slot], pending));
    found = 1'b0;
    merged_count = 0;
    seen = '0;
    for (int j = 0; j <= pk_narr[slot]; j++) begin
      if (!found && seen == merged) begin
        found = 1'b1;
        merged_count = j;
      end
      if (j < pk_narr[slot])
        seen[pk_arr_port[slot][j]] = 1'b1;
    end
    if (!found) begin
      fail($sformatf("tag %0d merged set %b is not the first returns in arrival order (arrived %b)",
                     pk_tag[slot], merged, seen));
      merged_count = 0;
    end
    if (!status[9] && pk_wait[slot] != 0)
      fail($sformatf("tag %0d released complete before lookups %b reached the pins", pk_tag[slot], pk_wait[slot]));

    // expected fields and metadata
    merge_prefix(slot, merged_count, fv, fd, ff);
    if (status[16:13] !== fv)
      fail($sformatf("tag %0d field valid %b, expected %b", pk_tag[slot], status[16:13], fv));

    if (pk_alt[slot] && status[18:17] != 2'b00) begin
      pk_meta_flip[slot][alt_mem] = alt_word[62:0];
      alt_hits++;
    end
    meta_corr = 1'b0;
    meta_unc = 1'b0;
    for (int q = 0; q < 4; q++) begin
      meta_dec = decode56(encode56(pk_meta[slot][56*q +: 56]) ^ pk_meta_flip[slot][q]);
      exp_meta[56*q +: 56] = meta_dec[55:0];
      meta_corr = meta_corr | meta_dec[56];
      meta_unc = meta_unc | meta_dec[57];
    end
    if (data[223:0] !== exp_meta)
      fail($sformatf("tag %0d metadata %056h, expected %056h", pk_tag[slot], data[223:0], exp_meta));

    res_corr = 1'b0;
    res_unc = 1'b0;
    for (int f = 0; f < 4; f++) begin
      if (fv[f]) begin
        field_dec = decode24(encode24(fd[24*f +: 24]) ^ ff[30*f +: 30]);
        res_corr = res_corr | field_dec[24];
        res_unc = res_unc | field_dec[25];
        if (data[224 + 24*f +: 24] !== field_dec[23:0])
          fail($sformatf("tag %0d field %0d = %06h, expected %06h", pk_tag[slot], f,
                         data[224 + 24*f +: 24], field_dec[23:0]));
      end else begin
        default_ok = 1'b0;
        for (int e = 0; e < ep_count; e++)
          if (epoch_in(e, cycle - 16, cycle) && data[224 + 24*f +: 24] === ep_default[e % 64][24*f +: 24])
            default_ok = 1'b1;
        if (!default_ok)
          fail($sformatf("tag %0d unwritten field %0d = %06h, not a default action in force", pk_tag[slot], f,
                         data[224 + 24*f +: 24]));
      end
    end
    corr = meta_corr | res_corr;
    unc = meta_unc | res_unc;
    if (status[17] !== corr || status[18] !== unc)
      fail($sformatf("tag %0d ECC flags corrected %b uncorrectable %b, expected %b %b", pk_tag[slot],
                     status[17], status[18], corr, unc));
    if (meta_corr)
      ecc_meta_corr[bank]++;
    if (meta_unc)
      ecc_meta_unc[bank]++;
    if (res_corr)
      ecc_res_corr[bank]++;
    if (res_unc)
      ecc_res_unc[bank]++;

    // time-out window
    // The head changes when the hub takes the record before, two cycles ahead of it at the
    // pins, or, if the receiver dropped its link-up meanwhile, in the cycle before the drop,
    // since a record taken then waits in the output register.
    hlo = pk_adm[slot];
    hhi = pk_adm[slot] + 6;
    if (seq > 0 && pk_rel[(seq - 1) % RING] != NONE && pk_state[(seq - 1) % RING] != P_GONE) begin
      prev_take = pk_rel[(seq - 1) % RING] - 2;
      if (take_drop != NONE && take_drop - 1 < prev_take)
        prev_take = take_drop - 1;
      if (prev_take > hlo)
        hlo = prev_take;
      if (pk_rel[(seq - 1) % RING] > hhi)
        hhi = pk_rel[(seq - 1) % RING];
    end
    take_drop = drop_first;
    drop_first = NONE;
    timeout_lo = 32'h7fffffff;
    timeout_hi = 0;
    for (int e = 0; e < ep_count; e++)
      if (epoch_in(e, hlo - 48, cycle)) begin
        timeout_value = int'(ep_timeout[e % 64]);
        if (timeout_value > 0 && timeout_value < timeout_lo)
          timeout_lo = timeout_value;
        if (timeout_value > timeout_hi)
          timeout_hi = timeout_value;
      end
    complete_at = pk_done[slot] == NONE ? 32'h7fffffff : pk_done[slot];
    first_unmerged = merged_count < pk_narr[slot] ? pk_arr_cycle[slot][merged_count] : 32'h7fffffff;
    expiry_window(hlo, hhi, cycle, expiry_lo, expiry_hi);
    if (status[9]) begin
      if (expiry_lo == NONE)
        fail($sformatf("tag %0d timed out %0d cycles after it became the head, before any TIMEOUT in force",
                       pk_tag[slot], cycle - hlo));
      else begin
        if (complete_at < expiry_lo - 8)
          fail($sformatf("tag %0d timed out although complete at the pins %0d cycles before expiry",
                         pk_tag[slot], expiry_lo - complete_at));
        if (first_unmerged < expiry_lo - 8)
          fail($sformatf("tag %0d dropped a return that reached the pins %0d cycles before expiry",
                         pk_tag[slot], expiry_lo - first_unmerged));
      end
      if (expiry_hi != NONE && tm_count[cycle % TM_RING] - tm_count[expiry_hi % TM_RING] >
                               12 + no_credit_cycles - pk_credit_base[slot])
        fail($sformatf("tag %0d timed-out record left %0d timer cycles after its latest expiry", pk_tag[slot],
                       tm_count[cycle % TM_RING] - tm_count[expiry_hi % TM_RING]));
    end else if (expiry_hi != NONE && complete_at > expiry_hi + 4)
      fail($sformatf("tag %0d not timed out although incomplete until %0d cycles after expiry",
                     pk_tag[slot], complete_at - expiry_hi));

    // returns at the pins that were not merged are late
    // The quarantine interval is the largest TIMEOUT that caused a time-out. Around a
    // change of TIMEOUT either value may have been in force.
    pk_free[slot] = cycle;
    if (status[9]) begin
      if (timeout_lo != 32'h7fffffff && timeout_lo > q_interval)
        q_interval = timeout_lo;
      if (timeout_hi > q_interval_hi)
        q_interval_hi = timeout_hi;
      late_exact += pk_narr[slot] - merged_count;
      if (pk_narr[slot] > merged_count && pk_arr_cycle[slot][pk_narr[slot] - 1] + LATE_FREE_SLACK - FREE_SLACK > cycle)
        pk_free[slot] = pk_arr_cycle[slot][pk_narr[slot] - 1] + LATE_FREE_SLACK - FREE_SLACK;
      pk_quar[slot] = pending & pk_wait[slot];
      pk_state[slot] = pk_quar[slot] != 0 ? P_QUAR : P_DONE;
    end else
      pk_state[slot] = P_DONE;
  endfunction

  // CORE RESET DISCARD
  function automatic void core_discard();
    for (int s = rel_seq; s < adm_seq; s++)
      pk_state[s % RING] = P_GONE;
    for (int s = (adm_seq > RING ? adm_seq - RING : 0); s < adm_seq; s++)
      if (pk_state[s % RING] == P_QUAR)
        pk_state[s % RING] = P_GONE;
    rel_seq = adm_seq;
    for (int t = 0; t < TAGS; t++)
      owner[t] = NONE;
    next_tag = '0;
    late_exact = 0;
    proto_exact = 0;
    proto_maybe = 0;
    for (int b = 0; b < 4; b++) begin
      ecc_meta_corr[b] = 0;
      ecc_meta_unc[b] = 0;
      ecc_res_corr[b] = 0;
      ecc_res_unc[b] = 0;
    end
    q_interval = 0;
    q_interval_hi = 0;
    inj_meta_on = 1'b0;
    inj_res_on = 1'b0;
    core_discarded = 1'b1;
    if (trace)
      $display("TR RESET %0d", cycle);
  endfunction

  // CLOCK STEP
  // Every core cycle the bench samples the outputs and drives the inputs a fifth of a
  // period after the rising edge, so values seen here are those of the current cycle.
  task automatic clk_step();
    bit s_ready;
    logic [8:0] s_tag;
    bit s_rel_valid;
    logic [319:0] s_rel_data;
    logic [18:0] s_rel_status;
    bit s_rel_up;
    bit up_expected;
    int previous;
    int free_at;
    logic [2:0] s_credit;
    logic [2:0] s_block_up;
    bit in_reset;
    bit discard_due;
    bit settled;
    int pick;
    int best;
    lookup_t l;
    bit send;
    int link;

    cycle++;
    if (errors >= 20) begin
      $display("BENCH FAIL %0d errors in %s", errors, test_name);
      $finish;
      return;
    end
    if (cycle > watchdog) begin
      fail($sformatf("watchdog at cycle %0d", cycle));
      $display("BENCH FAIL watchdog");
      $finish;
      return;
    end

    // core reset pin
    if (core_reset_req && rst_n) begin
      rst_n = 1'b0;
      core_assert_cycle = cycle;
      core_discarded = 1'b0;
    end else if (!core_reset_req && !rst_n) begin
      rst_n = 1'b1;
      core_release_cycle = cycle;
      if (adm_on_release) begin
        adm_enable_cycle = cycle;
        adm_on_release = 1'b0;
      end
      -> core_released;
    end
    in_reset = !rst_n;
    // packets admitted before the reset are dropped once it is 4 cycles long, after this
    // cycle's records and admission
    discard_due = in_reset && !core_discarded && cycle >= core_assert_cycle + 3;
    settled = cycle > core_release_cycle + 16 && rst_n;

    // outputs are judged once the first reset has acted, since a netlist starts random
    if (cycle < 5)
      return;

    s_ready = adm_ready;
    s_tag = adm_tag;
    for (int i = 7; i > 0; i--) begin
      rx_line_valid[i] = rx_line_valid[i - 1];
      rx_line_data[i] = rx_line_data[i - 1];
      rx_line_status[i] = rx_line_status[i - 1];
    end
    rx_line_valid[0] = rel_valid;
    rx_line_data[0] = rel_data;
    rx_line_status[0] = rel_status;
    s_rel_valid = rx_line_valid[rx_delay];
    s_rel_data = rx_line_data[rx_delay];
    s_rel_status = rx_line_status[rx_delay];
    s_rel_up = rel_block_up;
    s_credit = ret_credit;
    s_block_up = ret_block_up;

    // timer cycles, with the receiver's link-up as driven in the cycle before
    tm_counts[cycle % TM_RING] = timer_counts(s_rel_up === 1'b1, rel_receiver_up);
    tm_total += int'(tm_counts[cycle % TM_RING]);
    tm_count[cycle % TM_RING] = tm_total;
    rel_link[cycle % TM_RING] = s_rel_up === 1'b1 && rel_receiver_up;
    if (trace && (cycle == 5 || rel_link[cycle % TM_RING] != rel_link[(cycle - 1) % TM_RING]))
      $display("TR LINK %0d %0d %0d", cycle, s_rel_up === 1'b1, rel_receiver_up);

    if (settled && $isunknown({s_ready, s_rel_valid, s_rel_up, s_credit, s_block_up}))
      fail("unknown value on a control output");

    // ports closed during the core reset
    if (in_reset && cycle >= core_assert_cycle + 4) begin
      if (s_ready)
        fail("adm_ready high during the core reset");
      if (s_rel_up || s_block_up != 0)
        fail("link-up high during the core reset");
      if (s_rel_valid)
        fail("rel_valid high during the core reset");
    end
    // link-ups rise exactly eight cycles after the core leaves reset, and stay up
    if (rst_n && cycle >= core_release_cycle) begin
      up_expected = cycle >= core_release_cycle + LINK_UP_STEP;
      if ({s_block_up, s_rel_up} !== {4{up_expected}})
        fail($sformatf("link-ups %b %b %0d cycles after rst_n was raised, expected %b", s_block_up, s_rel_up,
                       cycle - core_release_cycle, up_expected));
    end
    if (s_ready && s_block_up != 3'b111)
      fail($sformatf("adm_ready high with the block's return link-ups at %b", s_block_up));

    // return links down keep admission closed
    if (ret_engine_up != 3'b111 || s_block_up != 3'b111)
      down_run++;
    else
      down_run = 0;
    if (s_ready && down_run >= 4)
      fail($sformatf("adm_ready high %0d cycles into a return link-down (engine %b, block %b)", down_run,
                     ret_engine_up, s_block_up));
    if (ahb_in_reset && rst_n && s_ready && cycle >= ahb_reset_assert_cycle + 5)
      fail($sformatf("adm_ready high %0d cycles into the AHB reset", cycle - ahb_reset_assert_cycle));

    // no hold of adm_ready without a reason: reset, configuration, a link, or the next
    // tag's entry still in use or in quarantine
    if (in_reset || cycle < core_release_cycle + 100 || ahb_in_reset || cycle < ahb_release_cycle + 100 ||
        down_run != 0 || s_block_up != 3'b111)
      excuse_cycle = cycle;
    previous = owner[next_tag];
    free_at = 0;
    if (previous != NONE)
      free_at = pk_state[previous % RING] == P_DONE || pk_state[previous % RING] == P_GONE ? pk_free[previous % RING]
                                                                                          : NONE;
    if (s_ready || free_at == NONE)
      hold_since = cycle;
    else if (cycle > hold_since + FREE_SLACK && cycle > free_at + FREE_SLACK && cycle > excuse_cycle + FREE_SLACK) begin
      fail($sformatf("adm_ready low %0d cycles after the entry of tag %0d was free", cycle - free_at, next_tag));
      hold_since = cycle;
    end

    // release slots lost while the head was due: complete for the latency limit of 10
    // cycles, counted from the last return's turn in its bank's queue at one merge per
    // cycle, and a credit granted to the block
    if (measuring) begin
      if (adm_seq - rel_seq < window_in_flight_min)
        window_in_flight_min = adm_seq - rel_seq;
      if (adm_seq - rel_seq > window_in_flight_max)
        window_in_flight_max = adm_seq - rel_seq;
    end
    if (measuring && rel_seq != adm_seq) begin
      if (!s_rel_valid && pk_state[rel_seq % RING] == P_ALLOC && pk_wait[rel_seq % RING] == 0 &&
          cycle >= pk_merged[rel_seq % RING] + 10 && cycle >= pk_adm[rel_seq % RING] + 10 && rx_granted > 0) begin
        missed_releases++;
        note($sformatf("release slot lost: head tag %0d merged by cycle %0d, returns in cycles %0d %0d %0d",
                       pk_tag[rel_seq % RING], pk_merged[rel_seq % RING], pk_arr_cycle[rel_seq % RING][0],
                       pk_arr_cycle[rel_seq % RING][1], pk_arr_cycle[rel_seq % RING][2]));
      end
    end

    // RELEASE RECEIVER
    if (s_rel_valid) begin
      if (!rel_receiver_up)
        fail("record sent although rel_receiver_up was low in the cycle before");
      else if (rx_granted <= 0)
        fail("record sent without a release credit");
      else begin
        rx_granted--;
        rx_occ++;
      end
      if (!s_rel_up)
        fail("record sent with the block's own link-up low");
      if (!in_reset || cycle < core_assert_cycle + 4)
        check_record(s_rel_data, s_rel_status);
    end
    if (!rel_receiver_up || !s_rel_up) begin
      rx_granted = 0;
      if (!rel_receiver_up)
        rx_occ = 0;
    end
    if (rx_occ > 0 && chance(rx_drain_pct))
      rx_occ--;
    if (rel_seq != adm_seq && rx_granted == 0)
      no_credit_cycles++;
    rel_credit = 1'b0;
    if (receiver_down_req && rel_receiver_up) begin
      rel_receiver_up = 1'b0;
      receiver_down_cycle = cycle;
      if (drop_first == NONE)
        drop_first = cycle;
      note("release receiver link-up low");
      rx_granted = 0;
      rx_occ = 0;
    end else if (!receiver_down_req && !rel_receiver_up && cycle >= receiver_down_cycle + LINK_LOW_MIN) begin
      rel_receiver_up = 1'b1;
      note("release receiver link-up high");
    end else if (rel_receiver_up && rx_seen_block_up && s_rel_up && rx_depth - rx_occ - rx_granted > 0) begin
      rel_credit = 1'b1;
      rx_granted++;
    end
    rx_seen_block_up = s_rel_up && rel_receiver_up;

    // A stray pulse is driven only while the block's link-up is low, so it counts for
    // nothing and rx_granted stays as it is.
    if (cycle == rx_stray_cycle) begin
      if (s_rel_up)
        fail("bench: stray release credit planned with rel_block_up high");
      rel_credit = 1'b1;
    end

    // ADMISSION
    if (!offer_active && adm_q.size() > 0 && cycle >= adm_enable_cycle) begin
      offer = adm_q.pop_front();
      offer_active = 1'b1;
      offer_since = cycle;
    end
    if (offer_active) begin
      adm_valid = 1'b1;
      adm_meta = offer.meta;
      adm_mask = offer.mask;
      if (s_ready) begin
        if (in_reset && cycle >= core_assert_cycle + 4)
          fail("packet admitted during the core reset");
        model_admit(s_tag, offer);
        offer_active = 1'b0;
      end
    end else begin
      adm_valid = 1'b0;
      adm_meta = '0;
      adm_mask = '0;
    end

    // ENGINES
    for (int p = 0; p < 3; p++) begin
      // engine reset pin
      if (engine_down_req[p] && ret_engine_up[p]) begin
        ret_engine_up[p] = 1'b0;
        engine_down_cycle[p] = cycle;
        note($sformatf("engine %0d link-up low", p));
      end else if (!engine_down_req[p] && !ret_engine_up[p] && cycle >= engine_down_cycle[p] + LINK_LOW_MIN) begin
        ret_engine_up[p] = 1'b1;
        note($sformatf("engine %0d link-up high", p));
      end

      // a link seen down empties the engine
      if (!s_block_up[p] || !ret_engine_up[p]) begin
        eng_credits[p] = 0;
        for (int i = eng_n[p] - 1; i >= 0; i--)
          if (!eng_pool[p][i].bogus)
            eng_delete(p, i);
      end

      send = 1'b0;
      pick = NONE;
      for (int i = 0; i < eng_n[p]; i++)
        if (eng_pool[p][i].exact && eng_pool[p][i].ready <= cycle && pick == NONE)
          pick = i;
      if (pick != NONE) begin
        l = eng_pool[p][pick];
        if (l.ready < cycle)
          fail($sformatf("bench: directed return on port %0d missed cycle %0d", p, l.ready));
        if (l.bogus) begin
          if (ret_engine_up[p] && s_block_up[p] && eng_credits[p] != 0)
            fail("bench: return without a credit planned while the engine holds credits");
          send = 1'b1;
        end else if (eng_credits[p] > 0 && s_block_up[p] && ret_engine_up[p])
          send = 1'b1;
        else
          fail($sformatf("bench: directed return on port %0d has no credit", p));
        eng_delete(p, pick);
      end else if (eng_credits[p] > 0 && s_block_up[p] && ret_engine_up[p]) begin
        best = NONE;
        for (int i = 0; i < eng_n[p]; i++)
          if (!eng_pool[p][i].exact && eng_pool[p][i].ready <= cycle) begin
            if (best == NONE || eng_pool[p][i].ready < eng_pool[p][best].ready)
              best = i;
          end
        if (best != NONE) begin
          pick = best;
          if (!chance(pct_oldest)) begin
            int candidates;
            int choice;
            candidates = 0;
            for (int i = 0; i < eng_n[p]; i++)
              if (!eng_pool[p][i].exact && eng_pool[p][i].ready <= cycle)
                candidates++;
            choice = urange(0, candidates - 1);
            for (int i = 0; i < eng_n[p]; i++)
              if (!eng_pool[p][i].exact && eng_pool[p][i].ready <= cycle) begin
                if (choice == 0)
                  pick = i;
                choice--;
              end
          end
          l = eng_pool[p][pick];
          eng_delete(p, pick);
          send = 1'b1;
        end
      end else if (flood[p] && !ret_engine_up[p]) begin
        l.ret = rand_ret(9'(rand32()));
        l.bogus = 1'b1;
        send = 1'b1;
      end else if (creditless[p] && ret_engine_up[p] && s_block_up[p]) begin
        // The engine counts a pulse on the wire only at the edge that samples this
        // return, so the return in the pulse's own cycle has no credit either.
        if (eng_credits[p] != 0)
          fail("bench: return without a credit planned while the engine holds credits");
        l.ret = rand_ret(9'(rand32()));
        l.bogus = 1'b1;
        send = 1'b1;
        if (creditless_first[p] == NONE)
          creditless_first[p] = cycle;
        if (s_credit[p]) begin
          creditless_last[p] = cycle;
          creditless[p] = 1'b0;
        end
      end

      if (send) begin
        ret_valid[p] = 1'b1;
        ret_tag[p] = l.ret.tag;
        ret_prio[p] = l.ret.prio;
        ret_upd0_valid[p] = l.ret.u0v;
        ret_upd0_field[p] = l.ret.u0f;
        ret_upd0_data[p] = l.ret.u0d;
        ret_upd1_valid[p] = l.ret.u1v;
        ret_upd1_field[p] = l.ret.u1f;
        ret_upd1_data[p] = l.ret.u1d;
        if (!l.bogus)
          eng_credits[p]--;
        if (in_reset)
          link = LINK_RESET;
        else if (l.bogus)
          link = LINK_DOWN;
        else
          link = LINK_UP;
        model_return(p, l.ret, link);
      end else begin
        ret_valid[p] = 1'b0;
        ret_tag[p] = '0;
        ret_prio[p] = '0;
        ret_upd0_valid[p] = 1'b0;
        ret_upd0_field[p] = '0;
        ret_upd0_data[p] = '0;
        ret_upd1_valid[p] = 1'b0;
        ret_upd1_field[p] = '0;
        ret_upd1_data[p] = '0;
      end

      // credits of this cycle serve from the next one
      if (s_credit[p]) begin
        eng_credit_pulses[p]++;
        credit_cycle[p] = cycle;
        if (!ret_engine_up[p]) begin
          if (cycle > engine_down_cycle[p] + 2)
            fail($sformatf("credit on port %0d while the engine link-up is low", p));
        end else if (!s_block_up[p])
          fail($sformatf("credit on port %0d with the block link-up low", p));
        else begin
          eng_credits[p]++;
          if (eng_credits[p] > D)
            fail($sformatf("port %0d holds %0d credits, more than the %0d buffer entries", p, eng_credits[p], D));
        end
      end
    end

    if (discard_due)
      core_discard();
  endtask

  initial begin
    forever begin
      @(posedge clk);
      clk_rise_ns = $realtime;
      #(drive_ns);
      clk_step();
      -> step_done;
    end
  end

  initial begin
    forever begin
      @(posedge hclk);
      hcycle++;
      -> hstep_done;
    end
  end

  // SEQUENCER HELPERS
  task automatic wait_cycles(input int n);
    repeat (n) @(step_done);
  endtask

  task automatic wait_until_cycle(input int c);
    while (cycle < c)
      @(step_done);
  endtask

  function automatic bit engines_idle();
    for (int p = 0; p < 3; p++)
      if (eng_n[p] != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_quiet(input int limit);
    int start;
    start = cycle;
    while (!(rel_seq == adm_seq && engines_idle() && adm_q.size() == 0 && !offer_active)) begin
      @(step_done);
      if (cycle > start + limit) begin
        fail($sformatf("no quiet after %0d cycles: %0d packets outstanding, engine queues %0d %0d %0d",
                       limit, adm_seq - rel_seq, eng_n[0], eng_n[1], eng_n[2]));
        return;
      end
    end
    wait_cycles(24);
  endtask

  task automatic wait_released(input int seq, input int limit);
    int start;
    start = cycle;
    while (rel_seq <= seq) begin
      @(step_done);
      if (cycle > start + limit) begin
        fail($sformatf("packet %0d (tag %0d) not released within %0d cycles", seq, pk_tag[seq % RING], limit));
        return;
      end
    end
  endtask

  task automatic check_credits_full(input string where);
    for (int p = 0; p < 3; p++)
      if (eng_credits[p] != D)
        fail($sformatf("%s: port %0d holds %0d credits, expected %0d", where, p, eng_credits[p], D));
    if (rx_granted + rx_occ != rx_depth)
      fail($sformatf("%s: receiver granted %0d of %0d entries", where, rx_granted, rx_depth - rx_occ));
  endtask

  task automatic push_packet(input logic [223:0] meta, input logic [2:0] mask, input logic [2:0] auto_mask);
    offer_t o;
    o.meta = meta;
    o.mask = mask;
    o.auto_mask = auto_mask;
    adm_q.push_back(o);
  endtask

  // Admit one packet and return its sequence number once it is in.
  task automatic admit(input logic [223:0] meta, input logic [2:0] mask, input logic [2:0] auto_mask,
                       output int seq);
    int target;
    int start;
    target = adm_seq + adm_q.size() + (offer_active ? 1 : 0);
    push_packet(meta, mask, auto_mask);
    start = cycle;
    while (adm_seq <= target) begin
      @(step_done);
      if (cycle > start + 3000) begin
        fail("admission stalled");
        break;
      end
    end
    seq = target;
  endtask

  function automatic ret_t rand_ret(input logic [8:0] tag);
    lookup_t l;
    l = make_lookup(tag, 0);
    return l.ret;
  endfunction

  function automatic ret_t make_ret(input logic [8:0] tag, input logic [1:0] prio, input bit u0v,
                                    input logic [1:0] u0f, input logic [23:0] u0d, input bit u1v,
                                    input logic [1:0] u1f, input logic [23:0] u1d);
    ret_t r;
    r.tag = tag;
    r.prio = prio;
    r.u0v = u0v;
    r.u0f = u0f;
    r.u0d = u0d;
    r.u1v = u1v;
    r.u1f = u1f;
    r.u1d = u1d;
    return r;
  endfunction

  // Schedule a return to be at the pins in exactly cycle `at`.
  function automatic void send_at(input int port, input ret_t r, input int at);
    lookup_t l;
    l.ret = r;
    l.ready = at;
    l.exact = 1'b1;
    l.bogus = 1'b0;
    eng_push(port, l);
  endfunction

  function automatic void send_bogus_at(input int port, input ret_t r, input int at);
    lookup_t l;
    l.ret = r;
    l.ready = at;
    l.exact = 1'b1;
    l.bogus = 1'b1;
    eng_push(port, l);
  endfunction

  // Hand one lookup to an engine, answered at the first credit from cycle `at`.
  function automatic void send_after(input int port, input ret_t r, input int at);
    lookup_t l;
    l.ret = r;
    l.ready = at;
    l.exact = 1'b0;
    l.bogus = 1'b0;
    eng_push(port, l);
  endfunction

  function automatic int seq_tag(input int seq);
    return int'(pk_tag[seq % RING]);
  endfunction

  // AHB MASTER
  task automatic ahb_next();
    @(posedge hclk);
    #(hdrive_ns);
  endtask

  // One transfer; with `now` set the address phase starts in the current hclk cycle.
  // Transfers run in one service process, so the bench carries a single copy of the bus
  // sequence however many places call it.
  bit          req_pending;
  bit          req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic [2:0]  req_size;
  bit          req_now;
  logic [31:0] rsp_rdata;
  bit          rsp_err;
  int          rsp_waits;

  task automatic ahb_xfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          input logic [2:0] size, input bit now, output logic [31:0] rdata,
                          output bit err, output int waits);
    while (ahb_busy)
      @(hstep_done);
    ahb_busy = 1'b1;
    req_write = write;
    req_addr = addr;
    req_wdata = wdata;
    req_size = size;
    req_now = now;
    req_pending = 1'b1;
    wait (!req_pending);
    rdata = rsp_rdata;
    err = rsp_err;
    waits = rsp_waits;
    ahb_busy = 1'b0;
  endtask

  initial begin
    bit error_first;
    int guard;
    req_pending = 1'b0;
    forever begin
      wait (req_pending);
      if (!req_now)
        ahb_next();
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr = req_addr;
      ahb_hwrite = req_write;
      ahb_hsize = req_size;
      #(hsample_ns);
      guard = 0;
      while (!ahb_hready) begin
        guard++;
        if (guard > 64) begin
          fail("AHB address phase never taken");
          break;
        end
        ahb_next();
        #(hsample_ns);
      end
      ahb_next();
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_haddr = 12'(rand32());
      ahb_hwrite = 1'b0;
      ahb_hwdata = req_wdata;
      #(hsample_ns);
      rsp_waits = 0;
      error_first = 1'b0;
      while (!ahb_hreadyout) begin
        if (ahb_hresp)
          error_first = 1'b1;
        rsp_waits++;
        if (rsp_waits > 64) begin
          fail($sformatf("AHB transfer to %03h never completed", req_addr));
          break;
        end
        ahb_next();
        #(hsample_ns);
      end
      rsp_rdata = ahb_hrdata;
      rsp_err = ahb_hresp;
      if (rsp_err && !error_first)
        fail($sformatf("AHB ERROR response to %03h without its first cycle", req_addr));
      if (req_write && req_size == 3'd2 && !rsp_err)
        shadow_write(req_addr, req_wdata);
      req_pending = 1'b0;
    end
  end

  function automatic bit core_register(input logic [11:0] addr);
    return addr == REG_STATUS || (addr >= REG_ECC && addr <= REG_PROTO);
  endfunction

  function automatic void shadow_write(input logic [11:0] addr, input logic [31:0] data);
    case (addr)
      REG_TIMEOUT: begin
        sh_timeout = data[15:0];
        epoch_add(cycle, cycle + 36, sh_timeout, sh_default);
      end
      REG_INJECT: begin
        sh_inject = data & 32'h007f_3f3e;
        if (data[0] && alt_mode) begin
          alt_bank = int'(data[2:1]);
          alt_mem = int'(data[5:4]);
          alt_word = (64'b1 << data[13:8]) | (data[22] ? 64'b1 << data[21:16] : 64'b0);
        end else if (data[0] && rst_n && cycle > core_release_cycle + 4) begin
          inj_bank = int'(data[2:1]);
          inj_mem = int'(data[5:4]);
          inj_word = 64'b1 << data[13:8];
          if (data[22])
            inj_word = inj_word | (64'b1 << data[21:16]);
          inj_meta_on = !data[3];
          inj_res_on = data[3];
          if (trace)
            $display("TR INJ %0d %0d %0d %0d %0d %0d %0d", cycle, inj_bank, data[3], inj_mem, data[13:8],
                     data[21:16], data[22]);
        end
      end
      REG_DEFAULT, REG_DEFAULT + 4, REG_DEFAULT + 8, REG_DEFAULT + 12: begin
        sh_default[24*((addr - REG_DEFAULT) / 4) +: 24] = data[23:0];
        epoch_add(cycle, cycle + 36, sh_timeout, sh_default);
      end
      default: ;
    endcase
  endfunction

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit err;
    int waits;
    ahb_xfer(1'b1, addr, data, 3'd2, 1'b0, rdata, err, waits);
    if (err)
      fail($sformatf("AHB write to %03h got ERROR", addr));
    if (!core_register(addr) && waits != 0)
      fail($sformatf("AHB write to %03h took %0d wait states", addr, waits));
    if (waits > 16)
      fail($sformatf("AHB write to %03h took %0d wait states", addr, waits));
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
    bit err;
    int waits;
    ahb_xfer(1'b0, addr, 32'h0, 3'd2, 1'b0, data, err, waits);
    if (err)
      fail($sformatf("AHB read of %03h got ERROR", addr));
    if (!core_register(addr) && waits != 0)
      fail($sformatf("AHB read of %03h took %0d wait states", addr, waits));
    if (waits > 16)
      fail($sformatf("AHB read of %03h took %0d wait states", addr, waits));
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    ahb_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", addr, data, value, mask));
  endtask

  function automatic logic [31:0] expected_register(input logic [11:0] addr);
    case (addr)
      REG_ID: return ID_VALUE;
      REG_TIMEOUT: return {16'h0, sh_timeout};
      REG_INJECT: return sh_inject;
      REG_DEFAULT: return {8'h0, sh_default[23:0]};
      REG_DEFAULT + 4: return {8'h0, sh_default[47:24]};
      REG_DEFAULT + 8: return {8'h0, sh_default[71:48]};
      REG_DEFAULT + 12: return {8'h0, sh_default[95:72]};
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] register_mask(input logic [11:0] addr);
    case (addr)
      REG_TIMEOUT: return 32'h0000_ffff;
      REG_INJECT: return 32'h007f_3f3f;
      REG_DEFAULT, REG_DEFAULT + 4, REG_DEFAULT + 8, REG_DEFAULT + 12: return 32'h00ff_ffff;
      default: return 32'hffff_ffff;
    endcase
  endfunction

  task automatic do_check_config_registers();
    expect_read(REG_ID, 32'hffff_ffff, ID_VALUE);
    for (int a = 8; a <= 28; a += 4)
      expect_read(12'(a), register_mask(12'(a)), expected_register(12'(a)));
  endtask

  function automatic int sat(input int value);
    return value > 16'hffff ? 16'hffff : value;
  endfunction

  // Counters are read once the block is quiet.
  task automatic do_check_counters(input string where);
    logic [31:0] late;
    logic [31:0] proto;
    logic [31:0] ecc;
    int b;
    int kind;
    ahb_read(REG_LATE, late);
    ahb_read(REG_PROTO, proto);
    if (trace) begin
      $display("TR COUNT LATE %0d", late[15:0]);
      $display("TR COUNT PROTO %0d", proto[15:0]);
    end
    if (int'(late[15:0]) != sat(late_exact))
      fail($sformatf("%s: LATE_COUNT %0d, expected %0d", where, late[15:0], late_exact));
    if (int'(proto[15:0]) < sat(proto_exact) || int'(proto[15:0]) > sat(proto_exact + proto_maybe))
      fail($sformatf("%s: PROTO_COUNT %0d, expected %0d to %0d", where, proto[15:0], proto_exact,
                     proto_exact + proto_maybe));
    for (int i = 0; i < 8; i++) begin
      b = i / 2;
      kind = i % 2;
      ahb_read(REG_ECC + 12'(4 * i), ecc);
      if (trace)
        $display("TR COUNT ECC%0d%0d %0d %0d", b, kind, ecc[15:0], ecc[31:16]);
      if (kind == 0 && (int'(ecc[15:0]) != sat(ecc_meta_corr[b]) || int'(ecc[31:16]) != sat(ecc_meta_unc[b])))
        fail($sformatf("%s: bank %0d metadata ECC counts %0d/%0d, expected %0d/%0d", where, b, ecc[15:0],
                       ecc[31:16], ecc_meta_corr[b], ecc_meta_unc[b]));
      if (kind == 1 && (int'(ecc[15:0]) != sat(ecc_res_corr[b]) || int'(ecc[31:16]) != sat(ecc_res_unc[b])))
        fail($sformatf("%s: bank %0d result ECC counts %0d/%0d, expected %0d/%0d", where, b, ecc[15:0],
                       ecc[31:16], ecc_res_corr[b], ecc_res_unc[b]));
    end
  endtask

  function automatic int outstanding();
    return adm_seq - rel_seq;
  endfunction

  task automatic do_check_status(input string where);
    logic [31:0] status;
    int in_flight;
    in_flight = outstanding();
    ahb_read(REG_STATUS, status);
    if (status[5:0] !== 6'b011111 || int'(status[25:16]) != in_flight)
      fail($sformatf("%s: STATUS %08h, expected links up, configuration held, %0d in flight", where, status,
                     in_flight));
  endtask

  // STATUS[4] is the release link one cycle before the core took the value, somewhere in
  // the read's wait states, so it is judged only where the link held over that span.
  int link_reads [3];            // reads that found the link up, down, or changing

  task automatic check_release_link(input string where);
    logic [31:0] status;
    int first;
    bit seen_up;
    bit seen_down;
    first = cycle;
    ahb_read(REG_STATUS, status);
    seen_up = 1'b0;
    seen_down = 1'b0;
    for (int c = first - 1; c < cycle; c++)
      if (rel_link[c % TM_RING])
        seen_up = 1'b1;
      else
        seen_down = 1'b1;
    if (seen_up && !seen_down && !status[4])
      fail($sformatf("%s: STATUS[4] reads 0 with the release link up from cycle %0d to %0d", where, first - 1,
                     cycle - 1));
    if (seen_down && !seen_up && status[4])
      fail($sformatf("%s: STATUS[4] reads 1 with the release link down from cycle %0d to %0d", where, first - 1,
                     cycle - 1));
    link_reads[seen_up && seen_down ? 2 : seen_up ? 0 : 1]++;
  endtask

  // Register checks also run in one service process.
  bit    check_pending;
  int    check_kind;
  string check_where;

  task automatic run_check(input int kind, input string where);
    while (check_pending)
      @(step_done);
    check_kind = kind;
    check_where = where;
    check_pending = 1'b1;
    wait (!check_pending);
  endtask

  task automatic check_counters(input string where);
    run_check(0, where);
  endtask

  task automatic check_status(input string where);
    run_check(1, where);
  endtask

  task automatic check_config_registers();
    run_check(2, "");
  endtask

  initial begin
    check_pending = 1'b0;
    forever begin
      wait (check_pending);
      case (check_kind)
        0: do_check_counters(check_where);
        1: do_check_status(check_where);
        default: do_check_config_registers();
      endcase
      check_pending = 1'b0;
    end
  end

  task automatic set_config(input int timeout_value, input logic [95:0] defaults);
    ahb_write(REG_TIMEOUT, timeout_value);
    for (int f = 0; f < 4; f++)
      ahb_write(REG_DEFAULT + 12'(4 * f), {8'h0, defaults[24*f +: 24]});
    wait_cycles(48);
  endtask

  function automatic logic [95:0] rand_defaults();
    return {24'(rand32()), 24'(rand32()), 24'(rand32()), 24'(rand32())};
  endfunction

  // BRING-UP
  task automatic bring_up();
    int start;
    wait_cycles(3);
    engine_down_req = '{1'b0, 1'b0, 1'b0};
    receiver_down_req = 1'b0;
    wait_cycles(6);
    fork
      begin
        @(hstep_done);
        #(hdrive_ns);
        hresetn = 1'b1;
        ahb_in_reset = 1'b0;
        ahb_release_cycle = cycle;
      end
      begin
        core_reset_req = 1'b0;
      end
    join
    start = cycle;
    while (!(adm_ready && eng_credits[0] == D && eng_credits[1] == D && eng_credits[2] == D &&
             rx_granted == rx_depth)) begin
      @(step_done);
      if (cycle > start + 300) begin
        fail("block did not come up after reset");
        break;
      end
    end
  endtask

  // TESTS
  // SHARED STEPS
  task automatic core_reset_pulse(input int width);
    core_reset_req = 1'b1;
    wait_cycles(width);
    core_reset_req = 1'b0;
    wait_cycles(1);
  endtask

  // Admit packets of mask zero until the next tag falls in `bank`.
  task automatic align_bank(input int bank);
    int seq;
    while (int'(next_tag[1:0]) != bank)
      admit(rand_meta(), 3'b000, 3'b000, seq);
  endtask

  function automatic logic [23:0] field_of(input int seq, input int f);
    return pk_rel_data[seq % RING][224 + 24*f +: 24];
  endfunction

  // Admission is counted per cycle. Releases are counted against the cycles in which the
  // head was due, so that the engines' random latencies do not count against the block.
  task automatic measure_rates(input int length, output real admit_rate, output real release_rate);
    int adm0;
    int rel0;
    int released;
    adm0 = adm_count;
    rel0 = rel_count;
    missed_releases = 0;
    window_latency_max = 0;
    window_merge_max = 0;
    window_in_flight_min = TAGS;
    window_in_flight_max = 0;
    measuring = 1'b1;
    wait_cycles(length);
    measuring = 1'b0;
    released = rel_count - rel0;
    admit_rate = real'(adm_count - adm0) / real'(length);
    release_rate = released == 0 ? 0.0 : real'(released) / real'(released + missed_releases);
    $display("window of %0d cycles: %0d admitted, %0d released, %0d due release slots lost", length,
             adm_count - adm0, released, missed_releases);
  endtask

  task automatic wait_admitted(input int count, input int limit);
    int start;
    start = cycle;
    while (adm_count < count) begin
      @(step_done);
      if (cycle > start + limit) begin
        fail($sformatf("only %0d of %0d packets admitted after %0d cycles", adm_count, count, limit));
        return;
      end
    end
  endtask

  task automatic arm_injection(input int bank, input int kind, input int mem, input int bit_a, input int bit_b,
                               input bit two);
    logic [31:0] value;
    logic [31:0] status;
    int tries;
    value = 32'h1 | (32'(bank) << 1) | (32'(kind) << 3) | (32'(mem) << 4) | (32'(bit_a) << 8) |
            (32'(bit_b) << 16) | (32'(two) << 22);
    ahb_write(REG_INJECT, value);
    expect_read(REG_INJECT, 32'h007f_3f3f, value & 32'h007f_3f3e);
    tries = 0;
    status = '0;
    while (!status[5] && tries < 8) begin
      ahb_read(REG_STATUS, status);
      tries++;
    end
    if (!status[5])
      fail("STATUS never showed the injection armed");
  endtask

  // WORKLOAD
  // Admission every cycle, three lookups per packet, each engine answering the packets of
  // a 16-cycle block in its own random order. Lookup latencies run from 30 cycles under
  // WORKLOAD_LATENCY up to it, so that the tag space wraps at nearly full occupancy. The
  // last merge turn must stay within MERGE_BOUND, or the run is outside the rate that the
  // interface promises. The release figure counts the cycles in which the head was due,
  // so that it measures the block and not the engines' latencies.
  task automatic test_workload();
    real admit_rate;
    real release_rate;
    int base;
    int latency;
    if (!$value$plusargs("latency_bound=%d", latency))
      latency = WORKLOAD_LATENCY;
    if (!$value$plusargs("latency_block=%d", slot_block))
      slot_block = WORKLOAD_BLOCK;
    lat_min = latency - slot_block + 1;
    if (slot_block < 1 || slot_block > 256 || lat_min - slot_block + 1 < RETURN_AFTER) begin
      fail($sformatf("bench: lookup latency %0d and blocks of %0d do not fit", latency, slot_block));
      slot_block = 16;
      return;
    end
    slot_mode = 1'b1;
    set_config(1000, rand_defaults());
    base = adm_count;
    for (int i = 0; i < WORKLOAD_WARM + WORKLOAD_WINDOW + slot_block; i++)
      push_packet(rand_meta(), 3'b111, 3'b111);
    wait_admitted(base + WORKLOAD_WARM, 2 * WORKLOAD_WARM);
    $display("FIGURE window_start_ns %0d", int'($realtime));
    measure_rates(WORKLOAD_WINDOW, admit_rate, release_rate);
    $display("FIGURE window_end_ns %0d", int'($realtime));
    $display("FIGURE admit_per_cycle %0.4f", admit_rate);
    $display("FIGURE release_per_cycle %0.4f", release_rate);
    $display("FIGURE lookup_latency_max %0d", window_latency_max);
    $display("FIGURE merge_latency_max %0d", window_merge_max);
    $display("FIGURE in_flight_min %0d", window_in_flight_min);
    $display("FIGURE in_flight_max %0d", window_in_flight_max);
    if (admit_rate < 1.0 || release_rate < 1.0)
      fail($sformatf("sustained rates %0.4f admitted and %0.4f released per cycle, below 1.0", admit_rate,
                     release_rate));
    if (window_latency_max != latency)
      fail($sformatf("bench: longest lookup latency in the window %0d cycles, planned %0d", window_latency_max,
                     latency));
    if (window_merge_max > MERGE_BOUND)
      fail($sformatf("bench: last merge turn %0d cycles after admission, beyond %0d", window_merge_max,
                     MERGE_BOUND));
    wait_admitted(base + WORKLOAD_WARM + WORKLOAD_WINDOW + slot_block, 4 * WORKLOAD_WARM);
    slot_mode = 1'b0;
    slot_block = 16;
    wait_quiet(4000);
    check_credits_full("after workload");
    check_counters("after workload");
    check_status("after workload");
  endtask

  // IDLE
  task automatic test_idle();
    int pulses [3];
    int start;
    wait_cycles(40);
    for (int p = 0; p < 3; p++)
      pulses[p] = eng_credit_pulses[p];
    start = cycle;
    $display("FIGURE idle_start_ns %0d", int'($realtime));
    while (cycle < start + 3000) begin
      @(step_done);
      if (!adm_ready)
        fail("adm_ready dropped while idle");
    end
    $display("FIGURE idle_end_ns %0d", int'($realtime));
    for (int p = 0; p < 3; p++)
      if (eng_credit_pulses[p] != pulses[p])
        fail($sformatf("port %0d granted %0d credits while idle", p, eng_credit_pulses[p] - pulses[p]));
    check_credits_full("after idle");
    check_status("after idle");
    check_counters("after idle");
  endtask

  // LATENCY
  task automatic test_latency();
    int seq;
    int tag;
    int at;
    int last;
    int k;
    int latency;
    int expected;
    int worst;
    int lookups;
    logic [2:0] mask;
    bit spaced;
    worst = 0;
    set_config(0, rand_defaults());
    for (int trial = 0; trial < 14; trial++) begin
      case (trial)
        0, 1, 2, 3: begin mask = 3'b111; spaced = 1'b0; end
        4: begin mask = 3'b001; spaced = 1'b0; end
        5: begin mask = 3'b010; spaced = 1'b0; end
        6: begin mask = 3'b100; spaced = 1'b0; end
        7: begin mask = 3'b011; spaced = 1'b0; end
        8: begin mask = 3'b110; spaced = 1'b0; end
        9: begin mask = 3'b101; spaced = 1'b1; end
        10: begin mask = 3'b111; spaced = 1'b1; end
        11: begin mask = 3'b111; spaced = 1'b0; end
        12: begin mask = 3'b000; spaced = 1'b0; end
        default: begin mask = 3'b111; spaced = 1'b0; end
      endcase
      // long enough for the root gates to close
      wait_cycles(trial == 3 ? 400 : 60);
      admit(rand_meta(), mask, 3'b000, seq);
      tag = seq_tag(seq);
      at = cycle + (trial == 11 ? 300 : urange(RETURN_AFTER, 30));
      last = at;
      k = 0;
      lookups = 0;
      for (int p = 0; p < 3; p++)
        if (mask[p]) begin
          last = at + (spaced ? 12 * k : 0);
          send_at(p, rand_ret(9'(tag)), last);
          k++;
          lookups++;
        end
      wait_released(seq, 1000);
      if (mask == 0)
        continue;
      latency = pk_rel[seq % RING] - last;
      expected = spaced || lookups == 1 ? 7 : lookups == 3 ? 9 : 0;
      $display("latency trial %0d: mask %b %s, %0d cycles", trial, mask, spaced ? "spaced" : "same cycle", latency);
      if (expected != 0 && latency != expected)
        fail($sformatf("release latency %0d cycles for mask %b, expected %0d", latency, mask, expected));
      else if (latency > 10)
        fail($sformatf("release latency %0d cycles over the limit of 10", latency));
      if (latency > worst)
        worst = latency;
    end
    $display("FIGURE release_latency %0d", worst);
    check_credits_full("after latency");
  endtask

  // CORE RESET
  task automatic test_reset_core();
    int first;
    logic [95:0] defaults;
    logic [31:0] data;
    logic [23:0] new_default;
    bit err;
    int waits;
    int seq;
    int rel_before;
    real admit_rate;
    real release_rate;
    defaults = rand_defaults();
    set_config(150, defaults);

    // minimum-width reset of an idle block, admission and AHB accesses right after it
    wait_cycles(100);
    push_packet(rand_meta(), 3'b111, 3'b111);
    adm_enable_cycle = 1 << 30;
    adm_on_release = 1'b1;
    new_default = 24'(rand32());
    lat_min = 1;
    lat_max = 3;
    fork
      begin
        core_reset_req = 1'b1;
        wait_cycles(4);
        core_reset_req = 1'b0;
        wait_cycles(1);
      end
      begin
        @(core_released);
        fork
          begin
            ahb_write(REG_DEFAULT, {8'h0, new_default});
          end
          begin
            #(0.01);
            ahb_xfer(1'b0, REG_PROTO, 32'h0, 3'd2, 1'b0, data, err, waits);
            if (!err && data[15:0] != 0)
              fail($sformatf("PROTO_COUNT %0d right after the core reset", data[15:0]));
          end
        join
      end
    join
    wait_quiet(600);
    if (pk_tag[0] != 0)
      fail("first tag after the core reset is not 0");
    check_credits_full("after idle core reset");
    check_config_registers();

    // reset in mid-traffic with the receiver holding entries
    lat_min = 4;
    lat_max = 40;
    rx_drain_pct = 60;
    for (int i = 0; i < 600; i++)
      push_packet(rand_meta(), 3'b111, 3'b111);
    wait_admitted(adm_count + 250, 1500);
    rel_before = rel_count;
    fork
      core_reset_pulse(80);
      begin
        // a core register read that the reset overtakes must end, with either response
        ahb_xfer(1'b0, REG_LATE, 32'h0, 3'd2, 1'b0, data, err, waits);
        wait_cycles(8);
        ahb_xfer(1'b0, REG_PROTO, 32'h0, 3'd2, 1'b0, data, err, waits);
        if (!err)
          fail("core register read during the core reset got OKAY");
        expect_read(REG_TIMEOUT, 32'hffff, 150);
        ahb_write(REG_INJECT, 32'h0000_0501);
        if (rst_n)
          fail("bench: accesses did not fit into the core reset");
      end
    join
    rx_drain_pct = 100;
    lat_min = 24;
    slot_mode = 1'b1;
    for (int i = 0; i < 1000; i++)
      push_packet(rand_meta(), 3'b111, 3'b111);
    wait_cycles(300);
    measure_rates(500, admit_rate, release_rate);
    slot_mode = 1'b0;
    $display("after core reset: %0.4f admitted and %0.4f released per cycle", admit_rate, release_rate);
    if (admit_rate < 1.0 || release_rate < 1.0)
      fail($sformatf("traffic after the core reset at %0.4f admitted and %0.4f released per cycle", admit_rate,
                     release_rate));
    wait_quiet(3000);
    check_credits_full("after mid-traffic core reset");
    check_counters("after mid-traffic core reset");
    check_status("after mid-traffic core reset");
    check_config_registers();

    // configuration still in force: time-out and default actions
    admit(rand_meta(), 3'b111, 3'b011, seq);
    wait_released(seq, 400);
    if (!pk_timed_out[seq % RING] || pk_rel_status[seq % RING][12:10] != 3'b100)
      fail($sformatf("packet after the core reset not timed out on TCAM, status %05h", pk_rel_status[seq % RING]));
    send_after(2, rand_ret(9'(seq_tag(seq))), cycle + 5);
    wait_quiet(200);
    check_counters("after time-out following the core reset");

    // A minimum-width reset while event pulses and counters are busy: a record with a
    // corrected metadata error has just left, and a late return and stray returns reach
    // the pins around the reset. Every counter reads 0 once the block is up again.
    admit(rand_meta(), 3'b111, 3'b011, seq);
    wait_released(seq, 400);
    arm_injection(1, 0, 2, 7, 0, 1'b0);
    align_bank(1);
    admit(rand_meta(), 3'b000, 3'b000, seq);
    wait_released(seq, 100);
    send_at(2, rand_ret(9'(seq_tag(seq - 1))), cycle + 1);
    for (int p = 0; p < 2; p++)
      send_at(p, rand_ret(9'((seq_tag(seq) + 100 + p) % TAGS)), cycle + 1 + p);
    core_reset_pulse(4);
    wait_cycles(120);
    check_counters("right after a core reset with events in flight");
    check_status("right after a core reset with events in flight");

    // A core reset while entries of every bank are timed out or in quarantine. None of
    // them may keep that state, which the next pass over all tags would show.
    set_config(20, rand_defaults());
    first = int'(next_tag);
    for (int i = 0; i < 12; i++)
      push_packet(rand_meta(), 3'b001 << (i % 3), 3'b000);
    wait_quiet(1000);
    core_reset_pulse(4);
    // the old lookups, returned after the reset, find free entries
    wait_cycles(60);
    for (int i = 0; i < 12; i++)
      send_after(i % 3, rand_ret(9'((first + i) % TAGS)), cycle + 1);
    wait_cycles(60);
    check_counters("after old returns following a core reset");
    lat_min = 8;
    lat_max = 20;
    for (int i = 0; i < TAGS + 16; i++)
      push_packet(rand_meta(), 3'(rand32()), 3'b111);
    wait_quiet(3000);
    check_counters("after a core reset over quarantined entries");
  endtask

  // AHB RESET
  task automatic ahb_reset_pulse(input int width, input logic [11:0] first_addr, input logic [31:0] first_data,
                                 input bit first_write, output logic [31:0] first_rdata);
    bit err;
    int waits;
    while (ahb_busy)
      @(hstep_done);
    ahb_busy = 1'b1;
    ahb_next();
    hresetn = 1'b0;
    ahb_in_reset = 1'b1;
    ahb_reset_assert_cycle = cycle;
    sh_timeout = '0;
    sh_default = '0;
    sh_inject = '0;
    for (int i = 0; i < width; i++) begin
      // a write offered during the reset must not be taken
      ahb_hsel = i == 1;
      ahb_htrans = i == 1 ? 2'b10 : 2'b00;
      ahb_hwrite = 1'b1;
      ahb_haddr = REG_DEFAULT + 4;
      ahb_hwdata = 32'h00ab_cdef;
      #(hsample_ns);
      if (i > 0 && (!ahb_hreadyout || ahb_hresp))
        fail("AHB slave not ready with OKAY during its reset");
      ahb_next();
    end
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    hresetn = 1'b1;
    ahb_in_reset = 1'b0;
    ahb_release_cycle = cycle;
    epoch_add(ahb_reset_assert_cycle, cycle + 48, '0, '0);
    ahb_busy = 1'b0;
    ahb_xfer(first_write, first_addr, first_data, 3'd2, 1'b1, first_rdata, err, waits);
    if (err)
      fail($sformatf("access to %03h in the first cycle after the AHB reset got ERROR", first_addr));
  endtask

  task automatic test_reset_ahb();
    logic [31:0] data;
    int seq;
    int rel_before;
    int stray;
    set_config(300, rand_defaults());

    // two protocol errors that the AHB reset must keep counted
    stray = int'(next_tag) + 100;
    send_after(0, rand_ret(9'(stray)), cycle + 2);
    send_after(1, rand_ret(9'(stray + 1)), cycle + 2);
    wait_quiet(200);
    check_counters("before the AHB reset");

    // reset in mid-traffic, write in its first cycle after
    lat_min = 4;
    lat_max = 40;
    for (int i = 0; i < 800; i++)
      push_packet(rand_meta(), 3'b111, 3'b111);
    wait_admitted(adm_count + 200, 1500);
    rel_before = rel_count;
    ahb_reset_pulse(6, REG_DEFAULT + 8, 32'h005a_a5c3, 1'b1, data);
    if (rel_count == rel_before)
      fail("no record released during the AHB reset");
    check_config_registers();
    wait_quiet(3000);
    check_counters("after the AHB reset");
    check_status("after the AHB reset");

    // time-out now disabled and defaults from reset
    admit(rand_meta(), 3'b111, 3'b011, seq);
    wait_cycles(700);
    if (rel_seq > seq)
      fail("packet released although TIMEOUT was reset to 0");
    send_after(2, rand_ret(9'(seq_tag(seq))), cycle + 2);
    wait_released(seq, 100);
    if (pk_timed_out[seq % RING])
      fail("packet timed out with TIMEOUT reset to 0");

    // reset while idle, core register read in the first cycle after
    wait_cycles(100);
    ahb_reset_pulse(4, REG_STATUS, 32'h0, 1'b0, data);
    if (data[5:0] !== 6'b011111 && data[5:0] !== 6'b011110)
      fail($sformatf("STATUS %08h in the first cycle after the AHB reset", data));
    wait_cycles(60);
    check_config_registers();
    for (int i = 0; i < 200; i++)
      push_packet(rand_meta(), 3'(rand32()), 3'b111);
    wait_quiet(2000);
    check_counters("after the idle AHB reset");
  endtask

  // TIME-OUT, LATE RETURNS AND QUARANTINE
  task automatic test_timeout();
    int seq;
    int tag;
    int at;
    int seq_a;
    int seq_b;
    int seq_c;
    int seq_d;
    int seq_e;
    int seqs [3];
    int tag_a;
    int tag_b;
    int late_at;
    int stray;
    int bound;
    int outcome;
    int last_outcome;
    logic [2:0] pending;
    logic [23:0] value [2];
    logic [23:0] stale_value;

    // full tag space: tag 0 waits on a lost LPM lookup while tags 1 to 511 pass it
    set_config(50, rand_defaults());
    if (next_tag != 0)
      fail("bench: the full tag space case must start at tag 0");
    seq_a = adm_seq;
    push_packet(rand_meta(), 3'b010, 3'b000);
    for (int i = 1; i < TAGS; i++)
      push_packet(rand_meta(), 3'b000, 3'b000);
    push_packet(rand_meta(), 3'b010, 3'b010);
    wait_admitted(seq_a + TAGS + 1, 2000);
    if (pk_rel_status[seq_a % RING][12:9] != 4'b0101)
      fail($sformatf("tag 0 with its LPM lookup lost released with status %05h", pk_rel_status[seq_a % RING]));
    $display("tag 0 reissued %0d cycles after tag 511 was admitted", pk_adm[(seq_a + TAGS) % RING] -
             pk_adm[(seq_a + TAGS - 1) % RING]);
    wait_quiet(400);
    check_counters("after the full tag space");

    // Expiry swept from 3 cycles before the returns to 6 after, in a block that is
    // otherwise empty: EM writes field 0 and LPM field 1, both at the pins in cycle N.
    // Offset 0 is the TIMEOUT at which the order takes effect between the EM merge and
    // the LPM merge.
    last_outcome = 0;
    for (int offset = -3; offset <= 6; offset++) begin
      set_config(40 - 3 + offset, rand_defaults());
      wait_quiet(400);
      admit(rand_meta(), 3'b011, 3'b000, seq);
      tag = seq_tag(seq);
      at = pk_adm[seq % RING] + 40;
      value[0] = 24'(rand32());
      value[1] = 24'(rand32());
      send_at(0, make_ret(9'(tag), 2'(rand32()), 1'b1, 2'd0, value[0], 1'b0, 2'd0, 24'h0), at);
      send_at(1, make_ret(9'(tag), 2'(rand32()), 1'b1, 2'd1, value[1], 1'b0, 2'd0, 24'h0), at);
      wait_released(seq, 200);
      pending = pk_rel_status[seq % RING][12:10];
      // 0 both pending, 1 EM merged, 2 both merged
      outcome = pending == 3'b011 ? 0 : pending == 3'b010 ? 1 : pending == 3'b000 ? 2 : -1;
      if (outcome < 0 || outcome < last_outcome)
        fail($sformatf("expiry %0d cycles after the returns: status %05h after an earlier outcome %0d", offset,
                       pk_rel_status[seq % RING], last_outcome));
      last_outcome = outcome;
      for (int p = 0; p < 2; p++)
        if (pk_rel_status[seq % RING][13 + p] == pending[p])
          fail($sformatf("expiry %0d cycles after the returns: lookup %0d both or neither merged and pending", offset, p));
      if (offset == -3 && pending != 3'b011)
        fail("expiry 3 cycles before the returns did not leave both lookups pending");
      if (offset == 6 && pk_rel_status[seq % RING][9])
        fail("expiry 6 cycles after the returns still timed the packet out");
      $display("expiry %0d cycles after the returns: status %05h", offset, pk_rel_status[seq % RING]);
      wait_quiet(200);
      check_counters("in the expiry sweep");
    end

    // The head waits for a release credit with its record read. The packet behind it
    // in the same bank gets a full TIMEOUT once it is the head.
    set_config(20, rand_defaults());
    wait_quiet(400);
    align_bank(0);
    wait_quiet(400);
    rx_drain_pct = 0;
    for (int i = 0; i < rx_depth; i++)
      push_packet(rand_meta(), 3'b000, 3'b000);
    wait_quiet(400);
    if (rx_granted != 0)
      fail("bench: the receiver still grants");
    lat_min = 2;
    lat_max = 4;
    admit(rand_meta(), 3'b111, 3'b111, seq_a);
    for (int i = 0; i < 3; i++)
      push_packet(rand_meta(), 3'b000, 3'b000);
    push_packet(rand_meta(), 3'b001, 3'b000);
    seq_b = seq_a + 4;
    wait_admitted(seq_b + 1, 100);
    wait_cycles(40);
    if (rel_seq > seq_a)
      fail("record released without a release credit");
    rx_drain_pct = 100;
    wait_released(seq_b, 200);
    if (pk_rel_status[seq_a % RING][9])
      fail($sformatf("complete head that waited for a credit was timed out, status %05h", pk_rel_status[seq_a % RING]));
    if (pk_rel[seq_b % RING] < pk_rel[(seq_b - 1) % RING] + 20 - 2 || pk_rel_status[seq_b % RING][12:9] != 4'b0011)
      fail($sformatf("packet behind the waiting head left %0d cycles after it with status %05h",
                     pk_rel[seq_b % RING] - pk_rel[(seq_b - 1) % RING], pk_rel_status[seq_b % RING]));
    send_after(0, rand_ret(9'(seq_tag(seq_b))), cycle + 3);
    wait_quiet(200);
    check_counters("after a head waiting for credit");

    // TIMEOUT written alone, lower than the head has already waited, acts at once
    set_config(0, rand_defaults());
    wait_quiet(400);
    admit(rand_meta(), 3'b100, 3'b000, seq);
    wait_cycles(100);
    ahb_write(REG_TIMEOUT, 30);
    wait_released(seq, 80);
    if (pk_rel_status[seq % RING][12:9] != 4'b1001)
      fail($sformatf("head waiting when TIMEOUT was written alone left with status %05h", pk_rel_status[seq % RING]));
    send_after(2, rand_ret(9'(seq_tag(seq))), cycle + 2);
    wait_quiet(200);

    // three, then two late returns for different banks in one cycle
    set_config(40, rand_defaults());
    for (int count = 3; count >= 2; count--) begin
      for (int p = 0; p < count; p++)
        admit(rand_meta(), 3'b111, 3'b111 & ~(3'b001 << p), seqs[p]);
      wait_released(seqs[count - 1], 400);
      at = cycle + 4;
      for (int p = 0; p < count; p++)
        send_at(p, rand_ret(9'(seq_tag(seqs[p]))), at);
      wait_quiet(200);
      check_counters("after late returns in one cycle");
    end

    // late and stray returns reaching an idle block
    set_config(60, rand_defaults());
    admit(rand_meta(), 3'b111, 3'b011, seq_e);
    wait_released(seq_e, 300);
    if (!pk_timed_out[seq_e % RING])
      fail("packet without its TCAM return was not timed out");
    wait_cycles(300);
    send_after(2, rand_ret(9'(seq_tag(seq_e))), cycle + 1);
    wait_cycles(100);
    check_credits_full("after a late return to an idle block");
    check_counters("after a late return to an idle block");
    stray = (seq_tag(seq_e) + 200) % TAGS;
    for (int p = 0; p < 3; p++) begin
      wait_cycles(100);
      send_after(p, rand_ret(9'(stray + p)), cycle + 1);
    end
    wait_cycles(100);
    check_credits_full("after stray returns to an idle block");
    check_counters("after stray returns to an idle block");

    // Tag A loses its EM lookup and tag B waits for LPM, both at full tag space. TIMEOUT
    // is written to 0 while they are in quarantine, which must not shorten it. B's late
    // return then frees B at once, and A's overdue return, after A was issued again with
    // mask EM, merges into the new packet, whose own return is a protocol error.
    set_config(100, rand_defaults());
    lat_min = 2;
    lat_max = 12;
    seq_a = adm_seq;
    seq_b = seq_a + 1;
    push_packet(rand_meta(), 3'b001, 3'b000);
    push_packet(rand_meta(), 3'b010, 3'b000);
    for (int i = 0; i < TAGS - 2; i++)
      push_packet(rand_meta(), 3'(rand32()), 3'b111);
    push_packet(rand_meta(), 3'b001, 3'b000);
    push_packet(rand_meta(), 3'b111, 3'b111);
    seq_c = seq_a + TAGS;
    seq_d = seq_c + 1;
    wait_admitted(seq_b + 1, 400);
    tag_a = seq_tag(seq_a);
    tag_b = seq_tag(seq_b);
    wait_released(seq_b, 1500);
    if (pk_rel_status[seq_a % RING][12:9] != 4'b0011 || pk_rel_status[seq_b % RING][12:9] != 4'b0101)
      fail("packets with a lost and a late lookup were not timed out with them pending");
    ahb_write(REG_TIMEOUT, 0);
    while (adm_seq <= seq_c) begin
      @(step_done);
      if (cycle > pk_rel[seq_b % RING] + 2000) begin
        fail($sformatf("tag %0d never reissued after its quarantine", tag_a));
        break;
      end
    end
    if (seq_tag(seq_c) != tag_a)
      fail("bench: tag reuse out of step");
    $display("tag %0d reissued %0d cycles after it was released", tag_a, pk_adm[seq_c % RING] - pk_rel[seq_a % RING]);
    late_at = cycle + 1;
    send_at(1, rand_ret(9'(tag_b)), late_at);
    stale_value = 24'(rand32());
    send_at(0, make_ret(9'(tag_a), 2'd0, 1'b1, 2'd3, stale_value, 1'b0, 2'd0, 24'h0), cycle + RETURN_AFTER);
    send_at(0, make_ret(9'(tag_a), 2'd3, 1'b1, 2'd3, ~stale_value, 1'b0, 2'd0, 24'h0), cycle + RETURN_AFTER + 8);
    while (adm_seq <= seq_d) begin
      @(step_done);
      if (cycle > late_at + 400) begin
        fail($sformatf("tag %0d not reissued after its late return", tag_b));
        break;
      end
    end
    if (pk_adm[seq_d % RING] > late_at + LATE_FREE_SLACK)
      fail($sformatf("tag %0d reissued %0d cycles after its late return freed it", tag_b,
                     pk_adm[seq_d % RING] - late_at));
    wait_quiet(1500);
    if (field_of(seq_c, 3) != stale_value || pk_rel_status[seq_c % RING][12:9] != 4'b0000)
      fail($sformatf("overdue return did not complete the packet that holds its tag (status %05h)",
                     pk_rel_status[seq_c % RING]));
    check_counters("after an overdue return");

    // A return at the pins in the last cycle of the bound, behind a full queue for its
    // bank, is still late. TIMEOUT is large enough that the allocator already waits on
    // the entry when it enters quarantine, so the forced end comes as early as it can.
    set_config(540, rand_defaults());
    wait_quiet(400);
    align_bank(2);
    admit(rand_meta(), 3'b001, 3'b000, seq_a);
    tag_a = seq_tag(seq_a);
    bound = pk_adm[seq_a % RING] + 2 * 540;
    for (int i = 1; i < TAGS; i++)
      push_packet(rand_meta(), 3'b000, 3'b000);
    push_packet(rand_meta(), 3'b001, 3'b001);
    wait_admitted(adm_count + TAGS - 1 - adm_q.size(), 1000);
    wait_until_cycle(bound - 20);
    if (pk_state[seq_a % RING] != P_QUAR)
      fail("bench: the bound case does not find its entry in quarantine");
    // 23 returns for free entries of the same bank take every buffer entry first
    for (int i = 0; i < 8; i++) begin
      send_at(1, rand_ret(9'((tag_a + 4 * (i + 1)) % TAGS)), bound - 8 + i);
      send_at(2, rand_ret(9'((tag_a + 4 * (i + 9)) % TAGS)), bound - 8 + i);
      if (i < 7)
        send_at(0, rand_ret(9'((tag_a + 4 * (i + 17)) % TAGS)), bound - 7 + i);
    end
    send_at(0, make_ret(9'(tag_a), 2'd3, 1'b1, 2'd0, 24'(rand32()), 1'b0, 2'd0, 24'h0), bound);
    wait_quiet(2000);
    check_counters("after a return in the last cycle of the bound");
    check_credits_full("after a return in the last cycle of the bound");

    // TIMEOUT lowered from 1000 to 540 during the wait of tag A (EM and LPM) sets the bound
    // to twice 540. EM comes in the last cycle of that bound and is late. LPM comes after
    // the forced end, 8 cycles after tag A is issued again with mask LPM, well inside twice
    // 1000, and merges into the new packet, whose own LPM return is then a protocol error.
    // The quarantine interval is 540 from the case above, and 1000 never causes a time-out.
    set_config(1000, rand_defaults());
    wait_quiet(400);
    align_bank(1);
    admit(rand_meta(), 3'b011, 3'b000, seq_a);
    tag_a = seq_tag(seq_a);
    bound = pk_adm[seq_a % RING] + 2 * 540;
    for (int i = 1; i < TAGS; i++)
      push_packet(rand_meta(), 3'b000, 3'b000);
    push_packet(rand_meta(), 3'b010, 3'b000);
    seq_c = seq_a + TAGS;
    wait_until_cycle(pk_adm[seq_a % RING] + 300);
    ahb_write(REG_TIMEOUT, 540);
    wait_released(seq_a, 400);
    if (pk_rel_status[seq_a % RING][12:9] != 4'b0111 || pk_rel[seq_a % RING] > pk_adm[seq_a % RING] + 560)
      fail($sformatf("tag %0d left %0d cycles after its admission with status %05h, TIMEOUT lowered to 540",
                     tag_a, pk_rel[seq_a % RING] - pk_adm[seq_a % RING], pk_rel_status[seq_a % RING]));
    send_at(0, rand_ret(9'(tag_a)), bound);
    while (adm_seq <= seq_c) begin
      @(step_done);
      if (cycle > bound + 1000) begin
        fail($sformatf("tag %0d never reissued after its quarantine", tag_a));
        break;
      end
    end
    if (seq_tag(seq_c) != tag_a)
      fail("bench: tag reuse out of step");
    late_at = cycle + RETURN_AFTER;
    if (late_at > pk_adm[seq_a % RING] + 2 * 1000 || late_at <= bound)
      fail($sformatf("bench: overdue LPM return %0d cycles after the admission", late_at - pk_adm[seq_a % RING]));
    $display("TIMEOUT lowered to 540: tag %0d out at cycle %0d, EM return at %0d, tag issued again at %0d, LPM return at %0d (cycles from the admission)",
             tag_a, pk_rel[seq_a % RING] - pk_adm[seq_a % RING], 2 * 540, pk_adm[seq_c % RING] - pk_adm[seq_a % RING],
             late_at - pk_adm[seq_a % RING]);
    stale_value = 24'(rand32());
    send_at(1, make_ret(9'(tag_a), 2'd0, 1'b1, 2'd2, stale_value, 1'b0, 2'd0, 24'h0), late_at);
    send_at(1, make_ret(9'(tag_a), 2'd3, 1'b1, 2'd2, ~stale_value, 1'b0, 2'd0, 24'h0), late_at + 8);
    wait_quiet(1500);
    if (field_of(seq_c, 2) != stale_value || pk_rel_status[seq_c % RING][12:9] != 4'b0000)
      fail($sformatf("LPM return past the lowered bound did not complete the packet that holds its tag (status %05h)",
                     pk_rel_status[seq_c % RING]));
    check_counters("after returns at and past a lowered bound");
  endtask

  // TIMER SATURATION
  // Heads wait 65,530 to 65,545 cycles with TIMEOUT at 0, and then TIMEOUT is written to
  // 200. The timer has counted the whole wait and holds at 65,535, so the head leaves at
  // once. A timer that stopped at TIMEOUT 0 or wrapped would keep it about 200 cycles more.
  // This run is not one of the landing runs, because it takes a million cycles.
  task automatic test_saturation();
    int seq;
    int written;
    set_config(0, rand_defaults());
    for (int wait_length = 65530; wait_length <= 65545; wait_length++) begin
      wait_quiet(400);
      admit(rand_meta(), 3'b100, 3'b000, seq);
      wait_until_cycle(pk_adm[seq % RING] + wait_length);
      ahb_write(REG_TIMEOUT, 200);
      written = cycle;
      wait_released(seq, 300);
      $display("wait of %0d cycles: record %0d cycles after the write, status %05h", wait_length,
               pk_rel[seq % RING] - written, pk_rel_status[seq % RING]);
      if (pk_rel_status[seq % RING][12:9] != 4'b1001 || pk_rel[seq % RING] > written + 36 + 12)
        fail($sformatf("head written TIMEOUT 200 after %0d cycles left %0d cycles after the write, status %05h",
                       wait_length, pk_rel[seq % RING] - written, pk_rel_status[seq % RING]));
      ahb_write(REG_TIMEOUT, 0);
      wait_cycles(48);
      send_after(2, rand_ret(9'(seq_tag(seq))), cycle + 1);
    end
    wait_quiet(400);
    check_counters("after the saturation waits");
  endtask

  // QUARANTINE OVER EVERY ENTRY
  // A quarter of the entries (entry number modulo 4 equal to the bank) lose their one
  // lookup and end by force. The others wait for a late return, which comes only after
  // the forced ends before them in their bank.
  function automatic bit lost_entry(input int tag);
    return (tag >> 2) % 4 == tag % 4;
  endfunction

  // One packet alone in the block with lookups on ports `first` and `second`, whose
  // returns reach the pins `delay` and `delay` + 1 cycles after its admission.
  task automatic lone_packet(input int first, input int second, input int delay, output int seq);
    int tag;
    admit(rand_meta(), (3'b001 << first) | (3'b001 << second), 3'b000, seq);
    tag = seq_tag(seq);
    send_at(first, rand_ret(9'(tag)), pk_adm[seq % RING] + delay);
    send_at(second, rand_ret(9'(tag)), pk_adm[seq % RING] + delay + 1);
    wait_released(seq, 200);
  endtask

  task automatic test_quarantine();
    int boundary;
    bit timed_out;
    int wait_length;
    int seq;
    int first;
    int base;
    int tag;
    int port;
    int late_port;
    int meet_merge;
    logic [2:0] mask;
    set_config(4, rand_defaults());
    if (next_tag != 0)
      fail("bench: the quarantine run must start at tag 0");

    // every entry times out on one lookup
    base = adm_seq;
    for (int t = 0; t < TAGS; t++)
      push_packet(rand_meta(), 3'b001 << (t % 3), 3'b000);
    wait_quiet(12000);
    for (int t = 0; t < TAGS; t++)
      if (pk_rel_status[(base + t) % RING][12:9] != {3'b001 << (t % 3), 1'b1})
        fail($sformatf("tag %0d left with status %05h, its lookup pending", t, pk_rel_status[(base + t) % RING]));
    check_counters("after a time-out in every entry");

    // TIMEOUT written to 0 leaves the quarantine interval as it was
    ahb_write(REG_TIMEOUT, 0);
    wait_cycles(48);
    for (int t = 0; t < TAGS; t++) begin
      tag = (t + 2) % TAGS;
      if (t + 2 < TAGS && !lost_entry(tag))
        send_after(tag % 3, rand_ret(9'(tag)), cycle + 1);
      admit(rand_meta(), 3'b000, 3'b000, seq);
    end
    wait_quiet(2000);
    check_counters("after forced ends and late returns");

    // Every entry times out again, now with the other two ports as the last lookup to
    // come back late, and all tags in flight so that orders meet allocated entries.
    set_config(4, rand_defaults());
    for (int pass = 1; pass <= 2; pass++) begin
      base = adm_seq;
      for (int t = 0; t < TAGS; t++) begin
        late_port = (t + pass) % 3;
        // pass 1: one other lookup answered in time; pass 2: both others late, this one last
        mask = pass == 1 ? (3'b001 << late_port) | (3'b001 << ((late_port + 1) % 3)) : 3'b111;
        push_packet(rand_meta(), mask, pass == 1 ? 3'b001 << ((late_port + 1) % 3) : 3'b000);
      end
      for (int t = 0; t < TAGS; t++) begin
        wait_released(base + t, 400);
        late_port = (t + pass) % 3;
        tag = seq_tag(base + t);
        if (pass == 2) begin
          send_after((late_port + 1) % 3, rand_ret(9'(tag)), cycle + 1);
          send_after((late_port + 2) % 3, rand_ret(9'(tag)), cycle + 2);
        end
        send_after(late_port, rand_ret(9'(tag)), cycle + 4);
      end
      wait_quiet(3000);
      check_counters($sformatf("after time-out pass %0d", pass));
    end

    // An order that meets the merge completing its entry, and one that meets the read
    // of its entry, at every entry. The first lone packets find the delay at which the
    // order meets the completing merge (bit 9 set and nothing pending); the read is met
    // with the returns one cycle earlier.
    set_config(8, rand_defaults());
    meet_merge = NONE;
    for (int delay = RETURN_AFTER + 1; delay <= 20 && meet_merge == NONE; delay++) begin
      lone_packet(0, 1, delay, seq);
      if (pk_rel_status[seq % RING][12:9] == 4'b0001)
        meet_merge = delay;
    end
    if (meet_merge == NONE) begin
      fail("no return delay makes the order meet the completing merge");
      meet_merge = 10;
    end
    $display("orders meet the completing merge with the returns %0d cycles after admission", meet_merge);
    for (int pass = 0; pass < 2; pass++)
      for (int t = 0; t < TAGS; t++) begin
        port = int'(next_tag) % 3;
        lone_packet(port, (port + 1 + pass) % 3, meet_merge - (int'(next_tag) + pass) % 2, seq);
      end
    for (int t = 0; t < TAGS; t++)
      push_packet(rand_meta(), 3'b000, 3'b000);
    wait_quiet(2000);
    check_counters("after orders meeting merges and reads");
    check_status("after orders meeting merges and reads");

    // A core reset with every entry in quarantine. The lookups returned after it find
    // free entries and are protocol errors.
    set_config(4, rand_defaults());
    first = int'(next_tag);
    for (int t = 0; t < TAGS; t++)
      push_packet(rand_meta(), 3'b001 << (t % 3), 3'b000);
    wait_quiet(12000);
    core_reset_pulse(4);
    wait_cycles(60);
    for (int t = 0; t < TAGS; t++)
      send_after(t % 3, rand_ret(9'((first + t) % TAGS)), cycle + 1);
    wait_quiet(1000);
    check_counters("after returns for entries quarantined before a core reset");

    // The interval takes the TIMEOUT held two cycles after the order. A write of 1000 lands
    // in a fixed cycle counted from an aligned hclk edge, and the head's admission moves its
    // order at 40 against that cycle. The first offset at which the head is not timed out
    // puts the order in the landing cycle, so exactly the two offsets before it must give
    // an interval of 1000 and the ones before those an interval of 40.
    boundary = NONE;
    for (int k = CAPTURE_FIRST; k <= CAPTURE_FIRST + 30 && boundary == NONE; k++) begin
      capture_case(k, 1'b0, timed_out, wait_length);
      if (!timed_out)
        boundary = k;
    end
    if (boundary == NONE || boundary < CAPTURE_FIRST + 5) begin
      fail($sformatf("bench: TIMEOUT 1000 landed at offset %0d, outside the sweep", boundary));
      boundary = CAPTURE_FIRST + 5;
    end
    $display("TIMEOUT 1000 lands before the order of a head admitted %0d cycles after the edge", boundary);
    for (int k = boundary - 5; k < boundary; k++) begin
      capture_case(k, 1'b1, timed_out, wait_length);
      $display("TIMEOUT 1000 landing %0d cycles after the order at 40: quarantine wait %0d cycles", boundary - k,
               wait_length);
      if (!timed_out)
        fail($sformatf("head admitted %0d cycles before the landing offset not timed out", boundary - k));
      else if ((wait_length > 500) != (k >= boundary - 2))
        fail($sformatf("TIMEOUT 1000 landing %0d cycles after the order: quarantine wait %0d cycles", boundary - k,
                       wait_length));
    end
    check_counters("after TIMEOUT landing around an order");
  endtask

  // One head with a lost TCAM lookup alone after a core reset, TIMEOUT 40, and a write of
  // 1000 started CAPTURE_LEAD hclk cycles after an hclk edge that comes 0.3 to 0.4 clk
  // periods after a clk edge. The write then meets the synchronizers at the same phase in
  // every trial and lands in the same cycle counted from that edge. The head is admitted
  // `offset` cycles after the edge. With `wrap` set the lookup stays lost and 511 packets
  // follow, so that the allocator waits on the head's entry, and `wait_length` is that wait.
  task automatic capture_case(input int offset, input bit wrap, output bit timed_out, output int wait_length);
    int seq;
    int seq_next;
    int edge_cycle;
    int edge_hcycle;
    int start;
    set_config(40, rand_defaults());
    core_reset_pulse(4);
    wait_quiet(400);
    start = cycle;
    while (!adm_ready && cycle < start + 300)
      @(step_done);
    do
      @(hstep_done);
    while ($realtime - clk_rise_ns < 0.3 * period_ns || $realtime - clk_rise_ns > 0.4 * period_ns);
    edge_cycle = cycle;
    edge_hcycle = hcycle;
    wait_until_cycle(edge_cycle + offset - 1);
    admit(rand_meta(), 3'b100, 3'b000, seq);
    if (pk_adm[seq % RING] != edge_cycle + offset || hcycle >= edge_hcycle + CAPTURE_LEAD - 1)
      fail($sformatf("bench: head planned %0d cycles after the edge came after %0d", offset,
                     pk_adm[seq % RING] - edge_cycle));
    while (hcycle < edge_hcycle + CAPTURE_LEAD - 1)
      @(hstep_done);
    ahb_write(REG_TIMEOUT, 1000);
    wait_until_cycle(pk_adm[seq % RING] + 100);
    timed_out = rel_seq > seq;
    wait_length = NONE;
    if (!timed_out) begin
      send_after(2, rand_ret(9'(seq_tag(seq))), cycle + 1);
      wait_released(seq, 200);
    end else if (!wrap)
      send_after(2, rand_ret(9'(seq_tag(seq))), cycle + 1);
    else begin
      for (int i = 0; i < TAGS - 1; i++)
        push_packet(rand_meta(), 3'b000, 3'b000);
      admit(rand_meta(), 3'b000, 3'b000, seq_next);
      wait_length = pk_adm[seq_next % RING] - pk_adm[(seq_next - 1) % RING];
    end
    wait_quiet(400);
  endtask

  // ECC
  task automatic ecc_meta_case(input int bank, input int mem, input int bit_a, input int bit_b, input bit two);
    int seq;
    wait_quiet(300);
    arm_injection(bank, 0, mem, bit_a, bit_b, two);
    for (int i = 0; i < 4; i++)
      admit(rand_meta(), 3'b000, 3'b000, seq);
    wait_quiet(300);
    if (inj_meta_on)
      fail("bench: metadata injection not used");
    check_status("after a metadata injection");
  endtask

  // One packet in `bank`; the injection lands on the first return, which writes `field`.
  task automatic ecc_result_case(input int bank, input int field, input int bit_a, input int bit_b, input bit two,
                                 input bit overwrite);
    int seq;
    int tag;
    int at;
    wait_quiet(300);
    align_bank(bank);
    admit(rand_meta(), 3'b111, 3'b000, seq);
    tag = seq_tag(seq);
    wait_cycles(10);
    arm_injection(bank, 1, field / 2, bit_a, bit_b, two);
    at = cycle + 4;
    send_at(0, make_ret(9'(tag), 2'd1, 1'b1, 2'(field), 24'(rand32()), 1'b0, 2'd0, 24'h0), at);
    if (overwrite)
      send_at(1, make_ret(9'(tag), 2'd3, 1'b1, 2'(field), 24'(rand32()), 1'b0, 2'd0, 24'h0), at + 3);
    else
      send_at(1, make_ret(9'(tag), 2'd0, 1'b0, 2'd0, 24'h0, 1'b0, 2'd0, 24'h0), at + 3);
    send_at(2, make_ret(9'(tag), 2'd0, 1'b1, 2'((field + 1) % 4), 24'(rand32()), 1'b1, 2'((field + 2) % 4),
                        24'(rand32())), at + 5);
    wait_quiet(300);
    if (inj_res_on)
      fail("bench: result injection not used");
    check_status("after a result injection");
  endtask

  // Arm an injection without reading it back, and wait out the configuration transfer
  task automatic quick_injection(input int bank, input int kind, input int mem, input int bit_a, input int bit_b,
                                 input bit two);
    ahb_write(REG_INJECT, 32'h1 | (32'(bank) << 1) | (32'(kind) << 3) | (32'(mem) << 4) | (32'(bit_a) << 8) |
                          (32'(bit_b) << 16) | (32'(two) << 22));
    wait_cycles(36);
  endtask

  task automatic test_ecc();
    int field;
    int low;
    int bit_a;
    int bit_b;
    int bank;
    int seq;
    logic [223:0] meta;
    logic [47:0] value;
    set_config(0, rand_defaults());

    // memories start random, so unwritten fields must never be flagged
    lat_min = 2;
    lat_max = 30;
    for (int i = 0; i < 300; i++)
      push_packet(rand_meta(), 3'(rand32()), 3'b111);
    wait_quiet(2000);

    for (int bank = 0; bank < 4; bank++) begin
      // metadata, one and two bits
      ecc_meta_case(bank, urange(0, 3), urange(0, 62), 0, 1'b0);
      bit_a = urange(0, 62);
      bit_b = (bit_a + urange(1, 62)) % 63;
      ecc_meta_case(bank, urange(0, 3), bit_a, bit_b, 1'b1);

      // results, one and two bits in the written field
      field = urange(0, 3);
      low = 30 * (field % 2);
      ecc_result_case(bank, field, low + urange(0, 29), 0, 1'b0, 1'b0);
      field = urange(0, 3);
      low = 30 * (field % 2);
      bit_a = urange(0, 29);
      bit_b = (bit_a + urange(1, 29)) % 30;
      ecc_result_case(bank, field, low + bit_a, low + bit_b, 1'b1, 1'b0);
    end

    // bit 63 of a metadata word is outside the code word
    ecc_meta_case(1, 2, 63, 0, 1'b0);
    // two data bits of a field, released as read
    ecc_result_case(2, 0, 3, 17, 1'b1, 1'b0);
    // a flip outside the write mask changes nothing but uses the injection
    ecc_result_case(3, 2, 45, 0, 1'b0, 1'b0);
    // an error overwritten by a higher priority return is gone
    ecc_result_case(0, 1, 31, 40, 1'b1, 1'b1);
    // errors in metadata and result of one record
    wait_quiet(300);
    begin
      int seq;
      int tag;
      align_bank(1);
      arm_injection(1, 0, 3, 12, 0, 1'b0);
      admit(rand_meta(), 3'b001, 3'b000, seq);
      tag = seq_tag(seq);
      arm_injection(1, 1, 1, 33, 50, 1'b1);
      send_at(0, make_ret(9'(tag), 2'd2, 1'b1, 2'd3, 24'(rand32()), 1'b1, 2'd0, 24'(rand32())), cycle + 3);
      wait_quiet(300);
    end

    // Every bit of every metadata quarter and of both result memories: alone with the
    // data bit at 1, alone with it at 0, and with a second bit. The bank moves on with
    // each injection.
    for (int mem = 0; mem < 4; mem++)
      for (int position = 0; position < 64; position++)
        for (int variant = 0; variant < 3; variant++) begin
          bank = (position + mem + variant) % 4;
          // The first of each bit waits until the gates have closed, so that the command
          // meets an idle bank with settings unlike the last ones: another bit and two
          // bits flipped, not one.
          if (variant == 0)
            wait_cycles(32);
          quick_injection(bank, 0, mem, position, (position + urange(1, 62)) % 63, variant == 2);
          align_bank(bank);
          meta = rand_meta();
          if (position < 56)
            meta[56 * mem + position] = variant == 0;
          admit(meta, 3'b000, 3'b000, seq);
        end
    for (int mem = 0; mem < 2; mem++)
      for (int position = 0; position < 64; position++)
        for (int variant = 0; variant < 3; variant++) begin
          bank = (position + mem + variant + 1) % 4;
          align_bank(bank);
          admit(rand_meta(), 3'b001, 3'b000, seq);
          quick_injection(bank, 1, mem, position, (position + urange(1, 59)) % 60, variant == 2);
          value = {24'(rand32()), 24'(rand32())};
          if (position < 60 && position % 30 < 24)
            value[24 * (position / 30) + position % 30] = variant == 0;
          send_at(0, make_ret(9'(seq_tag(seq)), 2'(rand32()), 1'b1, 2'(2 * mem), value[23:0], 1'b1,
                              2'(2 * mem + 1), value[47:24]), cycle + 1);
        end
    wait_quiet(1000);
    if (inj_meta_on || inj_res_on)
      fail("bench: an injection of the sweep was not used");

    // Admissions swept across the arrival of an injection command at the core. The block
    // is idle before, so the bank's gate opens only for the admission, and each command
    // flips one bit where the one before flipped two, or the reverse. The flip lands on
    // the admission that meets the command or on the next one to that bank. The reference
    // model takes one admission for each injection, so a traced run leaves the sweep out.
    for (int trial = 0; trial < (trace ? 0 : 4 * ALT_OFFSETS); trial++) begin
      int seq_a;
      int seq_b;
      int written;
      bank = trial % 4;
      wait_quiet(300);
      align_bank(bank);
      wait_cycles(24);
      alt_mode = 1'b1;
      alt_hits = 0;
      bit_a = urange(0, 55);
      bit_b = (bit_a + urange(1, 55)) % 56;
      ahb_write(REG_INJECT, 32'h1 | (32'(bank) << 1) | (32'(urange(0, 3)) << 4) | (32'(bit_a) << 8) |
                            (32'(bit_b) << 16) | (32'(trial % 2) << 22));
      written = cycle;
      wait_cycles(trial / 4);
      admit(rand_meta(), 3'b000, 3'b000, seq_a);
      wait_until_cycle(written + 40);
      align_bank(bank);
      admit(rand_meta(), 3'b000, 3'b000, seq_b);
      wait_quiet(300);
      alt_mode = 1'b0;
      if (alt_hits != 1)
        fail($sformatf("injection met by an admission %0d cycles after its write flipped %0d records", trial / 4,
                       alt_hits));
    end
    check_counters("after injections");
  endtask

  // TIES AND BACK-TO-BACK RETURNS
  function automatic bit deep_bank(input int round, input int tag);
    if (round < 28)
      return tag % 4 == round % 4;
    return tag % 4 == round % 4 || tag % 4 == (round + 1) % 4;
  endfunction

  task automatic test_ties();
    int seq;
    int tag;
    int at;
    int first;
    int second;
    int third;
    int helpers [3];
    int seqs [13];
    int bank;
    logic [23:0] winner;
    logic [2:0] ports;
    set_config(0, rand_defaults());

    // equal priority in one cycle: port order EM, LPM, TCAM
    for (int combo = 0; combo < 4; combo++) begin
      ports = combo == 0 ? 3'b011 : combo == 1 ? 3'b101 : combo == 2 ? 3'b110 : 3'b111;
      admit(rand_meta(), 3'b111, 3'b000, seq);
      tag = seq_tag(seq);
      at = cycle + RETURN_AFTER;
      for (int p = 0; p < 3; p++)
        if (ports[p])
          send_at(p, make_ret(9'(tag), 2'd1, 1'b1, 2'd2, 24'(rand32()), 1'b0, 2'd0, 24'h0), at);
        else
          send_at(p, make_ret(9'(tag), 2'd0, 1'b0, 2'd0, 24'h0, 1'b0, 2'd0, 24'h0), at + 4);
      wait_quiet(300);
    end

    // equal priority from two ports with a backlog in front of the earlier one
    for (int pair = 0; pair < 6; pair++) begin
      first = pair / 2;
      second = (first + 1 + pair % 2) % 3;
      third = 3 - first - second;
      wait_quiet(300);
      align_bank(urange(0, 3));
      for (int i = 0; i < 13; i++)
        admit(rand_meta(), i % 4 == 0 ? 3'b111 : 3'b000, 3'b000, seqs[i]);
      for (int h = 0; h < 3; h++)
        helpers[h] = seq_tag(seqs[4 * h]);
      tag = seq_tag(seqs[12]);
      at = cycle + RETURN_AFTER;
      for (int h = 0; h < 3; h++) begin
        send_at(first, rand_ret(9'(helpers[h])), at + h);
        send_at(third, rand_ret(9'(helpers[h])), at + h);
        send_at(second, rand_ret(9'(helpers[h])), at + 12 + h);
      end
      winner = 24'(rand32());
      send_at(first, make_ret(9'(tag), 2'd1, 1'b1, 2'd1, winner, 1'b0, 2'd0, 24'h0), at + 3);
      send_at(second, make_ret(9'(tag), 2'd1, 1'b1, 2'd1, ~winner, 1'b0, 2'd0, 24'h0), at + 4);
      send_at(third, make_ret(9'(tag), 2'd0, 1'b1, 2'd3, 24'(rand32()), 1'b0, 2'd0, 24'h0), at + 16);
      wait_quiet(300);
      if (field_of(seqs[12], 1) != winner)
        fail($sformatf("tie between ports %0d and %0d with a backlog: later return won", first, second));
    end

    // same field in both updates on every port, and the other update forms
    for (int p = 0; p < 3; p++) begin
      for (int form = 0; form < 3; form++) begin
        admit(rand_meta(), 3'b001 << p, 3'b000, seq);
        tag = seq_tag(seq);
        case (form)
          0: send_at(p, make_ret(9'(tag), 2'(p), 1'b1, 2'(p + 1), 24'(rand32()), 1'b1, 2'(p + 1), 24'(rand32())),
                     cycle + RETURN_AFTER);
          1: send_at(p, make_ret(9'(tag), 2'(p), 1'b0, 2'(p), 24'(rand32()), 1'b1, 2'(p + 1), 24'(rand32())),
                     cycle + RETURN_AFTER);
          default: send_at(p, make_ret(9'(tag), 2'(p), 1'b1, 2'(p), 24'(rand32()), 1'b1, 2'(p + 2), 24'(rand32())),
                           cycle + RETURN_AFTER);
        endcase
        wait_quiet(300);
      end

      // both updates name a field that another port wrote at a lower priority
      admit(rand_meta(), 3'b111, 3'b000, seq);
      tag = seq_tag(seq);
      send_at((p + 1) % 3, make_ret(9'(tag), 2'd0, 1'b1, 2'(p), 24'(rand32()), 1'b0, 2'd0, 24'h0), cycle + RETURN_AFTER);
      send_at(p, make_ret(9'(tag), 2'd2, 1'b1, 2'(p), 24'(rand32()), 1'b1, 2'(p), 24'(rand32())), cycle + RETURN_AFTER + 2);
      send_at((p + 2) % 3, make_ret(9'(tag), 2'd0, 1'b0, 2'd0, 24'h0, 1'b0, 2'd0, 24'h0), cycle + RETURN_AFTER + 4);
      wait_quiet(300);
    end

    // back-to-back returns to one tag, rising, falling and equal priority
    for (int order = 0; order < 4; order++) begin
      admit(rand_meta(), 3'b111, 3'b000, seq);
      tag = seq_tag(seq);
      at = cycle + RETURN_AFTER;
      for (int p = 0; p < 3; p++) begin
        logic [1:0] prio;
        prio = order == 0 ? 2'(p + 1) : order == 1 ? 2'(3 - p) : order == 2 ? 2'd2 : 2'(rand32());
        send_at(p, make_ret(9'(tag), prio, 1'b1, 2'd0, 24'(rand32()), 1'b1, 2'(1 + p), 24'(rand32())), at + p);
      end
      wait_quiet(300);
    end

    // Priority bits of every entry and field. A stored 0 must lose to 1, and a stored 3
    // must beat another 3, so each priority bit held at 1 or at 0 changes a record. Four
    // packets for each tag, the returns two cycles apart, so that the entry holds its state
    // for a cycle between merges.
    for (int i = 0; i < 4 * TAGS; i++) begin
      logic [1:0] prio;
      logic [1:0] field;
      prio = (i / TAGS) % 2 == 0 ? 2'd0 : 2'd3;
      field = i < 2 * TAGS ? 2'd0 : 2'd2;
      admit(rand_meta(), 3'b111, 3'b000, seq);
      tag = seq_tag(seq);
      at = cycle + RETURN_AFTER;
      for (int p = 0; p < 3; p++) begin
        if (p > 0 && prio != 2'd3)
          prio = 2'd1;
        send_at(p, make_ret(9'(tag), prio, 1'b1, field, 24'(rand32()), 1'b1, field + 2'd1, 24'(rand32())), at + 2 * p);
      end
    end
    wait_quiet(600);

    // dense random returns so that one tag's returns meet often
    lat_min = 1;
    lat_max = 6;
    pct_upd1 = 80;
    for (int i = 0; i < 400; i++)
      push_packet(rand_meta(), chance(80) ? 3'b111 : 3'(rand32()), 3'b111);
    wait_quiet(3000);
    check_counters("after ties");

    // Deep queues: about 40 packets of one bank get their returns at once, so the bank's
    // queue fills as far as the credits allow. In the first 16 rounds all three ports
    // answer and one of them starts late: 8 cycles in the first 12 rounds, for every bank
    // and port, so that all 8 of its buffer entries fill behind the others, then 1 to 7
    // cycles. In the next 12 rounds only two ports answer, so the queue grows by one a
    // cycle and each port's return is queued at every depth in turn. In the last 4 rounds
    // two neighbouring banks share the returns, which every engine answers in random
    // order. Both queues then stay deep, and each buffer holds returns for both banks,
    // so a slot that one bank's queue frees is refilled while the other bank's returns
    // in the same buffer still wait.
    // Priorities are drawn from two values to make ties common.
    for (int round = 0; round < 32; round++) begin
      bank = round % 4;
      ports = round < 16 || round >= 28 ? 3'b111 : 3'b111 & ~(3'b001 << ((round - 16) / 4));
      wait_quiet(600);
      first = int'(next_tag);
      for (int i = 0; i < 160; i++)
        push_packet(rand_meta(), deep_bank(round, first + i) ? ports : 3'b000, 3'b000);
      wait_admitted(adm_count + 160, 400);
      for (int i = 0; i < 160; i++)
        if (deep_bank(round, first + i))
          for (int p = 0; p < 3; p++)
            if (ports[p])
              send_after(p, make_ret(9'((first + i) % TAGS), 2'(1 + rand32() % 2), chance(90), 2'(rand32()),
                                     24'(rand32()), chance(70), 2'(rand32()), 24'(rand32())),
                         cycle + 1 + (round >= 16 ? 0 : round < 12 ? (p == round / 4 ? 8 : 0) :
                                                                     (p == round % 3 ? urange(1, 7) : 0)));
      wait_quiet(1000);
    end
    check_credits_full("after deep queues");
    check_counters("after deep queues");
  endtask

  // PARTNER LINK DROPS
  task automatic wait_credit_pulse(input int port);
    int start;
    start = cycle;
    while (credit_cycle[port] != cycle) begin
      @(step_done);
      if (cycle > start + 500) begin
        fail($sformatf("no credit pulse on port %0d", port));
        return;
      end
    end
  endtask

  task automatic test_links();
    logic [31:0] status;
    real admit_rate;
    real release_rate;
    int seq;
    int rel_before;
    set_config(30, rand_defaults());
    lat_min = 2;
    lat_max = 8;

    // LPM engine reset in mid-traffic, with a return sent while it is down
    for (int i = 0; i < 200; i++)
      push_packet(rand_meta(), 3'b111, 3'b111);
    wait_admitted(adm_count + 80, 600);
    engine_down_req[1] = 1'b1;
    wait_cycles(4);
    send_bogus_at(1, rand_ret(9'(rand32())), cycle + 2);
    wait_cycles(8);
    engine_down_req[1] = 1'b0;
    wait_quiet(3000);
    check_credits_full("after an engine reset");
    check_counters("after an engine reset");

    // release receiver reset in mid-traffic
    for (int i = 0; i < 150; i++)
      push_packet(rand_meta(), 3'b111, 3'b111);
    wait_admitted(adm_count + 60, 600);
    receiver_down_req = 1'b1;
    wait_cycles(20);
    receiver_down_req = 1'b0;
    wait_quiet(2000);
    check_credits_full("after a receiver reset");

    // Receiver drops at successive offsets into a stream of one record per cycle. A
    // record taken in the cycle of the drop waits in the output register, and none is lost.
    for (int offset = 0; offset < 12; offset++) begin
      for (int i = 0; i < 40; i++)
        push_packet(rand_meta(), 3'b000, 3'b000);
      while (rel_count == 0 || pk_rel[(rel_seq - 1) % RING] != cycle)
        @(step_done);
      wait_cycles(offset);
      receiver_down_req = 1'b1;
      wait_cycles(1);
      receiver_down_req = 1'b0;
      wait_quiet(2000);
    end
    check_credits_full("after receiver drops in a record stream");

    // receiver back-pressure
    rx_drain_pct = 25;
    for (int i = 0; i < 80; i++)
      push_packet(rand_meta(), 3'(rand32()), 3'b111);
    wait_quiet(2000);
    rx_drain_pct = 100;

    // STATUS while a return link and the release link are down
    wait_cycles(50);
    engine_down_req[1] = 1'b1;
    wait_cycles(6);
    ahb_read(REG_STATUS, status);
    if (status[4:1] !== 4'b1101)
      fail($sformatf("STATUS %08h with the LPM link down", status));
    engine_down_req[1] = 1'b0;
    wait_cycles(40);
    receiver_down_req = 1'b1;
    wait_cycles(6);
    ahb_read(REG_STATUS, status);
    if (status[4:1] !== 4'b0111)
      fail($sformatf("STATUS %08h with the release link down", status));
    receiver_down_req = 1'b0;
    wait_cycles(40);
    check_credits_full("after links down for a STATUS read");

    // STATUS[4] read back to back through a receiver drop of 100 cycles, from before the
    // drop to after the link is up again, with the read starts stepped by one cycle
    for (int offset = 0; offset < 4; offset++) begin
      wait_cycles(30);
      receiver_down_req = 1'b1;
      fork
        begin
          wait_cycles(100);
          receiver_down_req = 1'b0;
        end
        begin
          wait_cycles(offset);
          for (int i = 0; i < 16; i++)
            check_release_link("reads through a receiver drop");
        end
      join
      wait_cycles(40);
    end
    $display("STATUS[4] reads: %0d with the link up, %0d down, %0d across a change", link_reads[0], link_reads[1],
             link_reads[2]);
    if (link_reads[0] == 0 || link_reads[1] == 0 || link_reads[2] == 0)
      fail("bench: the STATUS[4] reads did not meet the link up, down and changing");
    check_credits_full("after STATUS reads through a receiver drop");

    // drops of the shortest length while the block is idle and its gates closed
    for (int p = 0; p < 3; p++) begin
      wait_cycles(100);
      engine_down_req[p] = 1'b1;
      wait_cycles(1);
      engine_down_req[p] = 1'b0;
      send_bogus_at(p, rand_ret(9'(rand32())), cycle + 3);
      wait_cycles(40);
      check_credits_full($sformatf("after an idle drop of port %0d", p));
    end
    wait_cycles(100);
    receiver_down_req = 1'b1;
    wait_cycles(1);
    receiver_down_req = 1'b0;
    wait_cycles(40);
    check_credits_full("after an idle receiver drop");
    check_counters("after idle drops");

    // A 4-cycle core reset from the cycle after an LPM credit pulse, in full traffic.
    // The engine must end with exactly 8 credits and traffic resume at full rate.
    set_config(1000, rand_defaults());
    lat_min = 24;
    lat_max = 40;
    slot_mode = 1'b1;
    for (int i = 0; i < 1200; i++)
      push_packet(rand_meta(), 3'b111, 3'b111);
    wait_admitted(adm_count + 200, 1000);
    wait_credit_pulse(1);
    core_reset_pulse(4);
    wait_cycles(200);
    measure_rates(400, admit_rate, release_rate);
    $display("after a core reset behind a credit pulse: %0.4f admitted and %0.4f released per cycle", admit_rate,
             release_rate);
    if (admit_rate < 1.0 || release_rate < 1.0)
      fail("traffic after a core reset behind a credit pulse is below one packet per cycle");
    adm_q.delete();
    slot_mode = 1'b0;
    wait_quiet(3000);
    check_credits_full("after a core reset behind a credit pulse");
    check_counters("after a core reset behind a credit pulse");

    // The EM engine drops its link-up in the cycle after an admission with mask EM, so
    // the lookup is lost. The packet leaves by time-out and its entry stays in quarantine
    // until the allocator ends it.
    set_config(200, rand_defaults());
    lat_min = 2;
    lat_max = 8;
    wait_quiet(400);
    admit(rand_meta(), 3'b001, 3'b001, seq);
    engine_down_req[0] = 1'b1;
    wait_cycles(1);
    engine_down_req[0] = 1'b0;
    wait_released(seq, 400);
    if (pk_rel_status[seq % RING][12:9] != 4'b0011)
      fail($sformatf("packet whose EM lookup was lost in an engine reset left with status %05h",
                     pk_rel_status[seq % RING]));
    for (int i = 1; i < TAGS; i++)
      push_packet(rand_meta(), 3'b000, 3'b000);
    push_packet(rand_meta(), 3'b001, 3'b001);
    wait_admitted(adm_count + TAGS - adm_q.size(), 2000);
    wait_quiet(2000);

    // The LPM engine drops its link-up for exactly 8 cycles from the cycle after a
    // credit pulse. The lookups it held are lost and their packets time out.
    set_config(60, rand_defaults());
    lat_min = 2;
    lat_max = 8;
    for (int i = 0; i < 300; i++)
      push_packet(rand_meta(), 3'b111, 3'b111);
    wait_admitted(adm_count + 100, 1000);
    wait_credit_pulse(1);
    engine_down_req[1] = 1'b1;
    wait_cycles(1);
    engine_down_req[1] = 1'b0;
    wait_quiet(3000);
    check_credits_full("after an 8-cycle LPM drop");
    check_counters("after an 8-cycle LPM drop");

    // the same with the timer disabled: the head waits until a core reset
    set_config(0, rand_defaults());
    wait_quiet(400);
    admit(rand_meta(), 3'b001, 3'b001, seq);
    engine_down_req[0] = 1'b1;
    wait_cycles(1);
    engine_down_req[0] = 1'b0;
    for (int i = 0; i < 20; i++)
      push_packet(rand_meta(), 3'b000, 3'b000);
    rel_before = rel_seq;
    wait_cycles(600);
    if (rel_seq != rel_before || rel_seq != seq)
      fail("records released past a head whose lookup was lost with TIMEOUT at 0");
    core_reset_pulse(6);
    set_config(30, rand_defaults());

    // traffic afterwards, through the tags that the lost lookups hold in quarantine
    for (int i = 0; i < 200; i++)
      push_packet(rand_meta(), 3'b111, 3'b111);
    wait_quiet(2000);
    check_credits_full("after link drops");
    check_counters("after link drops");
    check_status("after link drops");
  endtask

  // The withheld lookups of a packet come back a little after its timed-out record.
  task automatic late_return(input int seq, input logic [2:0] ports);
    wait_released(seq, 6000);
    wait_cycles(urange(1, 60));
    for (int p = 0; p < 3; p++)
      if (ports[p])
        send_after(p, rand_ret(9'(seq_tag(seq))), cycle + 1);
  endtask

  // MIXED TRAFFIC
  // Random masks, latencies and answer order, a slow receiver, a few lookups that come
  // back only after their packet timed out, and default actions changed under traffic.
  task automatic test_mixed();
    int seq;
    logic [2:0] mask;
    logic [2:0] auto_mask;
    set_config(80, rand_defaults());
    lat_min = 1;
    lat_max = 70;
    pct_oldest = 40;
    pct_upd1 = 70;
    rx_drain_pct = 70;
    for (int i = 0; i < 1500; i++) begin
      mask = 3'(rand32());
      auto_mask = mask;
      if (chance(1))
        auto_mask[urange(0, 2)] = 1'b0;
      if (auto_mask == mask) begin
        push_packet(rand_meta(), mask, auto_mask);
      end else begin
        admit(rand_meta(), mask, auto_mask, seq);
        fork
          late_return(seq, mask & ~auto_mask);
        join_none
      end
      if (i == 500 || i == 1000)
        ahb_write(REG_DEFAULT + 12'(4 * urange(0, 3)), rand32());
    end
    wait_quiet(8000);
    check_credits_full("after mixed traffic");
    check_counters("after mixed traffic");
    check_status("after mixed traffic");
  endtask

  // PROTOCOL ERRORS AND REGISTER ACCESS
  task automatic test_protocol();
    int seq;
    int tag;
    int seqs [5];
    logic [31:0] data;
    logic [31:0] saved;
    bit err;
    int waits;
    set_config(0, rand_defaults());

    // returns for free entries, on every port and bank
    for (int p = 0; p < 3; p++)
      for (int b = 0; b < 4; b++)
        send_at(p, rand_ret(9'((int'(next_tag) + 40 + 4 * b + p) % TAGS)), cycle + 2 + b);
    wait_quiet(200);

    // On every port a return while the engine's link-up is low, and one in the first
    // cycle after it rises again, before the block has granted a credit
    for (int p = 0; p < 3; p++) begin
      wait_cycles(30);
      engine_down_req[p] = 1'b1;
      wait_cycles(1);
      engine_down_req[p] = 1'b0;
      send_bogus_at(p, rand_ret(9'(rand32())), engine_down_cycle[p] + 3);
      send_bogus_at(p, rand_ret(9'(rand32())), engine_down_cycle[p] + LINK_LOW_MIN);
      wait_cycles(40);
      check_credits_full($sformatf("after returns without a link or credit on port %0d", p));
    end
    check_counters("after returns without a link or credit");

    // returns from ports that are not pending, and a duplicate
    admit(rand_meta(), 3'b011, 3'b000, seq);
    tag = seq_tag(seq);
    send_at(2, rand_ret(9'(tag)), cycle + RETURN_AFTER);
    send_at(0, rand_ret(9'(tag)), cycle + RETURN_AFTER + 1);
    send_at(0, rand_ret(9'(tag)), cycle + RETURN_AFTER + 2);
    send_at(1, rand_ret(9'(tag)), cycle + RETURN_AFTER + 9);
    wait_quiet(200);
    // after its release the entry is free again
    send_at(1, rand_ret(9'(tag)), cycle + 2);
    wait_quiet(200);
    check_counters("after protocol errors");

    // packets in flight in STATUS
    for (int i = 0; i < 5; i++)
      admit(rand_meta(), 3'b111, 3'b000, seqs[i]);
    wait_cycles(40);
    check_status("with five packets waiting");
    for (int i = 0; i < 5; i++)
      for (int p = 0; p < 3; p++)
        send_after(p, rand_ret(9'(seq_tag(seqs[i]))), cycle + 2);
    wait_quiet(300);

    // register map
    check_config_registers();
    expect_read(12'h048, 32'hffff_ffff, 32'h0);
    expect_read(12'h100, 32'hffff_ffff, 32'h0);
    expect_read(12'hffc, 32'hffff_ffff, 32'h0);
    ahb_write(12'h050, 32'hffff_ffff);
    expect_read(12'h050, 32'hffff_ffff, 32'h0);
    ahb_write(REG_ID, 32'h1234_5678);
    ahb_write(REG_STATUS, 32'hffff_ffff);
    ahb_write(REG_LATE, 32'h0000_1234);
    ahb_write(REG_PROTO, 32'h0000_1234);
    ahb_write(REG_ECC + 4, 32'h1234_1234);
    expect_read(REG_ID, 32'hffff_ffff, ID_VALUE);
    check_status("after writes to read-only registers");
    check_counters("after writes to read-only registers");
    ahb_write(REG_INJECT, 32'h0035_2a3c);
    expect_read(REG_INJECT, 32'h007f_3f3f, 32'h0035_2a3c);
    check_status("after an injection write without arm");

    // every TIMEOUT bit, restored before traffic
    ahb_write(REG_TIMEOUT, 32'hffff_a5c3);
    expect_read(REG_TIMEOUT, 32'hffff_ffff, 32'h0000_a5c3);
    ahb_write(REG_TIMEOUT, 32'h0000_5a3c);
    expect_read(REG_TIMEOUT, 32'hffff_ffff, 32'h0000_5a3c);
    ahb_write(REG_TIMEOUT, 32'h0);

    // sizes other than a word get ERROR and change nothing
    ahb_read(REG_TIMEOUT, saved);
    for (int size = 0; size < 4; size++)
      if (size != 2) begin
        ahb_xfer(1'b1, REG_TIMEOUT, 32'h0000_7777, 3'(size), 1'b0, data, err, waits);
        if (!err)
          fail($sformatf("write of size %0d got OKAY", size));
        ahb_xfer(1'b0, REG_ID, 32'h0, 3'(size), 1'b0, data, err, waits);
        if (!err)
          fail($sformatf("read of size %0d got OKAY", size));
      end
    expect_read(REG_TIMEOUT, 32'hffff_ffff, saved);

    // transfers that are not selected or idle are not taken
    while (ahb_busy)
      @(hstep_done);
    ahb_busy = 1'b1;
    ahb_next();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = REG_TIMEOUT;
    ahb_next();
    ahb_hwdata = 32'h0000_4321;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b00;
    ahb_haddr = REG_DEFAULT;
    ahb_next();
    ahb_hwdata = 32'h00ee_eeee;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b01;
    ahb_haddr = REG_DEFAULT + 4;
    ahb_next();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'h00dd_dddd;
    ahb_busy = 1'b0;
    check_config_registers();

    // PROTO_COUNT saturates. Every engine drops its link-up and sends a return in every
    // cycle, three drops a cycle, so 21,845 cycles reach 0xFFFF.
    engine_down_req = '{1'b1, 1'b1, 1'b1};
    wait_cycles(3);
    flood = '{1'b1, 1'b1, 1'b1};
    wait_cycles(21900);
    flood = '{1'b0, 1'b0, 1'b0};
    engine_down_req = '{1'b0, 1'b0, 1'b0};
    wait_cycles(40);
    check_credits_full("after the PROTO_COUNT flood");
    check_counters("after PROTO_COUNT saturated");

    // traffic still fine
    for (int i = 0; i < 100; i++)
      push_packet(rand_meta(), 3'(rand32()), 3'b111);
    wait_quiet(2000);
    check_counters("end of protocol");
  endtask

  // RETURN CREDIT AFTER AN ENGINE RESET
  // The engine drops its link-up for 8 cycles while the block's stays high. From its
  // link-up to the first credit pulse it sends a return in every cycle, the last one in
  // the pulse's own cycle, and none of them has a credit. The packet's lookup follows in
  // the next cycle on that pulse.
  task automatic test_return_credit();
    int seq;
    int slot;
    set_config(0, rand_defaults());
    for (int p = 0; p < 3; p++) begin
      admit(rand_meta(), 3'b001 << p, 3'b000, seq);
      slot = seq % RING;
      wait_cycles(20);
      engine_down_req[p] = 1'b1;
      wait_cycles(1);
      engine_down_req[p] = 1'b0;
      creditless[p] = 1'b1;
      wait_until_cycle(engine_down_cycle[p] + LINK_LOW_MIN);
      send_after(p, rand_ret(9'(seq_tag(seq))), cycle + 1);
      wait_released(seq, 200);
      $display("port %0d: link-up in cycle %0d, returns without a credit in cycles %0d to %0d, lookup in cycle %0d", p,
               engine_down_cycle[p] + LINK_LOW_MIN, creditless_first[p], creditless_last[p], pk_arr_cycle[slot][0]);
      if (creditless[p] || creditless_first[p] == creditless_last[p])
        fail($sformatf("bench: no cycle without a pulse before the first credit pulse on port %0d", p));
      else if (pk_narr[slot] != 1 || pk_arr_cycle[slot][0] != creditless_last[p] + 1)
        fail($sformatf("bench: lookup on port %0d not returned in the cycle after the first pulse", p));
      creditless[p] = 1'b0;
      wait_cycles(40);
      check_credits_full($sformatf("after a return in the first pulse's cycle on port %0d", p));
    end
    check_counters("after returns in the first pulse's cycle");

    // traffic on every port afterwards
    set_config(200, rand_defaults());
    for (int i = 0; i < 100; i++)
      push_packet(rand_meta(), 3'(rand32()), 3'b111);
    wait_quiet(2000);
    check_credits_full("after traffic following the engine resets");
    check_counters("after traffic following the engine resets");
    check_status("after traffic following the engine resets");
  endtask

  // RELEASE CREDIT BEFORE THE LINK-UP
  // The receiver stays up through a core reset and offers no entry, yet drives one
  // credit pulse in the last cycle before rel_block_up rises. A packet without lookups
  // then waits for the receiver's first grant on the link.
  task automatic test_release_credit();
    int seq;
    int depth;
    set_config(0, rand_defaults());
    depth = rx_depth;
    for (int width = 4; width <= 8; width++) begin
      wait_quiet(300);
      rx_depth = 0;
      core_reset_pulse(width);
      rx_stray_cycle = core_release_cycle + LINK_UP_STEP - 1;
      admit(rand_meta(), 3'b000, 3'b000, seq);
      wait_cycles(40);
      if (rel_seq > seq)
        fail($sformatf("record of tag %0d released with no release credit granted since the link-up",
                       seq_tag(seq)));
      rx_depth = depth;
      wait_released(seq, 100);
      $display("reset of %0d cycles: stray credit in cycle %0d, admission in cycle %0d, record in cycle %0d", width,
               rx_stray_cycle, pk_adm[seq % RING], pk_rel[seq % RING]);
      wait_cycles(20);
      check_credits_full($sformatf("after a stray release credit behind a reset of %0d cycles", width));
    end

    // traffic afterwards
    set_config(200, rand_defaults());
    for (int i = 0; i < 100; i++)
      push_packet(rand_meta(), 3'(rand32()), 3'b111);
    wait_quiet(2000);
    check_credits_full("after traffic following the stray release credits");
    check_counters("after traffic following the stray release credits");
    check_status("after traffic following the stray release credits");
  endtask

  // MAIN
  initial begin
    rst_n = 1'b0;
    hresetn = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    adm_valid = 1'b0;
    adm_meta = '0;
    adm_mask = '0;
    ret_valid = '0;
    ret_tag = '0;
    ret_prio = '0;
    ret_upd0_valid = '0;
    ret_upd0_field = '0;
    ret_upd0_data = '0;
    ret_upd1_valid = '0;
    ret_upd1_field = '0;
    ret_upd1_data = '0;
    ret_engine_up = '0;
    rel_credit = 1'b0;
    rel_receiver_up = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;

    cycle = 0;
    errors = 0;
    watchdog = 20000;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", rng))
      rng = 64'h9e37_79b9_7f4a_7c15;
    for (int i = 0; i < test_name.len(); i++)
      rng = rng * 31 + longint'(test_name[i]);
    if (rng == 0)
      rng = 1;

    lat_min = 6;
    lat_max = 60;
    pct_upd0 = 85;
    pct_upd1 = 60;
    pct_oldest = 50;
    rx_depth = 8;
    rx_drain_pct = 100;
    if (!$value$plusargs("receiver_delay=%d", rx_delay))
      rx_delay = 0;
    if (rx_delay < 0 || rx_delay > 7) begin
      fail($sformatf("bench: receiver delay %0d outside 0 to 7", rx_delay));
      rx_delay = 0;
    end else if (rx_delay != 0)
      note($sformatf("output model delays the release port by %0d cycles", rx_delay));
    rx_line_valid = '{default: 1'b0};
    slot_mode = 1'b0;
    slot_block = 16;
    perm_block = -1;
    flood = '{1'b0, 1'b0, 1'b0};
    creditless = '{1'b0, 1'b0, 1'b0};
    creditless_first = '{NONE, NONE, NONE};
    creditless_last = '{NONE, NONE, NONE};
    rx_stray_cycle = NONE;

    core_reset_req = 1'b1;
    core_assert_cycle = 0;
    core_release_cycle = 1 << 30;
    core_discarded = 1'b1;
    engine_down_req = '{1'b1, 1'b1, 1'b1};
    engine_down_cycle = '{0, 0, 0};
    receiver_down_req = 1'b1;
    receiver_down_cycle = 0;
    offer_active = 1'b0;
    offer_since = 0;
    adm_count = 0;
    adm_enable_cycle = 0;
    adm_on_release = 1'b0;
    last_adm_cycle = 0;
    next_tag = '0;
    eng_credits = '{0, 0, 0};
    eng_n = '{0, 0, 0};
    eng_credit_pulses = '{0, 0, 0};
    down_run = 0;
    rx_occ = 0;
    rx_granted = 0;
    rx_seen_block_up = 1'b0;
    rel_count = 0;
    link_reads = '{0, 0, 0};
    no_credit_cycles = 0;
    tm_total = 0;
    drop_first = NONE;
    take_drop = NONE;
    for (int s = 0; s < RING; s++)
      pk_state[s] = P_GONE;
    for (int t = 0; t < TAGS; t++)
      owner[t] = NONE;
    adm_seq = 0;
    rel_seq = 0;
    merge_slot = '{0, 0, 0, 0};
    q_interval = 0;
    q_interval_hi = 0;
    excuse_cycle = 0;
    hold_since = 0;
    late_exact = 0;
    proto_exact = 0;
    proto_maybe = 0;
    ecc_meta_corr = '{0, 0, 0, 0};
    ecc_meta_unc = '{0, 0, 0, 0};
    ecc_res_corr = '{0, 0, 0, 0};
    ecc_res_unc = '{0, 0, 0, 0};
    inj_meta_on = 1'b0;
    inj_res_on = 1'b0;
    inj_bank = 0;
    inj_mem = 0;
    inj_word = '0;
    alt_mode = 1'b0;
    alt_hits = 0;
    ep_count = 0;
    sh_timeout = '0;
    sh_default = '0;
    sh_inject = '0;
    ahb_busy = 1'b0;
    ahb_in_reset = 1'b1;
    ahb_reset_assert_cycle = 0;
    ahb_release_cycle = 0;
    measuring = 1'b0;
    missed_releases = 0;
    epoch_add(0, 0, '0, '0);

    // the sweeps over every entry and every ECC bit, and the counter flood, run longer
    if (test_name == "quarantine" || test_name == "ecc")
      watchdog = 100000;
    if (test_name == "protocol")
      watchdog = 40000;
    if (test_name == "saturation")
      watchdog = 1200000;
    $display("test %s, clk %0.3f ns, hclk %0.3f ns", test_name, period_ns, hperiod_ns);
    bring_up();
    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "latency": test_latency();
      "reset_core": test_reset_core();
      "reset_ahb": test_reset_ahb();
      "timeout": test_timeout();
      "ecc": test_ecc();
      "ties": test_ties();
      "links": test_links();
      "protocol": test_protocol();
      "mixed": test_mixed();
      "quarantine": test_quarantine();
      "saturation": test_saturation();
      "return_credit": test_return_credit();
      "release_credit": test_release_credit();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

  task automatic finish_test();
    wait_quiet(5000);
    if (trace)
      $display("TR END %0d", cycle);
    $display("test %s: %0d cycles, %0d packets admitted, %0d records released", test_name, cycle, adm_count,
             rel_count);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in %s", errors, test_name);
    $finish;
  endtask

endmodule
