diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -146,13 +146,21 @@
 Time-out and late returns
 -------------------------
 
-While the oldest unreleased packet (the head) is incomplete, the head-of-line timer counts cycles. It starts from zero when a packet becomes the head. When it reaches the ``TIMEOUT`` value or more (so a lower value written during a wait acts at once), the head is released with the lookups still pending flagged in ``rel_status``. A ``TIMEOUT`` of zero disables the timer. The record leaves between ``TIMEOUT`` and ``TIMEOUT`` + 12 cycles after the packet became the head and incomplete, given a release credit.
+While the oldest unreleased packet (the head) is incomplete, the head-of-line timer counts the cycles in which the release link is up. A cycle N is counted when ``rel_block_up`` is high in cycle N and ``rel_receiver_up`` was high at the pins in cycle N - 1. The timer starts from zero when a packet becomes the head, which is when the hub takes the record before it, and the core reset clears it. Both act whatever the link does.
 
-The timer counts up to 65,535 cycles and holds that count until the next packet becomes the head. It also counts while ``TIMEOUT`` is zero, so a nonzero value written during a wait is compared with every cycle waited so far, and one written after a wait of 65,535 cycles or more acts at once.
+In every counted cycle the timer compares its count with the ``TIMEOUT`` value that the core holds in that cycle. When the count has reached that value or more (so a lower value written during a wait acts at once), the hub orders the head out, and the head is released with the lookups still pending flagged in ``rel_status``. No compare is made in a cycle that is not counted, so a compare met there neither orders nor counts as the order. It follows that:
+
+* a link-down before the order delays it by exactly the cycles that were not counted,
+* a value written while the link is down acts in the first counted cycle after it lands,
+* a compare met in the first cycle in which ``rel_receiver_up`` is low at the pins still orders, because that cycle is counted.
+
+A ``TIMEOUT`` of zero disables the timer. The record leaves between ``TIMEOUT`` and ``TIMEOUT`` + 12 counted cycles after the packet became the head and incomplete, plus the counted cycles in which the block holds no release credit. After an order the record still waits for the link and a credit as any record does.
+
+The timer counts up to 65,535 counted cycles and holds that count until the next packet becomes the head, through link-downs too. It also counts while ``TIMEOUT`` is zero, so a nonzero value written during a wait is compared with every counted cycle so far, and one written after 65,535 counted cycles or more acts at once.
 
 When the head's last return and the expiry meet within a few cycles, the record is either complete with bit 9 clear, or flagged with bit 9 set. Either way it is consistent: each lookup of the packet is either merged into the fields or listed as pending in bits [12:10], never both and never neither. A return that is not merged is counted as late. The pending bits in the record are those that the entry had when the order took effect. A merge that completes the entry in the same cycle as the order is applied first, so the record then has bit 9 set and no pending bit, or bit 9 clear if the entry was read as complete. An order that meets the read of its entry is ignored. The hub sends at most one order per head, and no order while the head's record has been read and waits for a release credit.
 
-After a time-out the packet's entry stays in quarantine while any of its lookups is pending. Each return that still arrives for it clears its pending bit, writes nothing and is counted as late. The entry becomes free when no lookup is pending. If the allocator reaches the entry while it is in quarantine, it waits, and frees the entry no sooner than the quarantine interval plus 32 cycles after it began to wait, and no later than 24 cycles after that. The 32 cycles cover a return that reached the pins in time but still waits in the hub's queue. The quarantine interval is the largest ``TIMEOUT`` value that the core held two cycles after a time-out order since the core reset, so a later write to ``TIMEOUT`` can neither shorten nor disable it. An order that raises the interval during a wait lengthens that wait. Engines must return every lookup at the pins within twice the smallest nonzero ``TIMEOUT`` value that the core holds from the packet's admission until its timed-out record is at the pins, counted from the admission. The order comes no sooner than that value after the admission, and the interval is at least that value, so the wait of the quarantine interval plus 32 cycles covers every such return. A ``TIMEOUT`` lowered during a wait therefore shortens the bound of the packets that wait. A return that comes later than that, after its entry was freed, is handled like any other return for that tag, so it merges into a new packet that holds the tag and waits for that engine. That packet then loses its own pending bit, and its own return can in turn land in the next packet with the tag, so one overdue return can spoil a chain of packets while the engine keeps missing the bound.
+After a time-out the packet's entry stays in quarantine while any of its lookups is pending. Each return that still arrives for it clears its pending bit, writes nothing and is counted as late. The entry becomes free when no lookup is pending. If the allocator reaches the entry while it is in quarantine, it waits, and frees the entry no sooner than the quarantine interval plus 32 cycles after it began to wait, and no later than 24 cycles after that. The 32 cycles cover a return that reached the pins in time but still waits in the hub's queue. The quarantine interval is the largest ``TIMEOUT`` value that the core held two cycles after a time-out order since the core reset, so a later write to ``TIMEOUT`` can neither shorten nor disable it. An order that raises the interval during a wait lengthens that wait. Engines must return every lookup at the pins within twice the smallest nonzero ``TIMEOUT`` value that the core holds from the packet's admission until its timed-out record is at the pins, counted from the admission. The order comes no sooner than that value after the admission, and the interval is at least that value, so the wait of the quarantine interval plus 32 cycles covers every such return. A ``TIMEOUT`` lowered during a wait therefore shortens the bound of the packets that wait. The time-out event, the quarantine interval and the late returns follow each order exactly as they would without the link-up term, and the bound is the same, since the hold only makes an order later. A return that comes later than that, after its entry was freed, is handled like any other return for that tag, so it merges into a new packet that holds the tag and waits for that engine. That packet then loses its own pending bit, and its own return can in turn land in the next packet with the tag, so one overdue return can spoil a chain of packets while the engine keeps missing the bound.
 
 An engine reset loses the lookups that the engine holds. The packets that wait on them, including those admitted up to 4 cycles after the engine's link-up falls at the pins, complete only by time-out, so ``TIMEOUT`` must be nonzero wherever an engine can be reset while the block runs.
 
