B1 hub: mutants that the bench did not catch
============================================

The sign-off mutant check on the B1 hub passed with eight survivors, two in
the draw over all modules and six in the control draw. We ran the same check
on the base hub to see which of them are B1's own, found why the bench
misses each, and gave the one that a test can see a case of its own. The
RTL is unchanged.

Survivors
---------

``signoff run`` with ``--only lock,design,bench,coverage,mutants -j 2`` on a
configuration in the build folder that is ``signoff/lrm_hub.toml`` with the
design file ``build/b1_src/designs/lrm_hub_b1.json`` (run so_hub_b1_mut_a),
and on ``signoff/lrm_hub.toml`` itself (run so_hub_mut_a), both on commit
8f86053::

    PASS  mutants      2 of 2 items passed, 391 s
      note: survivor 1 (all): .../rtl/lrm_hub_lane.sv:98: g_lane[0].u_lane.refs[103] stuck at 1
            in 'refs[j] <= shifted[j];', in the logic of g_lane[0].u_lane.refs (Yosys's $mux, pin B, bit 3 of 5)
      note: survivor 3 (all): .../rtl/lrm_hub_release.sv:132: u_release.rst_n inverted in
            'if (!rst_n) begin', in the logic of u_release.fired

The draw comes from the RTL text, so the base and B1 draws differ only in
their numbering, and both runs leave the same eight mutants (base numbers
107 and 110 for B1's 106 and 109). None of them is B1's own, so the answer
goes into the base bench, and the B1 patch takes it with the base.

Cause
-----

* Mutant 3 leaves the timer's ``fired`` flag clear outside the reset. The
  hub then repeats its order for the head until ``head_wait`` falls two
  edges later, and the bank ignores the repeats. The only trace at the pins
  is the quarantine interval, which the top takes from ``TIMEOUT`` two
  cycles after every ``timeout_event`` pulse, so with three pulses a value
  that lands 3 or 4 cycles after the order is taken as well. No run writes
  ``TIMEOUT`` that close to an order, and the bench's own model allows
  either value around a write, since the interface gives only the latest
  cycle of a transfer.
* Mutant 1 changes bank 0's queue entry 20 when the queue moves up, which
  matters only when 22 or more returns wait for that bank. The ``ties``
  run's deep rounds reach 20, and 21 is the most that any input can give,
  because a slot freed by a pop is written again three edges later at the
  soonest (below).

Fix
---

The ``quarantine`` run ends with a sweep of the order against the landing
of a raised ``TIMEOUT``. Each trial resets the core, sets ``TIMEOUT`` to 40
and admits one head whose TCAM lookup is lost. A write of 1000 starts 30
``hclk`` cycles after an ``hclk`` edge that lies 0.3 to 0.4 clock periods
after a ``clk`` edge, so the handshake meets the core's synchronizer at the
same phase in every trial and lands in the same cycle. The head is admitted
one cycle later in each trial until it is no longer timed out at 40. The
five trials before that one keep the lookup lost and admit 511 more
packets, and the allocator's wait for the head's entry shows the interval.
Exactly the two landings within two cycles of the order must give the long
wait.

Mutant 1 gets no test. It is equivalent, because no queue of the hub ever
holds more than 21 references after a reset, whatever the inputs:

* A slot freed at edge e is granted at e + 1, counted by ``credit_last`` at
  e + 2 and written at e + 3 at the soonest, and each port's slots in use,
  credit pulses and held credits never add up to more than 8.
* So in any cycle the slots freed at the last three edges are free. A queue
  that popped at each of those edges holds at most 24 - 3 = 21 references,
  since each names a slot of its own.
* A queue that was empty in one of the last three cycles holds at most 6,
  as it grows by at most 2 an edge.

``tb/formal/lane_depth.sv`` states the bound with the invariants that make
it inductive (credit sums, one slot in use per queued reference and the
reverse, head selects, and the pops of the last three edges against the
free units and pulses). Compiled into a simulation of the bench, it held in
every cycle of eight landing runs, and with the bound set to 19 the
``ties`` run broke it at 4,435 ns. Its induction (``make
check-lane-depth``, SymbiYosys with yices, the root gate as a wire, every
input free) did not finish in more than 20 minutes, nor did ``abc pdr`` on
the same invariants in 25 minutes (run hub_lane_depth_proof). ``make
check-lane-depth-fails`` asks for a bound of 1 and fails at the fourth
step, as it must. Earlier forms did not finish either: the bound alone
under ``abc pdr`` (20 minutes on all four queues, 14 on queue 0), and the
invariants as separate assertions under yices (35 minutes). A bounded
search of the bound alone from the reset reached 28 cycles in 5 minutes
without a count above 21.

Results
-------

``make sim TEST=quarantine`` on the base (run bench_quarantine_capture)::

    TIMEOUT 1000 lands before the order of a head admitted 25 cycles after the edge
    TIMEOUT 1000 landing 5 cycles after the order at 40: quarantine wait 78 cycles
    TIMEOUT 1000 landing 4 cycles after the order at 40: quarantine wait 78 cycles
    TIMEOUT 1000 landing 3 cycles after the order at 40: quarantine wait 78 cycles
    TIMEOUT 1000 landing 2 cycles after the order at 40: quarantine wait 1038 cycles
    TIMEOUT 1000 landing 1 cycles after the order at 40: quarantine wait 1038 cycles

The same run on a copy of the RTL with mutant 3 applied by hand (run
mutant_fired_hand)::

    ERROR cycle 50660: TIMEOUT 1000 landing 4 cycles after the order: quarantine wait 1038 cycles
    ERROR cycle 52667: TIMEOUT 1000 landing 3 cycles after the order: quarantine wait 1038 cycles
    BENCH FAIL 2 errors in quarantine

================================== =================== ===================
Figure                             Before              After
================================== =================== ===================
B1 hub, all draw caught            28 of 30            29 of 30
B1 hub, control draw caught        14 of 20            14 of 20
B1 hub survivors                   1, 3, 94, 95, 100,  1, 94, 95, 100,
                                   101, 106, 109       101, 106, 109
Base hub survivors                 1, 3, 94, 95, 100,  1, 94, 95, 100,
                                   101, 107, 110       101, 107, 110
Top survivors                      5                   the same 5
``quarantine`` run                 43,811 cycles       54,856 cycles
Base landing runs (``sim-all``)    12 of 12            12 of 12
B1 landing runs (``b1-sim-all``)   12 of 12            12 of 12
B1 bench on the B0 RTL             fails               fails, same errors
================================== =================== ===================

After the change, the same check on the B1 hub (run so_hub_b1_mut_b), the
base hub (so_hub_mut_b) and the top (so_top_mut_b, ``signoff/lrm_top.toml``
with ``-j 2``) passes, and mutant 3 is caught by the ``quarantine`` run at
both hub levels::

    3,all,caught,test=quarantine,"rtl/lrm_hub_release.sv:128: u_release.rst_n inverted in
      'if (!rst_n) begin', in the logic of u_release.fired"

``make sim-all`` and ``make model-check`` on the base, and ``make
b1-sim-all``, ``make b1-model-check`` and ``make b1-bench-fails`` with the
patch taken again, pass (runs sim_all_b, model_check_b, b1_sim_all_b,
b1_model_check_b, b1_bench_fails_b), and so do ``make eco-sim-all`` on the B0
tree (eco_sim_all_b) and the bank's function checks with its nine survivors
(so_bank_mut_b). On the B0 RTL the B1 bench stops on the
same lines as before::

    ERROR cycle 9931: tag 201 timed out 124 cycles after it became the head, before any TIMEOUT in force
    ERROR cycle 9957: drop of 100 cycles in the wait: record 124 cycles after admission, expected 150

Unchecked
---------

* The landing sweep rests on a transfer taking the same number of cycles at
  one phase. The interface gives only a latest cycle, so a design whose
  transfer time varied with the data would fail the sweep without breaking
  the interface.
* Mutant 1 and the six control survivors stay. Three are equivalent
  (mutant 1 above, the EM buffer's slot 3 written while it is free, bank 2's
  queue moving up while empty), two are wake terms of the hub's gate that
  the top's enable covers, one is ``west_sel`` kept through a reset, and one
  is a release credit spent a cycle later, which the interface does not
  bound. The verification notes list them. The control draw is at its bar
  (14 of 20), as before.
* The landing sweep was run on the RTL only. Gate-level runs and
  ``make sim-long`` were not repeated.
