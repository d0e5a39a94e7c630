Bench: time-out clarifications of the base
==========================================

The third design review (rows P9, P12 and P13) found three places where the
interface left the head-of-line timer open: the engines' return bound when
``TIMEOUT`` is lowered during a wait, the timer's width and what it does at
``TIMEOUT`` zero, and which link ``STATUS[4]`` reports. We read
``lrm_hub_release``, ``lrm_top_allocator`` and ``lrm_top_counters`` and wrote
down what the RTL does. The RTL is unchanged.

Cause
-----

* The quarantine interval follows the value that caused the time-out, so a
  bound of twice the ``TIMEOUT`` "interval" let a return inside twice an older,
  higher value land in the next packet with the tag. The allocator takes the
  interval from the ``TIMEOUT`` held two cycles after the order
  (``timeout_seen_q`` is the hub's ``timeout_event`` registered once more).
* The timer is 17 bits holding the waited cycles plus one. It stops at
  ``elapsed[16]``, so it holds at 65,535 waited cycles, and its count does not
  depend on ``TIMEOUT`` being nonzero.
* ``STATUS[4]`` is the hub's ``links_up[3]``, the registered
  ``receiver_up_q && block_up``, captured by the core once during the read.

Fix
---

* Interface, Time-out and late returns: the bound is twice the smallest
  nonzero ``TIMEOUT`` that the core holds from the admission until the
  timed-out record is at the pins, and the quarantine interval is the largest
  value held two cycles after an order. The record reaches the pins six
  cycles after the order at the earliest (record b1_timer_hold), after the
  interval is taken, so the interval always covers the bound. The timer
  counts at ``TIMEOUT`` zero and holds at 65,535.
* Interface, Registers: ``STATUS[4]`` reads 1 when the core takes the value
  in a cycle N with ``rel_block_up`` high in N - 1 and ``rel_receiver_up``
  high at the pins in N - 2.
* Bench: every record is held to the ``TIMEOUT`` values in force cycle by
  cycle (earliest and latest possible order) instead of only where one value
  held over the whole wait, and the head's start is taken before a receiver
  drop that may have held the record before it. The reference model checks
  the earliest order the same way.
* Bench cases: ``TIMEOUT`` lowered from 1000 to 540 in the ``timeout`` run,
  64 ``STATUS`` reads through four receiver drops in the ``links`` run, and
  the new ``saturation`` run outside the landing set (``make sim-long``).

Results
-------

From ``make sim-all``, ``make sim-long`` and ``make model-check`` on commit
11b5a90 (runs bench_timeout_lowered, bench_links_status, bench_saturation)::

    TIMEOUT lowered to 540: tag 37 out at cycle 551, EM return at 1080,
      tag issued again at 1127, LPM return at 1135 (cycles from the admission)
    STATUS[4] reads: 36 with the link up, 21 down, 7 across a change
    wait of 65535 cycles: record 12 cycles after the write, status 01205
    wait of 65536 cycles: record 13 cycles after the write, status 01206

================================= ================== ==========================
Figure                            Before             After
================================= ================== ==========================
Landing runs passing              12 of 12           12 of 12, 4.1 s together
Model check, six traced runs      pass               pass
Saturation waits passing          not run            16 of 16, 16.2 s
EM return at the lowered bound    not run            late, ``LATE_COUNT`` + 1
LPM return past the forced end    not run            merged into the new packet
``STATUS[4]`` reads judged        1 (fixed wait)     57 of 64 exact, 7 either
================================= ================== ==========================

``signoff run --only bench,coverage,mutants`` at every level on commit
11b5a90, the hub on 5fee92a with the same bench (runs so_f1_bank_function,
so_f1_hub_function, so_f1_top_function): bench, coverage (100% of lines and
branches at every level, the top with its three written exclusions) and
mutants pass, and the survivors are exactly those of release_1_2 (bank 9, hub 8,
top 5, by number and place).

The B0 tree passes all twelve runs and the model check with these changes
(``make eco-sim-all``, ``make eco-model-check``). The base bench description
rows that the B0 patch takes as context are left as they were, so that the
patch applies.

A copy of the RTL whose timer wraps at 16 bits instead of holding fails the
``saturation`` run at every wait, both in the run's own check and in the
record check (run bench_saturation_wrap, not kept)::

    ERROR cycle 65867: tag 0 timed-out record left 176 timer cycles after its latest expiry
    wait of 65530 cycles: record 213 cycles after the write, status 01200

Unchecked
---------

* The stricter record check is seen failing on the wrapping timer above and
  on the B0 RTL through the B1 bench (record b1_timer_hold). A timer that
  stops at ``TIMEOUT`` zero was not tried.
* The saturation run is not a landing run, so neither mutants nor the
  netlist simulations repeat it. The case between the order and the interval
  capture (a ``TIMEOUT`` landing one or two cycles after the order) has no
  directed case, since the bench cannot place the landing to a cycle.
