Tuamotu-LRM protocol models
===========================

The tag life cycle of Tuamotu-LRM is checked with two Murphi models before the bank's and hub's control logic is written. The message model (``model/messages.m``) treats every hand-over between the allocator, the engines, the hub, the banks and the traffic manager as one atomic step, in any order, and checks ownership, data, order, credits and deadlock freedom across resets of every side. The pipeline model (``model/pipeline.m``) steps the bank and hub pipeline one clock cycle per rule and checks what the message model cannot see: which cycle each table is read and written in. Both run with rumur (Debian package ``rumur``) through ``make model``, outside CI.

Running the models
------------------

``make model`` generates each verifier with ``rumur --threads 4 --pack-state off --deadlock-detection stuck``, compiles it with ``cc -O2 -mcx16 -pthread`` and runs it under a 300 s limit, in ``build/model/``. It first checks both models at their stated sizes and then replays every counterexample below with the rule that fixes it turned off. A replay passes only when the model fails again with the same message, so a model that has stopped checking something is noticed. A missing ``rumur``, a crash or a run over the limit fails the target.

================================ ========================================= ============ ======== =========
Run                              Size and settings                         States       Rules    Time
================================ ========================================= ============ ======== =========
``messages``                     2 banks x 1 entry, 2 engines, one reset   4,161,066    22.3 M   57 s
``messages_overdue``             as above, no reset, one overdue return    3,989,866    19.3 M   58 s
``pipeline``                     1 bank x 2 entries, 2 ports, 4-bank head  5,887,115    40.5 M   162 s
================================ ========================================= ============ ======== =========

Times are on four threads of this machine. The counterexample replays take a few seconds each.

Message model
-------------

The model holds two banks of one entry (tags 0 and 1, so a tag is reissued after every second admission), the EM and LPM engines with a return buffer of one entry each, and a traffic manager with a buffer of one record. Each of the four credit links has a wire in each direction, modelled as a FIFO that carries transfers, credit pulses and link-up changes in the order they were driven, so a link-up change never overtakes a transfer sent before it.

Steps that the model interleaves freely:

* admission with any of the four masks, once the block sees every return link up and the next entry is free
* an engine returning any lookup it holds when it has a credit, and the hub queueing it for its bank in arrival order
* a bank merging the oldest return in its queue, and reading its head once the head is complete or ordered out
* timer expiry whenever the head is allocated and unread, and the bank taking the order that names the head's tag
* the hub taking the head's record with a release credit, and the traffic manager taking, consuming and granting
* the allocator ending a quarantine by force after the quarantine interval
* a reset of the core, of either engine or of the traffic manager, once per run, and each side raising its link-up again

A step that the state does not expect is an error. A return may be dropped only where the interface drops it, and even then only if the engine broke the latency bound. A credit pulse, record or link-up change arriving where none can is an error.

Checks:

* Ownership: every return still owed to a packet (held by the engine, on the wire or in the hub) finds that packet's pending bit set, so its tag cannot have been reissued beneath it. Returns that are overdue, or were sent for packets lost in a core reset, are exempt.
* Data: when a record is read, each lookup of the packet is merged or listed as pending, never both and never neither.
* Order: records leave in tag order, each exactly once, and the hub's head, tail and in-flight count agree.
* Credits: on every link, sender credits plus transfers in flight plus buffer occupancy plus credits in flight plus entries the receiver still owes the sender never exceed the buffer depth. Counts are range types, so a negative count is an error. Once the block is quiet with every link up, every sender holds exactly the depth.
* Deadlock: after a nondeterministic point at which admissions and resets stop, a quiet state (nothing in flight, every link up) must stay reachable from every state (``liveness``), and no state may be left without an enabled step.

What the message model leaves out:

* Two entries per bank. At 2 banks x 2 entries the model did not finish within the run limit even without resets, so the bank's own head pointer and tail are covered by the pipeline model instead.
* The TCAM port, more than one reset per run, and more than one overdue return per run.
* Time. The timer and the quarantine interval are nondeterministic events, so the model covers every ``TIMEOUT`` value, including ones that the engines' latency makes unreasonable.
* Field values, priorities, ECC, the configuration handshake and the counters.

Pipeline model
--------------

The model holds one bank of two entries in full and the parts of the hub that serve it. Every register below takes its next value at the same clock edge, from values held during the cycle.

===================================== ===========================================================
Table or register                     Contents in the model
===================================== ===========================================================
Hub return input registers            One per port (EM, LPM), loaded at the pins
Hub queue for the bank                References in pin-arrival order, same-cycle arrivals EM first
Lane register                         Oldest return, or this cycle's first arrival when the queue is empty
Bank return register                  The lane, one cycle later
Scoreboard                            Per entry: allocated, timed out, read, pending per port, field valid and priority
Result and metadata memories          One field (the writing port) and the packet's metadata; the metadata write waits one cycle in a write buffer when it meets a read
Head pointer, head-complete, head-wait Registered, loaded from the scoreboard's next state
Read stage and record register        Read issued when the head is ready, the read stage is empty and the record register is empty or being taken
``rec_ready``, ``rec_take``           Record handshake as in the interface
Hub head and timer                    Head rotating over four banks, the three others abstract, one order per head
Order registers                       ``to_valid`` in the hub, then the bank's order register
===================================== ===========================================================

