diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -105,9 +105,9 @@
 Merging returns
 ---------------
 
-Each packet has, per field, a valid bit and a 2-bit priority, all clear at admission. A return for a pending lookup is merged in one step. For each of its updates that is valid, the update's field is written when the field is not yet valid or when the return's priority is higher than the stored priority. The field then becomes valid with the return's priority. On equal priority the stored value stays. Both updates are compared with the state before the return, so two updates of one return never compete, except that when both are valid and name the same field, update 1 is ignored and update 0 alone is applied. The return then clears its engine's pending bit. When no bit is left pending, the packet is complete.
+Each packet has, per field, a valid bit and a 2-bit priority, all clear at admission. A return for a pending lookup is merged in one step. For each of its updates that is valid, the update's field is written when the field is not yet valid or when the return's priority is higher than the stored priority. The field then becomes valid with the return's priority. On equal priority the stored value stays, except that a return from the TCAM port overwrites it. Both updates are compared with the state before the return, so two updates of one return never compete, except that when both are valid and name the same field, update 1 is ignored and update 0 alone is applied. The return then clears its engine's pending bit. When no bit is left pending, the packet is complete.
 
-Returns may arrive in any order and on all three ports in one cycle. Returns for one bank (tag bits [1:0]) are merged in the order in which they were at the pins, and returns that were at the pins in one cycle in port order EM, LPM, TCAM. So on equal priority the return that reached the pins first wins, whatever the queue in front of it.
+Returns may arrive in any order and on all three ports in one cycle. Returns for one bank (tag bits [1:0]) are merged in the order in which they were at the pins, and returns that were at the pins in one cycle in port order EM, LPM, TCAM. So on equal priority between the EM and LPM ports the return that reached the pins first wins, whatever the queue in front of it, and a TCAM return wins over both whenever it is merged.
 
 A return is dropped, and the protocol-error counter counts it, when its tag's entry is free, when its engine is not pending for that packet, or when its entry number is ``ENTRIES`` or more. A return for a pending lookup of a packet that was released by time-out is dropped and counted as late (next section), and a return for such a packet from an engine that is not pending is a protocol error.
 
diff -ruN a/doc/models.rst b/doc/models.rst
--- a/doc/models.rst
+++ b/doc/models.rst
@@ -76,7 +76,7 @@
 Checks:
 
 * Data: a read record lists each lookup as merged or pending, never both and never neither, and carries the metadata of the packet that owns the entry.
-* Tie order: a record released without time-out carries exactly the field that a merge in pin-arrival order gives (equal priority, first arrival wins).
+* Tie order: a record released without time-out carries exactly the field that a merge in pin-arrival order gives (equal priority, first arrival wins, except that a TCAM return overwrites).
 * Order: records leave in entry order, an entry is read once per admission, the hub takes only a full record register, and no time-out order for a record is still on its way when the record leaves.
 * Completing merge against order: every cycle offset between the two is reached, and every record is consistent.
 * Throughput: the hub never waits more than one cycle at this bank, with credit, once the bank's next packet is complete. That is the cycle from head-complete to ``rec_ready`` and keeps one release per cycle.
diff -ruN a/doc/verification.rst b/doc/verification.rst
--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -18,7 +18,7 @@
 ``reset_ahb``       ``hresetn`` alone, the same way, and the register values that hold after it
 ``timeout``         Expiry swept around the head's completion, lost and late returns at full tag space
 ``ecc``             Single and double errors injected into every memory, memories started from random contents, admissions swept across an injection command's arrival
-``ties``            Equal priorities from two ports with a backlog in front of the earlier one, both updates on one field, deep bank queues
+``ties``            Equal priorities from two ports with a backlog in front of the earlier one and from each ordered port pair at every priority, both updates on one field, deep bank queues
 ``links``           Engine and receiver resets and short link drops, idle and under traffic, credits restored
 ``protocol``        Returns for free entries and for engines that are not pending, counted, ``PROTO_COUNT`` driven to 0xFFFF
 ``mixed``           Random soak: masks, latencies, slow receiver, answers after a time-out, defaults changed under traffic
diff -ruN a/model/lrm_ref.py b/model/lrm_ref.py
--- a/model/lrm_ref.py
+++ b/model/lrm_ref.py
@@ -6,6 +6,7 @@
 TAGS = 512
 FIELDS = 4
 META_QUARTERS = 4
+TCAM = 2
 
 ALLOC, QUAR, DONE = "alloc", "quarantine", "done"
 
