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
  // a 16-cycle block in its own random order. The release figure counts the cycles in
  // which the head was due, that is complete at the pins for the latency limit and
  // with a credit held, so that it measures the block and not the engines' latencies.
  task automatic test_workload();
    real admit_rate;
    real release_rate;
    int base;
    lat_min = 24;
    slot_mode = 1'b1;
    set_config(1000, rand_defaults());
    base = adm_count;
    for (int i = 0; i < 3000; i++)
      push_packet(rand_meta(), 3'b111, 3'b111);
    wait_admitted(base + 500, 2000);
    $display("FIGURE window_start_ns %0d", int'($realtime));
    measure_rates(2000, admit_rate, release_rate);
    $display("FIGURE window_end_ns %0d", int'($realtime));
    $display("FIGURE admit_per_cycle %0.4f", admit_rate);
    $display("FIGURE release_per_cycle %0.4f", release_rate);
    if (admit_rate < 1.0 || release_rate < 1.0)
      fail($sformatf("sustained rates %0.4f admitted and %0.4f released per cycle, below 1.0", admit_rate,
                     release_rate));
    slot_mode = 1'b0;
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
      at = cycle + (trial == 11 ? 300 : urange(3, 30));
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
      if (latency > 10)
        fail($sformatf("release latency %0d cycles over the limit of 10", latency));
      if (!spaced && lookups == 3 && latency > worst)
        worst = latency;
    end
    $display("FIGURE release_latency %0d", worst);
    check_credits_full("after latency");
  endtask

  // CORE RESET
  task automatic test_reset_core();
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
      core_reset_pulse(40);
      begin
        wait_cycles(8);
        ahb_xfer(1'b0, REG_PROTO, 32'h0, 3'd2, 1'b0, data, err, waits);
        if (!err)
          fail("core register read during the core reset got OKAY");
        expect_read(REG_TIMEOUT, 32'hffff, 150);
        ahb_write(REG_INJECT, 32'h0000_0501);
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
    ahb_reset_release_cycle = cycle;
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
    int flagged;
    int seq_a;
    int seq_b;
    int seq_c;
    int seq_d;
    int seq_e;
    int tag_a;
    int tag_b;
    int late_at;
    int stray;
    bit was_flagged;
    ret_t stale;
    logic [23:0] stale_value;

    // expiry swept across the head's completion
    set_config(40, rand_defaults());
    flagged = 0;
    was_flagged = 1'b0;
    for (int offset = -14; offset <= 6; offset++) begin
      wait_quiet(400);
      admit(rand_meta(), 3'b111, 3'b000, seq);
      tag = seq_tag(seq);
      at = pk_adm[seq % RING] + 40 + offset;
      send_at(0, rand_ret(9'(tag)), pk_adm[seq % RING] + 5);
      if (offset % 2 == 0)
        send_at(1, rand_ret(9'(tag)), pk_adm[seq % RING] + 8);
      else
        send_at(1, rand_ret(9'(tag)), at);
      send_at(2, rand_ret(9'(tag)), at);
      wait_released(seq, 200);
      if (pk_timed_out[seq % RING])
        flagged++;
      else if (was_flagged && offset % 2 == 0)
        fail($sformatf("completion at offset %0d not timed out after an earlier offset was", offset));
      if (pk_timed_out[seq % RING])
        was_flagged = 1'b1;
      $display("sweep offset %0d: status %05h", offset, pk_rel_status[seq % RING]);
    end
    if (flagged == 0 || flagged == 21)
      fail($sformatf("sweep never crossed the expiry (%0d of 21 timed out)", flagged));
    wait_quiet(400);
    check_counters("after the sweep");

    // lost and late returns at full tag space
    set_config(200, rand_defaults());
    lat_min = 2;
    lat_max = 12;
    seq_a = adm_seq;
    seq_b = seq_a + 1;
    push_packet(rand_meta(), 3'b111, 3'b110);
    push_packet(rand_meta(), 3'b111, 3'b101);
    for (int i = 0; i < TAGS - 2; i++)
      push_packet(rand_meta(), 3'b111, 3'b111);
    push_packet(rand_meta(), 3'b111, 3'b110);
    push_packet(rand_meta(), 3'b111, 3'b111);
    seq_c = seq_a + TAGS;
    seq_d = seq_c + 1;
    wait_admitted(seq_b + 1, 400);
    tag_a = seq_tag(seq_a);
    tag_b = seq_tag(seq_b);
    wait_released(seq_b, 1500);
    if (!pk_timed_out[seq_a % RING] || !pk_timed_out[seq_b % RING])
      fail("packets with a lost and a late lookup were not timed out");
    // TIMEOUT to 0 must not hold the quarantined tags for ever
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
    $display("tag %0d reissued %0d cycles after tag %0d was released", tag_a,
             pk_adm[seq_c % RING] - pk_rel[seq_a % RING], tag_a);

    // the lost return arrives after its entry was freed, so it merges into the new packet
    stale_value = 24'h5a5a5a;
    stale = make_ret(9'(tag_a), 2'd3, 1'b1, 2'd0, stale_value, 1'b0, 2'd0, 24'h0);
    send_at(0, stale, cycle + 2);
    send_at(0, rand_ret(9'(tag_a)), cycle + 30);
    // the late return frees the second tag before its interval ends
    wait_cycles(20);
    late_at = cycle + 1;
    send_at(1, rand_ret(9'(tag_b)), late_at);
    while (adm_seq <= seq_d) begin
      @(step_done);
      if (cycle > late_at + 400) begin
        fail($sformatf("tag %0d not reissued after its late return", tag_b));
        break;
      end
    end
    if (pk_adm[seq_d % RING] > late_at + 30)
      fail($sformatf("tag %0d reissued %0d cycles after its late return freed it", tag_b,
                     pk_adm[seq_d % RING] - late_at));
    wait_quiet(1500);
    if (field_of(seq_c, 0) != stale_value)
      fail("return arriving after its entry was freed did not merge into the new packet");
    check_counters("after full tag space");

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
    stray = (seq_tag(seq_e) + 200) % TAGS;
    send_after(0, rand_ret(9'(stray)), cycle + 1);
    wait_cycles(100);
    check_credits_full("after a stray return to an idle block");
    check_counters("after late and stray returns to an idle block");
    for (int i = 0; i < 100; i++)
      push_packet(rand_meta(), 3'(rand32()), 3'b111);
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

  task automatic test_ecc();
    int field;
    int low;
    int bit_a;
    int bit_b;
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
    check_counters("after injections");
  endtask

  // TIES AND BACK-TO-BACK RETURNS
  task automatic test_ties();
    int seq;
    int tag;
    int at;
    int first;
    int second;
    int third;
    int helpers [3];
    int seqs [13];
    logic [23:0] winner;
    logic [2:0] ports;
    set_config(0, rand_defaults());

    // equal priority in one cycle: port order EM, LPM, TCAM
    for (int combo = 0; combo < 4; combo++) begin
      ports = combo == 0 ? 3'b011 : combo == 1 ? 3'b101 : combo == 2 ? 3'b110 : 3'b111;
      admit(rand_meta(), 3'b111, 3'b000, seq);
      tag = seq_tag(seq);
      at = cycle + 6;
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
      at = cycle + 4;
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
                     cycle + 3);
          1: send_at(p, make_ret(9'(tag), 2'(p), 1'b0, 2'(p), 24'(rand32()), 1'b1, 2'(p + 1), 24'(rand32())),
                     cycle + 3);
          default: send_at(p, make_ret(9'(tag), 2'(p), 1'b1, 2'(p), 24'(rand32()), 1'b1, 2'(p + 2), 24'(rand32())),
                           cycle + 3);
        endcase
        wait_quiet(300);
      end
    end

    // back-to-back returns to one tag, rising, falling and equal priority
    for (int order = 0; order < 4; order++) begin
      admit(rand_meta(), 3'b111, 3'b000, seq);
      tag = seq_tag(seq);
      at = cycle + 5;
      for (int p = 0; p < 3; p++) begin
        logic [1:0] prio;
        prio = order == 0 ? 2'(p + 1) : order == 1 ? 2'(3 - p) : order == 2 ? 2'd2 : 2'(rand32());
        send_at(p, make_ret(9'(tag), prio, 1'b1, 2'd0, 24'(rand32()), 1'b1, 2'(1 + p), 24'(rand32())), at + p);
      end
      wait_quiet(300);
    end

    // dense random returns so that one tag's returns meet often
    lat_min = 1;
    lat_max = 6;
    pct_upd1 = 80;
    for (int i = 0; i < 400; i++)
      push_packet(rand_meta(), chance(80) ? 3'b111 : 3'(rand32()), 3'b111);
    wait_quiet(3000);
    check_counters("after ties");
  endtask

  // PARTNER LINK DROPS
  task automatic test_links();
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

    // receiver back-pressure
    rx_drain_pct = 25;
    for (int i = 0; i < 80; i++)
      push_packet(rand_meta(), 3'(rand32()), 3'b111);
    wait_quiet(2000);
    rx_drain_pct = 100;

    // short drops while the block is idle
    for (int p = 0; p < 3; p++) begin
      wait_cycles(100);
      engine_down_req[p] = 1'b1;
      wait_cycles(p == 2 ? 6 : 2);
      if (p == 2)
        send_bogus_at(2, rand_ret(9'(rand32())), cycle + 1);
      wait_cycles(2);
      engine_down_req[p] = 1'b0;
      wait_cycles(40);
      check_credits_full($sformatf("after an idle drop of port %0d", p));
    end
    wait_cycles(100);
    receiver_down_req = 1'b1;
    wait_cycles(2);
    receiver_down_req = 1'b0;
    wait_cycles(40);
    check_credits_full("after an idle receiver drop");

    // traffic afterwards, through the tags that the lost lookups hold in quarantine
    for (int i = 0; i < 200; i++)
      push_packet(rand_meta(), 3'b111, 3'b111);
    wait_quiet(2000);
    check_counters("after link drops");
    check_status("after link drops");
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
        send_after(p, rand_ret(9'((int'(next_tag) + 40 + 4 * p + b) % TAGS)), cycle + 2 + b);
    wait_quiet(200);

    // returns from ports that are not pending, and a duplicate
    admit(rand_meta(), 3'b011, 3'b000, seq);
    tag = seq_tag(seq);
    send_at(2, rand_ret(9'(tag)), cycle + 3);
    send_at(0, rand_ret(9'(tag)), cycle + 4);
    send_at(0, rand_ret(9'(tag)), cycle + 5);
    send_at(1, rand_ret(9'(tag)), cycle + 12);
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

    // traffic still fine
    for (int i = 0; i < 100; i++)
      push_packet(rand_meta(), 3'(rand32()), 3'b111);
    wait_quiet(2000);
    check_counters("end of protocol");
  endtask