Each cycle's inputs are free: a return on each port for any lookup the engine still holds (priority 0 or 1), an admission with any mask at most every four cycles, timer expiry while the hub sees ``head_wait``, release credit or another bank ready, and the allocator freeing a quarantined entry. A memory read in the same cycle as a write to the same word returns the old word.

Checks:

* Data: a read record lists each lookup as merged or pending, never both and never neither, and carries the metadata of the packet that owns the entry.
* Tie order: a record released without time-out carries exactly the field that a merge in pin-arrival order gives (equal priority, first arrival wins).
* Order: records leave in entry order, an entry is read once per admission, the hub takes only a full record register, and no time-out order for a record is still on its way when the record leaves.
* Completing merge against order: every cycle offset between the two is reached, and every record is consistent.
* Throughput: the hub never waits more than one cycle at this bank, with credit, once the bank's next packet is complete. That is the cycle from head-complete to ``rec_ready`` and keeps one release per cycle.

What the pipeline model leaves out:

* The TCAM port, so at most two returns arrive in one cycle, and returns without an update or with two updates.
* Buffer depth 8. With one entry per port the credit loop is replaced by the buffer occupancy, so an engine may send as soon as its entry frees.
* The allocation handshake (``free0``, ``free1``, ``tail_parity``). The admission is taken straight from the entry's state and the release of its tag.
* Engines that break the latency bound (left to the message model), ECC, default actions and the other three banks' contents.
* A liveness property. Rumur's proof of it took longer than the run limit, so only the throughput check bounds release progress.

Decisions
---------

The interface leaves the following open. The models take these choices, and the interface should state them.

* A completing merge and a time-out order that take effect in one cycle both apply. The field is written and its pending bit cleared, and the record goes out with bit 9 set and only the pending bits left after that merge.
* A time-out order that arrives in the cycle in which its entry's read is issued is ignored. The record goes out with bit 9 clear.
* A timed-out record lists as pending exactly the lookups that had not merged when the order took effect. Late returns after that clear the scoreboard's pending bits for the quarantine only.
* A late return that meets the read of its entry in one cycle is applied first, so the entry is freed at once when no pending bit remains.
* The head-complete register is loaded from the scoreboard's next state, in the same cycle as the merge or order that completes the head. This is what the latency of N + 7 needs.
* The scoreboard keeps a read bit per entry. Allocated and timed out together do not tell a timed-out head from an entry in quarantine.
* ``head_wait`` is the state of the bank's oldest packet that has not left, so it is low while the bank holds a read record.
* The next read may issue in the cycle in which the record is taken. A bank that waits until its record register is empty also keeps the rate, because takes from one bank are at least four cycles apart (that variant passes with 5,910,383 states).
* The hub sends one time-out order per head.
* A quarantine ends when its last pending return comes or on ``quar_free``, and both in one cycle simply free the entry.
* An engine that sees the block's link-up low discards its lookups but need not drop its own link-up. A request that reaches an engine in reset is lost.

Findings
--------

Eight counterexamples came out of the models. Each is listed with the rule that fixes it and the bench case to add. In the stimulus, cycle N is the cycle in which the named return is at the pins.

Head-complete register loaded a cycle late
  With the head-complete register loaded from the scoreboard as it stands, rather than from its next state, the read comes a cycle later. One return then gives ``rel_valid`` in cycle N + 8, and the hub waits two cycles at a ready bank. Worse, with a packet waiting for EM and LPM whose two returns reach the pins in one cycle, an order that takes effect in the cycle in which EM merges lets LPM merge late before the read, and the record shows LPM neither merged nor pending.

  Bench case ``timeout``: packet alone in the block with mask EM and LPM, EM updating field 0 and LPM field 1, both returns at the pins in cycle N, and ``TIMEOUT`` swept so that the timer expires from N - 3 to N + 6. Expected in every run: for each of EM and LPM, exactly one of its field's valid bit and its pending bit (bits 13 and 10 for EM, 14 and 11 for LPM) is set, and ``LATE_COUNT`` counts each lookup listed as pending that later returns. Bench case ``latency``: ``rel_valid`` in exactly N + 7 for one return and N + 9 for three.

Quarantined entry read a second time
  Without a read bit, an entry that timed out with a lookup missing looks like an unread, timed-out head when the bank's head pointer comes round to it again. That happens when the allocator is waiting on the entry and every other tag has left. The bank reads it and the old record is released a second time.

  Bench case ``timeout`` at full tag space: ``TIMEOUT`` = 50, tag 0 admitted with mask LPM and its return withheld, then tags 1 to 511 admitted with mask 0 as fast as allowed. Expected: tag 0 released once with bits 9 and 11 set, tags 1 to 511 once each, no record while the allocator waits on tag 0, and tag 0 issued again after the quarantine interval.