@@ -193,7 +201,7 @@
 0x044        ``PROTO_COUNT``        RO    0             [15:0] returns dropped as protocol errors
 ============ ====================== ===== ============= ==============================================================
 
-``STATUS[4]`` is the release link as the hub's credit count sees it, one cycle late. It reads 1 when the core takes the value in a cycle N in which ``rel_block_up`` was high in cycle N - 1 and ``rel_receiver_up`` was high at the pins in cycle N - 2. The core takes ``STATUS`` in one cycle of the read's wait states, so a read whose wait states see the link change can return either value.
+``STATUS[4]`` is the release link as the hub's credit count sees it, one cycle late. It reads 1 when the core takes the value in a cycle N in which ``rel_block_up`` was high in cycle N - 1 and ``rel_receiver_up`` was high at the pins in cycle N - 2. The core takes ``STATUS`` in one cycle of the read's wait states, so a read whose wait states see the link change can return either value. ``STATUS[4]`` read as 1 therefore means that the head-of-line timer counted in cycle N - 1, and read as 0 that it held its count there.
 
 The counters saturate at 0xFFFF and clear only with the core reset. Every return dropped in one cycle counts once, so ``PROTO_COUNT`` can step by up to seven in a cycle. ``STATUS``, the ECC counters, ``LATE_COUNT`` and ``PROTO_COUNT`` live in the core. A read of one of them takes wait states while the value is fetched from the core, at most 16 ``hclk`` cycles. The other registers live in the AHB domain and answer with no wait state.
 
diff -ruN a/doc/models.rst b/doc/models.rst
--- a/doc/models.rst
+++ b/doc/models.rst
@@ -47,7 +47,7 @@
 
 * Two entries per bank. At 2 banks x 2 entries the model did not finish within the run limit even without resets, so the bank's own head pointer and tail are covered by the pipeline model instead.
 * The TCAM port, more than one reset per run, and more than one overdue return per run.
-* Time. The timer and the quarantine interval are nondeterministic events, so the model covers every ``TIMEOUT`` value, including ones that the engines' latency makes unreasonable.
+* Time. The timer and the quarantine interval are nondeterministic events, so the model covers every ``TIMEOUT`` value, including ones that the engines' latency makes unreasonable. The B1 timer, which holds while the release link is down, only restricts when an order may come, so the model covers it unchanged.
 * Field values, priorities, ECC, the configuration handshake and the counters.
 
 Pipeline model
diff -ruN a/doc/verification.rst b/doc/verification.rst
--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -19,7 +19,7 @@
 ``timeout``         Expiry swept around the head's completion, lost and late returns at full tag space
 ``ecc``             Single and double errors injected into every memory, memories started from random contents, admissions swept across an injection command's arrival
 ``ties``            Equal priorities from two ports with a backlog in front of the earlier one and from each ordered port pair at every priority, both updates on one field, deep bank queues
-``links``           Engine and receiver resets and short link drops, idle and under traffic, credits restored
+``links``           Engine and receiver resets and short link drops, idle and under traffic, credits restored, the head-of-line timer across release link-downs (below)
 ``protocol``        Returns for free entries and for engines that are not pending, counted, ``PROTO_COUNT`` driven to 0xFFFF
 ``mixed``           Random soak: masks, latencies, slow receiver, answers after a time-out, defaults changed under traffic
 ``quarantine``      Forced quarantine ends, ``TIMEOUT`` written to zero in quarantine, late and overdue returns, a raised ``TIMEOUT`` landing 1 to 5 cycles after an order
