Hub: credit counting at the link edges
======================================

Two cases broke the interface's rule for credit links, that a pulse counts
only if the link is up in its own cycle and that a transfer spends a credit
counted at an earlier edge. Both need a partner that breaks the credit rule
itself, which the bench's engine and receiver models never did, so no run
had shown them.

Cause
-----

* Return ports. ``lrm_hub_credit`` registered ``ready`` as
  ``block_up_next && (held_next != 0 || credit)``. The term ``credit`` is the
  block's pulse on the wire in the return's own pin cycle, which the engine
  counts at the edge that samples the return, so it paid for a return that
  the engine sent without a credit. After an engine reset, a return in the
  cycle of the first pulse was taken into the buffer, and the engine then
  counted ten pulses against one credited return, nine credits for eight
  entries.
* Release port. The pulse of cycle C reaches the release sender as
  ``rel_credit_q`` in cycle C + 1 and was counted against
  ``receiver_up_q && block_up``, the receiver's link-up of cycle C but the
  block's of cycle C + 1. A pulse in the last cycle before ``rel_block_up``
  rose was counted, and paid for a record that the receiver never granted.

Fix
---

* ``ready <= block_up_next && held_next != 0``. ``held`` counts pulses of
  earlier cycles, and only while the link was up, so ``ready`` also holds the
  block's link-up of the return's own cycle. A pulse counted at edge C still
  pays for a return at the pins in cycle C + 1, so a legal engine keeps one
  return per cycle.
* ``rel_credit_q <= rel_credit && block_up``: the pin register takes the
  pulse with the block's link-up of the same cycle. The release rate is
  unchanged, and the hub's ``rel_credit`` input gains one AND gate inside its
  450 ps budget.
* Every other counter and acceptance was read against the same rule. The
  return ports' ``held`` resolves the pulse of cycle C against the engine's
  link-up of C and the block's of C + 1, which differ from C only when the
  block's link-up rises, where no pulse can be on the wire, or falls, where
  the count clears. The release take needs the receiver's link-up at the pin
  and one cycle before, and spends credits counted at earlier edges.

Bench runs
----------

``return_credit`` resets each engine for 8 cycles with the block's link-up
high and makes the engine send a return with no credit in every cycle from
its link-up through the cycle of the first pulse. Each is an exact protocol
error. The packet's real lookup comes in the cycle after the pulse, and the
engine must end with 8 credits. ``release_credit`` makes core resets of 4 to
8 cycles with ``rel_receiver_up`` high, no receiver entry free and one stray
pulse in the last cycle before ``rel_block_up`` rises, admits a mask-zero
packet and requires that no record leaves within 40 cycles.

On the RTL of eb560fb with the new bench (run bench_credit_edges_old, a
copy of the tree, not kept) both runs fail::

    return_credit:  ERROR cycle 137: port 0 holds 9 credits, more than the 8 buffer entries
                    ERROR cycle 176: after a return in the first pulse's cycle on port 0: port 0 holds 9 credits, expected 8
                    BENCH FAIL 20 errors in return_credit
    release_credit: ERROR cycle 146: record sent without a release credit
                    ERROR cycle 178: record of tag 0 released with no release credit granted since the link-up
                    BENCH FAIL 10 errors in release_credit

================================= ================== ==========================
Figure                            eb560fb            86d659a
================================= ================== ==========================
``return_credit``                 fail, 20 errors    pass, 48 ms
``release_credit``                fail, 10 errors    pass, 79 ms
Other landing runs                12 of 12           12 of 12
B0 and B1 trees, all 14 runs      not run            14 of 14 each
================================= ================== ==========================

On the new RTL the 4-cycle reset's record leaves at cycle 182, after the
receiver's grant, where the old RTL sent it at 146 on the stray pulse (run
bench_credit_edges). Both new runs also pass with seeds 1, 7 and 99.

Unchecked
---------

* On the old RTL ``PROTO_COUNT`` read the same as on the new one, so the
  return case is told apart by the engine's credit count alone. We did not
  trace which part of the block counted the return that the hub took.
* The mutants were not drawn again on the new runs before the release run.