@@ -91,11 +92,12 @@
     return updates
 
 
-def apply(valid, prio, ret):
-    """Fields that one return writes, both updates judged against the state before it."""
+def apply(valid, prio, port, ret):
+    """Fields that one return writes, both updates judged against the state before it.
+    A TCAM return also wins a tie."""
     written = {}
     for field, data in updates_of(ret):
-        if not valid[field] or ret["prio"] > prio[field]:
+        if not valid[field] or ret["prio"] > prio[field] or (port == TCAM and ret["prio"] == prio[field]):
             written[field] = data
     for field in written:
         valid[field] = True
@@ -109,8 +111,8 @@
     prio = [0] * FIELDS
     value = [0] * FIELDS
     flips = [0] * FIELDS
-    for _, _, ret, word_flips, flip_memory in arrivals:
-        for field, data in apply(valid, prio, ret).items():
+    for _, port, ret, word_flips, flip_memory in arrivals:
+        for field, data in apply(valid, prio, port, ret).items():
             value[field] = data
             flips[field] = 0
             if flip_memory is not None and field // 2 == flip_memory:
@@ -118,12 +120,12 @@
     return valid, value, flips
 
 
-def written_fields(arrivals, ret):
+def written_fields(arrivals, port, ret):
     valid = [False] * FIELDS
     prio = [0] * FIELDS
-    for _, _, earlier, _, _ in arrivals:
-        apply(valid, prio, earlier)
-    return set(apply(valid, prio, ret))
+    for _, earlier_port, earlier, _, _ in arrivals:
+        apply(valid, prio, earlier_port, earlier)
+    return set(apply(valid, prio, port, ret))
 
 
 class Model:
@@ -222,7 +224,7 @@
             flips, flip_memory = 0, None
             injection = self.injection
             if injection and injection["kind"] == 1 and injection["bank"] == ret["tag"] % 4:
-                written = written_fields(packet.arrivals, ret)
+                written = written_fields(packet.arrivals, port, ret)
                 if any(field // 2 == injection["memory"] for field in written):
                     flips, flip_memory = injection["word"], injection["memory"]
                     self.injection = None
diff -ruN a/rtl/lrm_bank.sv b/rtl/lrm_bank.sv
--- a/rtl/lrm_bank.sv
+++ b/rtl/lrm_bank.sv
@@ -72,6 +72,7 @@
   logic [PORTS-1:0]          ret_port_bit;   // one-hot source port, none for code 3
   logic [1:0]                ret_prio;
   logic [2:0]                ret_above;      // priority above 0, 1 and 2
+  logic [2:0]                ret_tcam_above; // TCAM return with a priority above 0, 1 and 2
   logic [FIELDS-1:0]         ret_named;      // fields named by a valid update
   logic [FIELDS-1:0][2:0]    ret_outranks;   // field named with a priority above 0, 1 and 2
   logic [FIELDS-1:0]         ret_first;      // fields that take update 0's data
@@ -98,12 +99,14 @@
   // The return is decoded here, where its input comes straight from a hub flop, so
   // that the merge cycle starts from one-hot selects and precomputed compare bits.
   logic [2:0]             rl_above;
+  logic [2:0]             rl_tcam_above;
   logic [FIELDS-1:0]      rl_named;
   logic [FIELDS-1:0]      rl_first;
   logic [FIELDS-1:0][2:0] rl_outranks;
 
   for (genvar s = 0; s < 3; s++) begin : g_lane_above
     assign rl_above[s] = rl_prio > 2'(s);
+    assign rl_tcam_above[s] = rl_port == 2'd2 && rl_prio > 2'(s);
   end
 
   for (genvar k = 0; k < FIELDS; k++) begin : g_lane_field
@@ -133,6 +136,7 @@
       ret_port_bit <= PORTS'(1) << rl_port;
       ret_prio <= rl_prio;
       ret_above <= rl_above;
+      ret_tcam_above <= rl_tcam_above;
       ret_named <= rl_named;
       ret_outranks <= rl_outranks;
       ret_first <= rl_first;
@@ -268,11 +272,23 @@
   );
 
   // MERGE