@@ -37,6 +37,18 @@
 
 ``STATUS[4]`` is judged only for reads over whose wait states the release link held one value. The ``links`` run starts 64 reads through four receiver drops of 100 cycles, and 36 of them see the link up, 21 down and 7 a change (bench_links_status).
 
+The ``links`` run ends with the timer's hold while the release link is down. Each case has one head alone in the block with its TCAM lookup, ``TIMEOUT`` = 40, and the receiver's link-up low for a stated length. The bench takes the record's cycle without a drop, then finds the compare's cycle as the first drop start at which the head is timed out although its return comes two cycles into the drop. It then checks:
+
+* drops of 8, 9, 100 and 5,000 cycles starting from 3 cycles before the compare to 3 after (the 5,000 only from 1 before to 1 after), with the return in the drop: the head is complete exactly when the drop began before the compare,
+* the same drops with the lookup lost: a drop that began before the compare delays the record by exactly its length, and one in the middle of the wait too,
+* link-up from 3 cycles before the compare to 3 after, after drops of 8 and 9 cycles: the record comes exactly the drop's length late,
+* the first credit 0 to 20 cycles after a link-up, with the order sent before a drop of 100 cycles: the record and the next head's timed-out record leave exactly as many cycles later,
+* a drop of 20 cycles from 2 cycles before the hub takes the old head to 2 after, with the old head complete early, complete just before its expiry, or timed out: the next head's record follows the take by the same count, or by exactly 20 more when the drop comes after the take,
+* ``TIMEOUT`` written while the link is down below the count, with and without a return in the drop, above it, to zero, and to zero then 50, and a value below the count landing from 40 cycles before the link-up to 4 after: no order in the drop, and the order in the counted cycle that the values in force give,
+* ``hresetn`` during a link-down, so that ``TIMEOUT`` is zero at the link-up, and a core reset with a timed-out head waiting for a receiver that stays down for 500 cycles after the reset while traffic is admitted: the next head leaves exactly ``TIMEOUT`` counted cycles after the link-up.
+
+On the B0 RTL this part fails at its first link-down, and the B1 reference model rejects the trace (``make b1-bench-fails``).
+
 One run stands outside the landing set because it takes about a million cycles (16 s, ``make sim-long``):
 
 =============== ==========================================================================================
diff -ruN a/model/lrm_ref.py b/model/lrm_ref.py
--- a/model/lrm_ref.py
+++ b/model/lrm_ref.py
@@ -1,6 +1,7 @@
 #!/usr/bin/env python3
 """Computes the released records of a testbench trace and compares them with the bench's."""
 
+import bisect
 import sys
 
 TAGS = 512
@@ -145,6 +146,7 @@
         self.returns = 0
         self.previous_release = None
         self.links = [(0, False)]   # (cycle, release link up as the hub registers it), from that cycle on
+        self.link_cycles = [0]
         self.drop_first = None
         self.take_drop = None
 
@@ -166,10 +168,13 @@
         if not up and self.links[-1][1] and self.drop_first is None:
             self.drop_first = cycle - 1
         self.links.append((cycle, up))
+        self.link_cycles.append(cycle)
 
     def timer_counts(self, cycle):
