B1 function: the timer holds while the release link is down
===========================================================

A reset of the traffic manager takes the release link down for as long as
the receiver needs, and in B0 the hub's head-of-line timer counts through it.
A head whose lookups are still on their way is then timed out during the
link-down and released as soon as the link is up, with its late returns
dropped. The B1 stepping holds the count and the compare while the link is
down (plan, Steppings). The change is kept as ``eco/b1_timer_hold.patch``,
which ``make b1-src`` applies to a copy of the B0 tree in ``build/b1_src``.

Change
------

In ``lrm_hub_release`` only the two timer nets take the link-up term, which
is the hub's registered release link-up (``link_up``, the same term under
which the credit count is kept)::

    assign due = link_up && !fired && cfg_timeout != '0 && elapsed >= {1'b0, cfg_timeout};
    assign counting = link_up && head_wait[head_bank] && !fired && !due && !elapsed[16];

Each is the B0 net with ``link_up`` at its last gate, and both stay single
nets. The reset, the restart on a take and the clear of ``fired`` are not
gated (design review rows P1 and P5), so the time-out event, the orders and
the quarantine interval move together. A compare met in the first cycle of a
drop still orders, since ``link_up`` is the pin registered once.

The interface states the counted cycle, the order in counted cycles against
the ``TIMEOUT`` held then, the release bound in counted cycles plus cycles
without credit, and how ``STATUS[4]`` relates to the hold. The bench counts
the same cycles, so every record of every run is held to it, and the
``links`` run ends with the hold cases (verification notes, Bench runs). The
reference model counts the cycles from the trace's ``LINK`` lines.

Results
-------

``make b1-sim-all``, ``b1-model-check`` and ``b1-bench-fails`` on the tree of
this commit (runs b1_sim_all, b1_model_check, b1_bench_fails)::

    timer compare 44 cycles after the admission, record 6 cycles after the order
    first credit 20 cycles after the link-up: head out 170, next head 214 cycles after admission
    old head 2, drop 1 cycles from the take: records 72 and 114 cycles after admission
    TIMEOUT written while the link is down, form 0: record 371 cycles after admission
    core reset with the receiver down: next head left 46 cycles after the link-up

The same bench on the B0 RTL::

    ERROR cycle 9931: tag 201 timed out 124 cycles after it became the head, before any TIMEOUT in force
    ERROR cycle 9957: drop of 100 cycles in the wait: record 124 cycles after admission, expected 150
    MISMATCH cycle 9931: tag 201 timed out 124 cycles after it became the head, before any TIMEOUT in force

================================================ ================= =================
Case (``TIMEOUT`` 40 unless stated)              B0 RTL            B1 RTL
================================================ ================= =================
Drop of 100 cycles in the wait, lookup lost      out at 124        out at 150
Drop of 8, 3 cycles before the compare           out at 50         out at 58
Return in a drop that began before the compare   timed out         complete
First credit 0 to 20 cycles after link-up        not reached       150 to 170, +1 each
Next head after a drop at the take (3 forms)     not reached       +20 exactly after the take
Lower ``TIMEOUT`` 30 written in a 300 drop        not reached       order at first counted cycle
Core reset, receiver down 500 cycles             not reached       out at link-up + 46
``links`` run                                    fails             passes, 1.9 s
Landing runs passing                             not run           12 of 12, 7.5 s together
Trace runs against the model                     links rejected    6 of 6
================================================ ================= =================

Cycles are from the admission. The B0 bench stops at its twentieth error, so
the later cases are not reached there.

The gate that review row P1 warns against, ``link_up`` on the timer's whole
register enable with its reset, was applied by hand to a copy of the B1 RTL.
The ``links`` run fails on it (run b1_whole_enable)::

    ERROR cycle 9209: tag 0 timed out 11 cycles after it became the head, before any TIMEOUT in force
    ERROR cycle 69363: head after a core reset with the receiver down: tag 0 left without time-out

``signoff run --only bench,coverage,mutants`` on the B1 hub, with a
configuration in the build folder that points at ``build/b1_src`` (run
so_f1_hub_b1_function): bench 15 of 15, lines and branches 100%, mutants
pass with the same 8 survivors as the base hub (so_f1_hub_function) and as
release_1_2. The draw took ``link_up && !fired`` stuck at 0 in ``due``, which
the ``mixed`` run catches. ``make b1-sim-long`` passes (20.9 s), with a head
that waits 65,540 counted cycles around a drop of 5,000 cycles and leaves 13
cycles after ``TIMEOUT`` 200 is written.

Unchecked
---------

* The four-state reset simulation (``scripts/reset_xcheck.sh`` with the B0
  and B1 RTL changes as its patch) passes on the B1 RTL, with the receiver
  up. A copy of its bench with ``rel_receiver_up`` unknown for 500 cycles
  after the power-on reset gives an unknown ``rel_valid`` from the block's
  link-up on, the same on the base RTL: the unknown pin reaches the take
  through the credit count. That copy is not kept, and the receiver's
  link-up must be a known level for the release port to be known. The
  bench, being two-state, holds the receiver low instead.
* ``STATUS[4]`` during the hold is read in the write cases only. Its relation
  to the timer rests on the register's definition, which the base bench
  checks on every read through receiver drops.
* The hold on a count that has already saturated is not run (the drop in
  the saturation run comes halfway through the wait).
* The quarantine interval takes the ``TIMEOUT`` held two cycles after the
  order, not the value compared in the order's cycle as the review's fix for
  row P5 reads. B1 does not change that top logic. A value landing in those
  two cycles has no directed case.