Timer counting for a head that is already read
  If ``head_wait`` follows the bank's head pointer, it reports the bank's next packet as soon as the head has been read. The hub's timer then counts while the global head only waits for a release credit, and can send an order for a packet that has already been read. The bank ignores it, but the order is still on its way when the record leaves.

  Bench case ``timeout``: ``TIMEOUT`` = 20, tag 0 complete, tag 4 (same bank) waiting on a withheld return, and ``rel_credit`` held back for 40 cycles. Expected: tag 0 leaves with bit 9 clear when the credit comes, no time-out event is raised for it (``timeout_event`` in the hub), and tag 4 gets a full ``TIMEOUT`` after it becomes the head.

Pending bits taken at the read
  The interface releases the head "with the pending bits it then has". Read as the pending bits at the time of the read, a late return that clears its bit between the order and the read makes the record inconsistent. With the decisions above the read follows the order by one cycle, and the pipeline model shows that no late return can merge in between, so the two readings agree. The interface should say that the bits are those at the order. The ``timeout`` case above covers it.

Forced end with a return inside the hub
  The interface asks engines to return every lookup within twice ``TIMEOUT``, but gives no reference point and no margin. A return that reaches the pins inside that bound can still be in the hub's buffer when the quarantine interval ends. It then merges into the reissued packet, or is counted as a protocol error. A return waits at most 3 x 8 - 1 cycles in a bank's queue and 4 cycles in the registers, so the allocator should free a quarantined entry no sooner than the quarantine interval plus 32 cycles after the entry entered quarantine, and the bound should read "at the pins within twice ``TIMEOUT`` of the packet's admission".

  Bench case ``timeout``: ``TIMEOUT`` = 100 at full tag space, tag T admitted with mask EM, its return held until the last cycle of the bound and then sent behind 23 returns for the same bank from all three ports. Expected: the return is counted in ``LATE_COUNT`` and the packet that reuses tag T keeps its own EM result. The allocator needs 511 admissions to come back to tag T, which take longer than twice 100 cycles, so the bench runs this case with ``TIMEOUT`` = 540 to bring the forced end near the bound.

One overdue return spoils a chain of packets
  As the interface states, a return that arrives after a forced end merges into the packet that now holds the tag. That packet's own lookup from the same engine is then left without a pending bit. If that return comes while the packet still waits, it is dropped as a protocol error. If it comes after the packet has left and the tag has been issued again, which the bound allows once ``TIMEOUT`` exceeds 256 cycles, it merges into the next packet, and so on. The interface should state that one overdue return can misplace one return of that engine in each later packet with that tag, until the engine's latency falls below one pass of the tag space.

  Bench case ``timeout``: ``TIMEOUT`` = 100, tag T with mask EM, EM return withheld until after the forced end and the reissue of T with mask EM, then the old return sent, then the new packet's own return. Expected: the reissued packet leaves complete with the old return's field, and its own return is counted in ``PROTO_COUNT``.

Link-up raised before the far side saw it low
  The credit-link rules hold only if a side keeps its link-up low long enough for the other side to see it and for the wires to drain. The model found that a core reset right after the block granted a credit, with the block's link-up high again before the engine saw it low, leaves the engine with the old credit plus D new ones. An engine that drops its link-up for a single cycle does the same in the other direction. The block meets this with a 4-cycle reset and 4 more cycles before its link-ups rise, but the interface sets no rule for the engines and the traffic manager. It should say that every side keeps its link-up low for at least 8 cycles, and that a sender stops sending and clears its count, and a receiver stops granting, within 2 cycles of the other side's link-up going low at its pins.

  Bench case ``links``: a 4-cycle core reset starting in the cycle after a ``ret_lpm_credit`` pulse, and an LPM engine that drops its link-up for exactly 8 cycles in the cycle after a credit pulse. Expected: the engine's count never exceeds 8 and is 8 again after the restart, no return meets a full buffer, and traffic resumes at full rate.

Engine reset with the timer disabled
  The block lowers ``adm_ready`` only after it sees an engine's link-up low, so a packet admitted in those few cycles sends its request to an engine in reset, and the request is lost. Packets already waiting on that engine lose their lookups too. They leave only by time-out, so with ``TIMEOUT`` = 0 the head waits until a core reset. The interface should state this, and should not claim that no new packet waits on a discarded lookup.

  Bench case ``links``: ``TIMEOUT`` = 200, EM engine link-up dropped in the cycle after an admission with mask EM. Expected: that packet leaves by time-out with bit 10 set and its entry stays in quarantine until the forced end. The same run with ``TIMEOUT`` = 0 is expected to stop releasing, and ends with a core reset.

No counterexample was found with every decision above in place, in either model.
