Verification
============

The block is verified at the top level by one self-checking testbench, ``tb/lrm_tb.sv``, written from the Tuamotu-LRM interface and not from the RTL. The bench drives the admit, return, release and AHB ports with models of the parser, the three engines and the traffic manager that follow the interface's credit-link rules, and checks every released record field by field against its own model of the specification. The partitions are tested where they stand in the top (``dut.u_bank0`` and ``dut.u_hub``). The same bench serves the RTL, the synthesized netlists and the final netlists, and it reaches nothing inside the design.

Bench runs
----------

Each run is selected by ``+test=NAME``. All twelve take about two seconds together in Verilator, most of it in ``ecc``, ``quarantine`` and ``protocol``.

=============== ==========================================================================================
Run             What it checks
=============== ==========================================================================================
``workload``    Admission every cycle, three returns per packet in random order; prints the two rate figures
``idle``        Reset done and no traffic, for the idle-power figure
``latency``     Three same-cycle returns for the head, no other traffic; prints ``release_latency``
``reset_core``  ``rst_n`` alone in mid-traffic and while idle, with an access in the first cycle after it
``reset_ahb``   ``hresetn`` alone, the same way, and the register values that hold after it
``timeout``     Expiry swept around the head's completion, lost and late returns at full tag space
``ecc``         Single and double errors injected into every memory, memories started from random contents, admissions swept across an injection command's arrival
``ties``        Equal priorities from two ports with a backlog in front of the earlier one, both updates on one field, deep bank queues
``links``       Engine and receiver resets and short link drops, idle and under traffic, credits restored
``protocol``    Returns for free entries and for engines that are not pending, counted, ``PROTO_COUNT`` driven to 0xFFFF
``mixed``       Random soak: masks, latencies, slow receiver, answers after a time-out, defaults changed under traffic
``quarantine``  Forced quarantine ends, ``TIMEOUT`` written to zero in quarantine, late and overdue returns
=============== ==========================================================================================

The bench's models start the memories from random contents, so an unwritten result field is never checked. The engine models discard their lookups when they see the block's link-up low.

Figures
-------

``admit_per_cycle`` and ``release_per_cycle`` come from a 2,000-cycle window of the ``workload`` run after 500 admissions. The admit figure counts admissions over all cycles of the window. The release figure counts releases over the cycles in which a release was due, that is, the head packet had all its returns at the pins at least 10 cycles earlier and a release credit was held. The engines' random latencies otherwise move single releases across the window's edges (1,998 to 2,000 records in 2,000 cycles), which says nothing about the block. With this definition no due cycle was lost. ``release_latency`` is the cycle count from the head packet's last return at the pins to ``rel_valid``, from the ``latency`` run only: 7 for one last return, 8 for two and 9 for three same-cycle returns.

Reference model
---------------

``model/lrm_ref.py`` computes the released records from a stimulus trace. ``make model-check`` runs the ``mixed``, ``timeout`` and ``ecc`` runs with ``+trace``, which prints the stimulus and the records, and the model must agree with every record and counter. It must also reject the wrong trace stored in ``tests/cases/model_wrong_trace.txt``.

Protocol models
---------------

Two Murphi models check the tag life cycle and the bank and hub pipeline before and beside the RTL (``make model``, outside the landing checks). Their sizes, what they leave out and what they found are in the protocol models note, and each counterexample is a case of the ``timeout``, ``links`` or ``latency`` run.

Own checks
----------

=================================== ======================================================================
Check                               Command
=================================== ======================================================================
Four-state reset simulation         ``make check-reset-x`` (RTL) and ``make check-reset-x-placed``
Scan shift through every chain      ``make check-scan-shift``
SLVT share against 35%              ``make check-vt-share``
Floorplan and scan targets          ``flow/check_floorplan.py``, run by the landing checks
=================================== ======================================================================

Each has a ``-fails`` target that runs it on a stored bad input under ``tests/cases/`` and passes only if the check fails for the expected reason. Not written yet: flat timing across the levels, the idle-power comparison and the utilization and skew reports of the routed levels.

Coverage
--------

Line and branch coverage is measured on the same twelve runs by ``signoff run signoff/lrm_X.toml --only coverage -j 2``, and each level counts only its own modules. The bar is 90% of lines and of branches at every level.

============ ================= ================= ======================
Level        Lines             Branches          Run directory
============ ================= ================= ======================
``lrm_bank`` 100% (159 of 159) 100% (80 of 80)   ``build/so_cov_bank``
``lrm_hub``  100% (209 of 209) 100% (109 of 109) ``build/so_cov_hub``
``lrm_top``  100% (670 of 670) 100% (324 of 324) ``build/so_cov_top``
============ ================= ================= ======================

The top's configuration excludes three places, each with its reason in ``signoff/lrm_top.toml``:

* the reset synchronizer bypass in ``lrm_top_reset``, which ``test_mode`` selects only in scan,
* the saturation of the quarantine wait count in ``lrm_top_allocator``, which the count cannot reach because it restarts at the quarantine interval (at most 65,567 cycles),
* the saturation of ``LATE_COUNT``, which needs about 150,000 cycles of time-outs. The same saturating add is tested on ``PROTO_COUNT``, which the ``protocol`` run drives to 0xFFFF with returns on all three ports while the engines' link-ups are low.

Known weaknesses
----------------

These mutants survive the landing draw and are not shown at the pins. They are listed rather than hidden, and each would need a rule in the interface that makes it visible.

* Top, configuration capture inverted: the core takes a new ``TIMEOUT`` or default set about two cycles early, straight from the AHB side's held copy. The interface gives only a latest cycle for the transfer, so no pin shows it. Taking held data before the handshake is a clock-domain hazard, which simulation does not model.
* Top, the gate-control hold counter inverted, and bank, the root gate's test enable stuck at 1: the gates open while the block is idle and close earlier after activity, which each partition's own enable terms cover. Only the idle-power figure shows it.
* Bank, a lost reset on ``ev_meta_corr``: the event register and the top's counters leave reset at the same edge, so a pulse held through the reset is never counted.
* Bank, ``reset_wake`` stuck at 0: the top holds every ``cg_en`` high through a core reset, so the bank's own reset term never decides the gate inside this top.
* Hub, the timer's order-sent flag never set: the hub repeats the order for one head in the few cycles until ``head_wait`` falls, and the bank ignores an order for an entry already timed out. The rule that the hub sends at most one order per head is stated at the hub's ports only.
* Hub, slot 7 of the TCAM buffer freed when bank 0's queue takes slot 5: one credit is granted early until slot 7's return leaves. A lost return needs that buffer full, slot 7's return still queued, and two more TCAM returns written before it leaves. The deep-queue rounds of the ``ties`` run reach the early release many times and the overwrite on one seed in forty (``+seed=18``), so the landing runs do not catch it. The interface gives no grant latency.

The ``ecc`` run's sweep of admissions across an injection command answers the former top survivor in which bank 3 kept stale injection settings when its gate was closed in the cycle between the command and ``inj_valid``. The mutant was applied by hand to a copy of the RTL and fails that run.