-        """The head-of-line timer counts in every cycle."""
-        return True
+        """The head-of-line timer counts in a cycle with rel_block_up high and rel_receiver_up
+        high at the pins in the cycle before."""
+        index = bisect.bisect_right(self.link_cycles, cycle) - 1
+        return self.links[index][1]
 
     def earliest_expiry(self, start, last):
         """First cycle after start in which a time-out order is possible: a counted cycle in
diff -ruN a/rtl/lrm_hub_release.sv b/rtl/lrm_hub_release.sv
--- a/rtl/lrm_hub_release.sv
+++ b/rtl/lrm_hub_release.sv
@@ -114,9 +114,13 @@
   (* keep *) logic [BANKS-1:0] order;
   (* keep *) logic             expire;
 
-  assign due = !fired && cfg_timeout != '0 && elapsed >= {1'b0, cfg_timeout};
+  // While the release link is down the count holds and no compare is made, so
+  // that a reset of the traffic manager times out no packet whose lookups are
+  // still on their way. Each of the two nets is the B0 net with link_up at its
+  // last gate. The restart on a take and the clear of fired are not gated.
+  assign due = link_up && !fired && cfg_timeout != '0 && elapsed >= {1'b0, cfg_timeout};
   assign timed_out = due && head_wait[head_bank];
-  assign counting = head_wait[head_bank] && !fired && !due && !elapsed[16];
+  assign counting = link_up && head_wait[head_bank] && !fired && !due && !elapsed[16];
 
   always_comb begin
     for (int b = 0; b < BANKS; b++)
diff -ruN a/tb/lrm_tb.sv b/tb/lrm_tb.sv
--- a/tb/lrm_tb.sv
+++ b/tb/lrm_tb.sv
@@ -274,6 +274,8 @@
   int rx_depth;
   int rx_drain_pct;
   int rx_delay;                  // output model stages in front of the receiver, a bad case only
+  int rx_credit_delay;           // cycles from the receiver's link-up to its first credit
+  int rx_up_cycle;
   bit slot_mode;
   int slot_block;                // packets per engine permutation in slot mode
   int perm [3][256];
@@ -439,9 +441,10 @@
     return e >= ep_count - 64 && ep_start[e % 64] <= to && ep_end[e % 64] >= from;
   endfunction
 
-  // The timer counts in every cycle.
+  // The timer counts in a cycle with rel_block_up high and rel_receiver_up high at the
+  // pins in the cycle before.
   function automatic bit timer_counts(input bit block_up, input bit receiver_before);
-    return 1'b1;
+    return block_up && receiver_before;
   endfunction
 
   // Earliest and latest cycle of a time-out order for a head that began between cycles
@@ -1249,8 +1252,10 @@
       rx_occ = 0;
     end else if (!receiver_down_req && !rel_receiver_up && cycle >= receiver_down_cycle + LINK_LOW_MIN) begin
       rel_receiver_up = 1'b1;
+      rx_up_cycle = cycle;
       note("release receiver link-up high");
-    end else if (rel_receiver_up && rx_seen_block_up && s_rel_up && rx_depth - rx_occ - rx_granted > 0) begin
+    end else if (rel_receiver_up && rx_seen_block_up && s_rel_up && rx_depth - rx_occ - rx_granted > 0 &&
+                 cycle > rx_up_cycle + rx_credit_delay) begin
       rel_credit = 1'b1;
       rx_granted++;
     end
@@ -2672,6 +2677,26 @@
       wait_cycles(48);
       send_after(2, rand_ret(9'(seq_tag(seq))), cycle + 1);
     end
+
+    // The count holds through a release link-down of 5,000 cycles in the middle of the
+    // wait and still reaches 65,535 counted cycles.
+    wait_quiet(400);
+    admit(rand_meta(), 3'b100, 3'b000, seq);
+    fork
+      receiver_low(pk_adm[seq % RING] + 30000, pk_adm[seq % RING] + 35000);
+    join_none
+    wait_until_cycle(pk_adm[seq % RING] + 5000 + 65540);
+    ahb_write(REG_TIMEOUT, 200);
+    written = cycle;
+    wait_released(seq, 300);
+    $display("wait of 65540 counted cycles around a drop of 5000: record %0d cycles after the write, status %05h",
+             pk_rel[seq % RING] - written, pk_rel_status[seq % RING]);
+    if (pk_rel_status[seq % RING][12:9] != 4'b1001 || pk_rel[seq % RING] > written + 36 + 12)
+      fail($sformatf("head with a drop in its wait left %0d cycles after the write of 200, status %05h",
+                     pk_rel[seq % RING] - written, pk_rel_status[seq % RING]));
+    ahb_write(REG_TIMEOUT, 0);
+    wait_cycles(48);
+    send_after(2, rand_ret(9'(seq_tag(seq))), cycle + 1);
     wait_quiet(400);
     check_counters("after the saturation waits");
   endtask
@@ -3446,6 +3471,359 @@
     check_credits_full("after link drops");
     check_counters("after link drops");
     check_status("after link drops");
+    test_release_hold();
+  endtask
+
+  // RELEASE LINK AND THE TIMER
+  // The receiver's link-up is low in cycles first_low to first_high - 1.
+  task automatic receiver_low(input int first_low, input int first_high);
+    wait_until_cycle(first_low - 1);
+    receiver_down_req = 1'b1;
+    wait_until_cycle(first_high - 1);
+    receiver_down_req = 1'b0;
+    if (receiver_down_cycle != first_low)
+      fail($sformatf("bench: receiver drop planned for cycle %0d came in cycle %0d", first_low, receiver_down_cycle));
+  endtask
+
+  // One head alone in the block with its TCAM lookup, TIMEOUT as set. The receiver drops
+  // `low_at` cycles after the admission for `low_length` cycles, when `low_length` is not
+  // zero, and the TCAM return comes `answer_at` cycles after the admission, or after the
+  // timed-out record when `answer_at` is negative. Returns the record's cycle after the
+  // admission.
+  task automatic hold_case(input int low_at, input int low_length, input int answer_at, output int seq,
+                           output int record);
+    int tag;
+    wait_quiet(400);
+    admit(rand_meta(), 3'b100, 3'b000, seq);
+    tag = seq_tag(seq);
+    if (low_length > 0)
+      fork
+        receiver_low(pk_adm[seq % RING] + low_at, pk_adm[seq % RING] + low_at + low_length);
+      join_none
+    if (answer_at >= 0)
+      send_at(2, rand_ret(9'(tag)), pk_adm[seq % RING] + answer_at);
+    wait_released(seq, 1000 + low_length);
+    record = pk_rel[seq % RING] - pk_adm[seq % RING];
+    if (answer_at < 0 && pk_timed_out[seq % RING])
+      send_after(2, rand_ret(9'(tag)), cycle + 2);
+    wait_quiet(400);
+  endtask
+
+  // Cycle in which the head orders its time-out, for a head whose timer started after
+  // cycle `start`, found from the TIMEOUT values in force and the timer's cycles up to
+  // cycle `last`. NONE if the values leave it open.
+  function automatic int order_cycle(input int start, input int last);
+    int lo;
+    int hi;
+    expiry_window(start, start, last, lo, hi);
+    return lo == hi ? lo : NONE;
+  endfunction
+
+  // The record must come `latency` cycles after the order that the timer's cycles give.
+  function automatic void expect_order(input int seq, input int head_lag, input int latency, input string where);
+    int order;
+    order = order_cycle(pk_adm[seq % RING] + head_lag, pk_rel[seq % RING]);
+    if (!pk_timed_out[seq % RING])
+      fail($sformatf("%s: tag %0d left without time-out", where, seq_tag(seq)));
+    else if (order == NONE)
+      fail($sformatf("%s: tag %0d timed out with no certain order cycle", where, seq_tag(seq)));
+    else if (pk_rel[seq % RING] != order + latency)
+      fail($sformatf("%s: tag %0d left %0d cycles after its order, expected %0d", where, seq_tag(seq),
+                     pk_rel[seq % RING] - order, latency));
+  endfunction
+
+  task automatic test_release_hold();
+    int seq;
+    int seq_q;
+    int record;
+    int record_q;
+    int base_record;
+    int base_q;
+    int compare_offset;
+    int latency;
+    int lengths [4];
+    int first_record;
+    int take;
+    int low_at;
+    int written;
+    int up_at;
+    int previous;
+    logic [31:0] data;
+    bit timed_out;
+    lengths = '{8, 9, 100, 5000};
+    lat_min = 2;
+    lat_max = 8;
+
+    // Head alone with TIMEOUT 40 and no drop gives the record's cycle. Then drops of 8
+    // cycles from 34 to 48 cycles after the admission, with the return 2 cycles into the
+    // drop: the first offset at which the head is timed out is the compare's cycle, since
+    // a compare in the first cycle of a drop still orders and one after it does not.
+    set_config(40, rand_defaults());
+    hold_case(0, 0, -1, seq, base_record);
+
+    // a drop of 100 cycles in the middle of the wait delays the record by its length
+    hold_case(20, 100, -1, seq, record);
+    if (record != base_record + 100 || !pk_timed_out[seq % RING])
+      fail($sformatf("drop of 100 cycles in the wait: record %0d cycles after admission, expected %0d", record,
+                     base_record + 100));
+
+    compare_offset = NONE;
+    for (int k = -6; k <= 8; k++) begin
+      hold_case(40 + k, 8, 40 + k + 2, seq, record);
+      timed_out = pk_timed_out[seq % RING];
+      if (timed_out && compare_offset == NONE)
+        compare_offset = k;
+      if (!timed_out && compare_offset != NONE)
+        fail($sformatf("drop %0d cycles after the expiry: complete after an earlier drop timed out", k));
+    end
+    if (compare_offset == NONE) begin
+      fail("no drop around the expiry timed the head out");
+      compare_offset = 0;
+    end
+    latency = base_record - 40 - compare_offset;
+    $display("timer compare %0d cycles after the admission, record %0d cycles after the order", 40 + compare_offset,
+             latency);
+
+    // Drops from 3 cycles before the compare to 3 after, of 8, 9, 100 and 5000 cycles. With
+    // the return in the drop the head is complete exactly when the drop began before the
+    // compare. With the lookup lost the order comes after exactly as many cycles as the
+    // timer held, and the record the same latency after it.
+    for (int n = 0; n < 4; n++)
+      for (int k = compare_offset - 3; k <= compare_offset + 3; k++) begin
+        if (lengths[n] == 5000 && (k < compare_offset - 1 || k > compare_offset + 1))
+          continue;
+        hold_case(40 + k, lengths[n], 40 + k + 2, seq, record);
+        if (pk_timed_out[seq % RING] != (k >= compare_offset))
+          fail($sformatf("drop of %0d cycles %0d cycles from the compare, return in the drop: status %05h",
+                         lengths[n], k - compare_offset, pk_rel_status[seq % RING]));
+        if (lengths[n] == 5000 && k != compare_offset - 1 && k != compare_offset)
+          continue;
+        hold_case(40 + k, lengths[n], -1, seq, record);
+        if (k < compare_offset) begin
+          expect_order(seq, compare_offset, latency, "drop before the compare");
+          if (record != base_record + lengths[n])
+            fail($sformatf("drop of %0d cycles %0d cycles before the compare: record %0d cycles after admission, expected %0d",
+                           lengths[n], compare_offset - k, record, base_record + lengths[n]));
+        end else if (!pk_timed_out[seq % RING])
+          fail($sformatf("drop of %0d cycles %0d cycles after the compare: not timed out", lengths[n], k - compare_offset));
+      end
+
+    // Link-up again from 3 cycles before the compare to 3 after, after drops of 8 and 9
+    // cycles: the order comes exactly the drop's length late.
+    for (int n = 0; n < 2; n++)
+      for (int r = -3; r <= 3; r++) begin
+        hold_case(40 + compare_offset + r - lengths[n], lengths[n], -1, seq, record);
+        expect_order(seq, compare_offset, latency, "rise around the compare");
+        if (record != base_record + lengths[n])
+          fail($sformatf("link-up %0d cycles from the compare after %0d low: record %0d cycles after admission, expected %0d",
+                         r, lengths[n], record, base_record + lengths[n]));
+      end
+
+    // First credit 0 to 20 cycles after the link-up, the order sent before a drop of 100
+    // cycles. The record leaves exactly as much later, and the next head, whose LPM lookup
+    // is lost, starts its timer at the take, so it leaves as much later too.
+    for (int d = 0; d <= 20; d++) begin
+      rx_credit_delay = d;
+      wait_quiet(400);
+      admit(rand_meta(), 3'b100, 3'b000, seq);
+      admit(rand_meta(), 3'b010, 3'b000, seq_q);
+      fork
+        receiver_low(pk_adm[seq % RING] + 40 + compare_offset + 2, pk_adm[seq % RING] + 40 + compare_offset + 102);
+      join_none
+      wait_released(seq_q, 600);
+      record = pk_rel[seq % RING] - pk_adm[seq % RING];
+      record_q = pk_rel[seq_q % RING] - pk_adm[seq % RING];
+      if (d == 0) begin
+        base_record = record;
+        base_q = record_q;
+      end
+      $display("first credit %0d cycles after the link-up: head out %0d, next head %0d cycles after admission", d,
+               record, record_q);
+      if (record != base_record + d || record_q != base_q + d || !pk_timed_out[seq_q % RING])
+        fail($sformatf("first credit %0d cycles after the link-up: records %0d and %0d cycles after admission, expected %0d and %0d",
+                       d, record, record_q, base_record + d, base_q + d));
+      send_after(2, rand_ret(9'(seq_tag(seq))), cycle + 1);
+      send_after(1, rand_ret(9'(seq_tag(seq_q))), cycle + 1);
+      wait_quiet(400);
+    end
+    rx_credit_delay = 0;
+    check_counters("after the first credit sweep");
+
+    // A drop of 20 cycles from 2 cycles before the hub takes the old head to 2 after. The
+    // old head is complete early (EM at 8 cycles), complete just before its expiry (EM at
+    // 34), or timed out (EM lost). The next head's timer starts at the take whatever the
+    // link does, and its fired flag is clear: it waits exactly the cycles that the link
+    // left to the timer after the take.
+    for (int form = 0; form < 3; form++) begin
+      first_record = NONE;
+      for (int d = -3; d <= 2; d++) begin
+        wait_quiet(400);
+        admit(rand_meta(), 3'b001, 3'b000, seq);
+        admit(rand_meta(), 3'b010, 3'b000, seq_q);
+        if (form < 2)
+          send_at(0, rand_ret(9'(seq_tag(seq))), pk_adm[seq % RING] + (form == 0 ? 8 : 34));
+        // the run with d = -3 has no drop and gives the take, two cycles before the record
+        if (d > -3)
+          fork
+            receiver_low(pk_adm[seq % RING] + take + d, pk_adm[seq % RING] + take + d + 20);
+          join_none
+        wait_released(seq_q, 600);
+        record = pk_rel[seq % RING] - pk_adm[seq % RING];
+        record_q = pk_rel[seq_q % RING] - pk_adm[seq % RING];
+        if (d == -3) begin
+          take = record - 2;
+          base_record = record;
+          base_q = record_q;
+        end else if (d <= 0 && record_q - record != base_q - base_record)
+          fail($sformatf("old head %0d, drop %0d cycles from the take: next head %0d cycles after the old one, expected %0d",
+                         form, d, record_q - record, base_q - base_record));
+        else if (d > 0 && record_q != base_q + 20)
+          fail($sformatf("old head %0d, drop %0d cycles after the take: next head %0d cycles after admission, expected %0d",
+                         form, d, record_q, base_q + 20));
+        if (pk_timed_out[seq % RING] != (form == 2) || !pk_timed_out[seq_q % RING])
+          fail($sformatf("old head %0d, drop %0d cycles from the take: status %05h and %05h", form, d,
+                         pk_rel_status[seq % RING], pk_rel_status[seq_q % RING]));
+        $display("old head %0d, drop %0d cycles from the take: records %0d and %0d cycles after admission", form, d,
+                 record, record_q);
+        if (form == 2)
+          send_after(0, rand_ret(9'(seq_tag(seq))), cycle + 1);
+        send_after(1, rand_ret(9'(seq_tag(seq_q))), cycle + 1);
+        wait_quiet(400);
+      end
+    end
+    check_counters("after drops around a take");
+
+    // TIMEOUT written while the link is down, with the head at 60 cycles of 100. Lower than
+    // the count: the order comes in the first cycle of link-up, or never if the return came
+    // in the drop. Higher: the timer counts on to it. Zero: no order until a nonzero value
+    // lands. Zero then 50: the order comes in the first cycle of link-up.
+    for (int form = 0; form < 5; form++) begin
+      set_config(100, rand_defaults());
+      wait_quiet(400);
+      admit(rand_meta(), 3'b100, 3'b000, seq);
+      fork
+        receiver_low(pk_adm[seq % RING] + 60 + compare_offset, pk_adm[seq % RING] + 360 + compare_offset);
+      join_none
+      wait_until_cycle(pk_adm[seq % RING] + 100);
+      case (form)
+        0, 1: ahb_write(REG_TIMEOUT, 30);
+        2: ahb_write(REG_TIMEOUT, 200);
+        default: ahb_write(REG_TIMEOUT, 0);
+      endcase
+      if (form == 4) begin
+        wait_until_cycle(pk_adm[seq % RING] + 200);
+        ahb_write(REG_TIMEOUT, 50);
+      end
+      if (form == 1)
+        send_at(2, rand_ret(9'(seq_tag(seq))), pk_adm[seq % RING] + 250);
+      wait_until_cycle(pk_adm[seq % RING] + 300);
+      check_release_link("TIMEOUT written while the link is down");
+      if (form == 3) begin
+        wait_until_cycle(pk_adm[seq % RING] + 700);
+        if (rel_seq <= seq)
+          check_release_link("TIMEOUT zero after the link-up");
+        else
+          fail("head timed out with TIMEOUT written to 0 while the link was down");
+        ahb_write(REG_TIMEOUT, 30);
+      end
+      wait_released(seq, 800);
+      if (form == 1) begin
+        if (pk_timed_out[seq % RING])
+          fail($sformatf("return in the drop after TIMEOUT was lowered: status %05h", pk_rel_status[seq % RING]));
+      end else if (form == 3) begin
+        if (!pk_timed_out[seq % RING])
+          fail("head not timed out after TIMEOUT 30 followed TIMEOUT 0");
+      end else
+        expect_order(seq, compare_offset, latency, $sformatf("TIMEOUT written while the link is down, form %0d", form));
+      $display("TIMEOUT written while the link is down, form %0d: record %0d cycles after admission, status %05h",
+               form, pk_rel[seq % RING] - pk_adm[seq % RING], pk_rel_status[seq % RING]);
+      if (form != 1)
+        send_after(2, rand_ret(9'(seq_tag(seq))), cycle + 1);
+      wait_quiet(400);
+    end
+    check_counters("after TIMEOUT written while the link is down");
+
+    // TIMEOUT lowered from 100 to 30 by writes 40 cycles before the link-up to 4 after, so
+    // that the new value lands from well inside the drop to a few cycles after the
+    // link-up. No order comes before the first cycle of link-up, and the record follows
+    // the order that the values in force give.
+    previous = 0;
+    for (int j = -40; j <= 4; j++) begin
+      set_config(100, rand_defaults());
+      wait_quiet(400);
+      admit(rand_meta(), 3'b100, 3'b000, seq);
+      up_at = pk_adm[seq % RING] + 120 + compare_offset;
+      fork
+        receiver_low(pk_adm[seq % RING] + 60 + compare_offset, up_at);
+      join_none
+      wait_until_cycle(up_at + j - 1);
+      ahb_write(REG_TIMEOUT, 30);
+      written = cycle;
+      wait_released(seq, 600);
+      record = pk_rel[seq % RING] - up_at;
+      if (record < 1 + latency)
+        fail($sformatf("TIMEOUT written %0d cycles from the link-up: record %0d cycles after it", j, record));
+      if (record < previous)
+        fail($sformatf("TIMEOUT written %0d cycles from the link-up: record earlier than for a write before", j));
+      previous = record;
+      if (j == -40 || j == 0 || j == 4)
+        $display("TIMEOUT written %0d cycles from the link-up (transfer ended %0d): record %0d cycles after the link-up",
+                 j, written - up_at, record);
+      send_after(2, rand_ret(9'(seq_tag(seq))), cycle + 1);
+      wait_quiet(400);
+    end
+    check_counters("after TIMEOUT landing around the link-up");
+
+    // hresetn while the link is down: TIMEOUT returns to 0, so no order after the
+    // link-up until a nonzero value is written
+    set_config(100, rand_defaults());
+    wait_quiet(400);
+    admit(rand_meta(), 3'b100, 3'b000, seq);
+    fork
+      receiver_low(pk_adm[seq % RING] + 60 + compare_offset, pk_adm[seq % RING] + 360 + compare_offset);
+    join_none
+    wait_until_cycle(pk_adm[seq % RING] + 100);
+    ahb_reset_pulse(6, REG_STATUS, 32'h0, 1'b0, data);
+    wait_until_cycle(pk_adm[seq % RING] + 700);
+    if (rel_seq > seq)
+      fail("head timed out after hresetn reset TIMEOUT to 0 while the link was down");
+    check_config_registers();
+    set_config(30, sh_default);
+    wait_released(seq, 200);
+    if (!pk_timed_out[seq % RING])
+      fail("head not timed out after TIMEOUT was written again");
+    send_after(2, rand_ret(9'(seq_tag(seq))), cycle + 1);
+    wait_quiet(400);
+    check_counters("after hresetn while the link was down");
+
+    // A core reset while the receiver is down and a timed-out head waits for it with its
+    // order sent. The receiver stays down for 500 cycles after the reset while traffic is
+    // admitted behind a head whose EM lookup is lost. The reset clears the timer whatever
+    // the link, so that head leaves exactly after TIMEOUT counted from the link-up.
+    set_config(40, rand_defaults());
+    wait_quiet(400);
+    admit(rand_meta(), 3'b100, 3'b000, seq);
+    wait_until_cycle(pk_adm[seq % RING] + 40 + compare_offset);
+    receiver_down_req = 1'b1;
+    wait_cycles(120);
+    core_reset_pulse(4);
+    first_record = cycle;
+    wait_cycles(20);
+    admit(rand_meta(), 3'b001, 3'b000, seq_q);
+    for (int i = 0; i < 20; i++)
+      push_packet(rand_meta(), 3'b111, 3'b111);
+    wait_until_cycle(first_record + 500);
+    if (rel_seq != seq_q)
+      fail("record released with the receiver down");
+    receiver_down_req = 1'b0;
+    up_at = cycle + 1;
+    wait_released(seq_q, 400);
+    expect_order(seq_q, 0, latency, "head after a core reset with the receiver down");
+    $display("core reset with the receiver down: next head left %0d cycles after the link-up", pk_rel[seq_q % RING] - up_at);
+    send_after(0, rand_ret(9'(seq_tag(seq_q))), cycle + 1);
+    wait_quiet(2000);
+    check_credits_full("after a core reset with the receiver down");
+    check_counters("after a core reset with the receiver down");
   endtask
 
   // The withheld lookups of a packet come back a little after its timed-out record.
@@ -3758,6 +4136,8 @@
     pct_oldest = 50;
     rx_depth = 8;
     rx_drain_pct = 100;
+    rx_credit_delay = 0;
+    rx_up_cycle = 0;
     if (!$value$plusargs("receiver_delay=%d", rx_delay))
       rx_delay = 0;
     if (rx_delay < 0 || rx_delay > 7) begin
@@ -3845,8 +4225,10 @@
       watchdog = 100000;
     if (test_name == "protocol")
       watchdog = 40000;
+    if (test_name == "links")
+      watchdog = 200000;
     if (test_name == "saturation")
-      watchdog = 1200000;
+      watchdog = 1300000;
     $display("test %s, clk %0.3f ns, hclk %0.3f ns", test_name, period_ns, hperiod_ns);
     bring_up();
     case (test_name)