+  logic [FIELDS-1:0] tie_wins;
+
+  lrm_bank_tie u_tie (
+    .tcam                 (ret_port_bit[2]),
+    .tcam_above           (ret_tcam_above),
+    .ret_named            (ret_named),
+    .entry_field_valid    (entry_field_valid),
+    .entry_field_priority (entry_field_priority),
+    .tie_wins             (tie_wins)
+  );
+
   lrm_bank_merge u_merge (
     .ret_valid            (ret_valid),
     .ret_port_bit         (ret_port_bit),
     .ret_prio             (ret_prio),
     .ret_above            (ret_above),
+    .tie_wins             (tie_wins),
     .ret_named            (ret_named),
     .ret_outranks         (ret_outranks),
     .entry_allocated      (entry_allocated),
diff -ruN a/rtl/lrm_bank_merge.sv b/rtl/lrm_bank_merge.sv
--- a/rtl/lrm_bank_merge.sv
+++ b/rtl/lrm_bank_merge.sv
@@ -6,6 +6,7 @@
   input  logic [PORTS-1:0]          ret_port_bit,
   input  logic [1:0]                ret_prio,
   input  logic [2:0]                ret_above,
+  input  logic [FIELDS-1:0]         tie_wins,
   input  logic [FIELDS-1:0]         ret_named,
   input  logic [FIELDS-1:0][2:0]    ret_outranks,
   input  logic                      entry_allocated,
@@ -45,6 +46,9 @@
   // so that synthesis keeps it apart from the scoreboard's. It leaves out the accept
   // term, which goes to the write enable instead, so that the 30 mask pins of a field
   // wait only for that field's stored state.
+  //
+  // A TCAM return also wins a tie. Only the memory copy takes that term, because a tie
+  // leaves the field valid with the priority it had.
   for (genvar k = 0; k < FIELDS; k++) begin : g_field
     logic [1:0] stored_priority;
     logic [3:0] above;
@@ -55,7 +59,7 @@
     assign outranks = {1'b0, ret_outranks[k]};
 
     assign field_write[k] = merge_accept && ret_named[k] && (!entry_field_valid[k] || above[stored_priority]);
-    assign field_wins[k] = entry_field_valid[k] ? outranks[stored_priority] : ret_named[k];
+    assign field_wins[k] = (entry_field_valid[k] ? outranks[stored_priority] : ret_named[k]) || tie_wins[k];
 
     assign merge_field_valid[k] = entry_field_valid[k] || field_write[k];
     assign merge_field_priority[2*k +: 2] = field_write[k] ? ret_prio : stored_priority;
diff -ruN a/rtl/lrm_bank_tie.sv b/rtl/lrm_bank_tie.sv
--- a/rtl/lrm_bank_tie.sv
+++ b/rtl/lrm_bank_tie.sv
@@ -0,0 +1,21 @@
+// Tie term of the merge compare, by which a TCAM return also wins a field at its own priority.
+module lrm_bank_tie
+  import lrm_pkg::*;
+(
+  input  logic                      tcam,
+  input  logic [2:0]                tcam_above,
+  input  logic [FIELDS-1:0]         ret_named,
+  input  logic [FIELDS-1:0]         entry_field_valid,
+  input  logic [2*FIELDS-1:0]       entry_field_priority,
+  output logic [FIELDS-1:0]         tie_wins
+);
+
+  // Against a stored priority s the return needs a priority above s - 1
+  for (genvar k = 0; k < FIELDS; k++) begin : g_field
+    logic [3:0] reaches;
+
+    assign reaches = ret_named[k] ? {tcam_above, tcam} : 4'b0000;
+    assign tie_wins[k] = entry_field_valid[k] && reaches[entry_field_priority[2*k +: 2]];
+  end
+
+endmodule
diff -ruN a/tb/lrm_tb.sv b/tb/lrm_tb.sv
--- a/tb/lrm_tb.sv
+++ b/tb/lrm_tb.sv
@@ -567,24 +567,28 @@
   endfunction
 
   // MERGE MODEL
-  function automatic logic [3:0] merge_one(input ret_t r, inout logic [3:0] fv, inout logic [7:0] fp,
+  function automatic logic [3:0] merge_one(input ret_t r, input int port, inout logic [3:0] fv, inout logic [7:0] fp,
                                            inout logic [95:0] fd, inout logic [119:0] ff);
     logic [3:0] old_valid;
     logic [7:0] old_prio;
     logic       second;
+    logic [1:0] tie;
     logic [3:0] written;
     old_valid = fv;
     old_prio = fp;
     written = 4'b0;
     second = r.u1v && !(r.u0v && r.u1f == r.u0f);
-    if (r.u0v && (!old_valid[r.u0f] || r.prio > old_prio[2*r.u0f +: 2])) begin
+    // a TCAM return also wins a tie
+    tie[0] = port == 2 && r.prio == old_prio[2*r.u0f +: 2];
+    tie[1] = port == 2 && r.prio == old_prio[2*r.u1f +: 2];
+    if (r.u0v && (!old_valid[r.u0f] || r.prio > old_prio[2*r.u0f +: 2] || tie[0])) begin
       fv[r.u0f] = 1'b1;
       fp[2*r.u0f +: 2] = r.prio;
       fd[24*r.u0f +: 24] = r.u0d;
       ff[30*r.u0f +: 30] = '0;
       written[r.u0f] = 1'b1;
     end
-    if (second && (!old_valid[r.u1f] || r.prio > old_prio[2*r.u1f +: 2])) begin
+    if (second && (!old_valid[r.u1f] || r.prio > old_prio[2*r.u1f +: 2] || tie[1])) begin
       fv[r.u1f] = 1'b1;
       fp[2*r.u1f +: 2] = r.prio;
       fd[24*r.u1f +: 24] = r.u1d;
@@ -603,7 +607,7 @@
     fd = '0;
     ff = '0;
     for (int k = 0; k < count; k++) begin
-      written = merge_one(pk_arr[slot][k], fv, fp, fd, ff);
+      written = merge_one(pk_arr[slot][k], pk_arr_port[slot][k], fv, fp, fd, ff);
       if (pk_arr_flip_on[slot][k])
         for (int f = 0; f < 4; f++)
           if (written[f] && f / 2 == pk_arr_flip_mem[slot][k])
@@ -786,8 +790,8 @@
           fd = '0;
           ff = '0;
           for (int j = 0; j < k; j++)
-            void'(merge_one(pk_arr[slot][j], fv, fp, fd, ff));
-          written = merge_one(r, fv, fp, fd, ff);
+            void'(merge_one(pk_arr[slot][j], pk_arr_port[slot][j], fv, fp, fd, ff));
+          written = merge_one(r, port, fv, fp, fd, ff);
           if (written[2*inj_mem] || written[2*inj_mem + 1]) begin
             pk_arr_flip_on[slot][k] = 1'b1;
             pk_arr_flip[slot][k] = inj_word;
@@ -3105,10 +3109,32 @@
       send_at(second, make_ret(9'(tag), 2'd1, 1'b1, 2'd1, ~winner, 1'b0, 2'd0, 24'h0), at + 4);
       send_at(third, make_ret(9'(tag), 2'd0, 1'b1, 2'd3, 24'(rand32()), 1'b0, 2'd0, 24'h0), at + 16);
       wait_quiet(300);
-      if (field_of(seqs[12], 1) != winner)
+      if (second == 2 && field_of(seqs[12], 1) != ~winner)
+        fail($sformatf("tie between ports %0d and %0d with a backlog: later TCAM return lost", first, second));
+      if (second != 2 && field_of(seqs[12], 1) != winner)
         fail($sformatf("tie between ports %0d and %0d with a backlog: later return won", first, second));
     end
 
+    // equal priority from each ordered port pair at every priority, two cycles apart
+    for (int pair = 0; pair < 6; pair++) begin
+      first = pair / 2;
+      second = (first + 1 + pair % 2) % 3;
+      third = 3 - first - second;
+      for (int level = 0; level < 4; level++) begin
+        admit(rand_meta(), 3'b111, 3'b000, seq);
+        tag = seq_tag(seq);
+        at = cycle + RETURN_AFTER;
+        winner = 24'(rand32());
+        send_at(first, make_ret(9'(tag), 2'(level), 1'b1, 2'(level), winner, 1'b0, 2'd0, 24'h0), at);
+        send_at(second, make_ret(9'(tag), 2'(level), 1'b1, 2'(level), ~winner, 1'b0, 2'd0, 24'h0), at + 2);
+        send_at(third, make_ret(9'(tag), 2'd0, 1'b0, 2'd0, 24'h0, 1'b0, 2'd0, 24'h0), at + 4);
+        wait_released(seq, 300);
+        if (field_of(seq, level) != (second == 2 ? ~winner : winner))
+          fail($sformatf("tie at priority %0d, port %0d then port %0d: field %06h", level, first, second,
+                         field_of(seq, level)));
+      end
+    end
+
     // same field in both updates on every port, and the other update forms
     for (int p = 0; p < 3; p++) begin
       for (int form = 0; form < 3; form++) begin
