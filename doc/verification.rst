Verification
============

The block is verified at the top level by one self-checking testbench, ``tb/lrm_tb.sv``, written from the Tuamotu-LRM interface and not from the RTL. The bench drives the admit, return, release and AHB ports with models of the parser, the three engines and the traffic manager that follow the interface's credit-link rules, and checks every released record field by field against its own model of the specification. The partitions are tested where they stand in the top (``dut.u_bank0`` and ``dut.u_hub``). The same bench serves the RTL, the synthesized netlists and the final netlists, and it reaches nothing inside the design.

Bench runs
----------

Each run is selected by ``+test=NAME``. All fourteen take about three seconds together in Verilator (``make sim-all``), most of it in ``ecc``, ``quarantine`` and ``protocol``. In the sign-off bench check they take 4.3 to 4.5 seconds and the check 37 to 40 seconds with its build (table below).

=================== ==========================================================================================
Run                 What it checks
=================== ==========================================================================================
``workload``        Admission every cycle, three returns per packet in random order 470 to 500 cycles after admission, so the tag space wraps nearly full; prints the rate, latency and occupancy figures
``idle``            Reset done and no traffic, for the idle-power figure
``latency``         Three same-cycle returns for the head, and the other masks, no other traffic; prints ``release_latency``
``reset_core``      ``rst_n`` alone in mid-traffic and while idle, with an access in the first cycle after it
``reset_ahb``       ``hresetn`` alone, the same way, and the register values that hold after it
``timeout``         Expiry swept around the head's completion, lost and late returns at full tag space
``ecc``             Single and double errors injected into every memory, memories started from random contents, admissions swept across an injection command's arrival
``ties``            Equal priorities from two ports with a backlog in front of the earlier one, both updates on one field, deep bank queues
``links``           Engine and receiver resets and short link drops, idle and under traffic, credits restored
``protocol``        Returns for free entries and for engines that are not pending, counted, ``PROTO_COUNT`` driven to 0xFFFF
``mixed``           Random soak: masks, latencies, slow receiver, answers after a time-out, defaults changed under traffic
``quarantine``      Forced quarantine ends, ``TIMEOUT`` written to zero in quarantine, late and overdue returns, a raised ``TIMEOUT`` landing 1 to 5 cycles after an order
``return_credit``   Engine resets on every port with the block's link-up high, returns without a credit from the engine's link-up through the cycle of the first credit pulse: dropped and counted, the lookup on that pulse merged, 8 credits at the end
``release_credit``  Core resets of 4 to 8 cycles with a release credit pulse in the last cycle before ``rel_block_up`` rises: no record leaves until the receiver grants on the link
=================== ==========================================================================================

The bench's models start the memories from random contents, so an unwritten result field is never checked. The engine models discard their lookups when they see the block's link-up low.

Every record is held to the time-out rules with the ``TIMEOUT`` values in force cycle by cycle, so a write during a wait is judged too. The bench finds the earliest cycle in which an order is possible (the head has waited a nonzero value in force in that cycle, counted from the earliest cycle in which it can have become the head) and the latest (it has waited every value in force, none of them zero, counted from the latest). A timed-out record must come after the earliest, and within 12 cycles plus the cycles without a release credit after the latest. A record that was complete at the pins more than 8 cycles before the earliest must not be timed out, and one that was still incomplete 4 cycles after the latest must be. A packet becomes the head when the hub takes the record before it, two cycles ahead of that record at the pins, or in the cycle before a receiver drop that held that record.

The ``timeout`` run also lowers ``TIMEOUT`` from 1000 to 540 during a wait. The packet's EM return comes in the last cycle of twice 540 and is counted late, and its LPM return comes after the forced end, inside twice 1000, and merges into the packet that holds the tag again (bench_timeout_lowered).

The ``quarantine`` run ends with the cycle in which the interval takes ``TIMEOUT``. Each trial starts with a core reset, so that the interval is zero, and ``TIMEOUT`` = 40. One head waits with its TCAM lookup lost, and a write of 1000 starts 30 ``hclk`` cycles after an ``hclk`` edge that comes 0.3 to 0.4 clock periods after a ``clk`` edge. The write therefore reaches the core's synchronizer at the same phase in every trial and lands in the same cycle. The head is admitted one cycle later in each trial, from 14 cycles after that edge, until it is no longer timed out at 40, which puts its order in the landing cycle. In the five trials before that one the lookup stays lost and 511 packets follow, so that the allocator waits on the head's entry. Since the interval is the value held two cycles after the order, the writes that land 1 and 2 cycles after the order must give a wait of 1000 plus 32 cycles or more, and those that land 3 to 5 cycles after it a wait of 40 plus 32 to 56 cycles. The run measures 1,038 and 78 cycles (bench_quarantine_capture). The check rests on a transfer taking the same number of cycles at one phase, which the interface does not state, since it gives only the latest cycle.

``STATUS[4]`` is judged only for reads over whose wait states the release link held one value. The ``links`` run starts 64 reads through four receiver drops of 100 cycles, and 36 of them see the link up, 21 down and 7 a change (bench_links_status).

One run stands outside the landing set because it takes about a million cycles (16 s, ``make sim-long``):

=============== ==========================================================================================
Run             What it checks
=============== ==========================================================================================
``saturation``  Heads that wait 65,530 to 65,545 cycles with ``TIMEOUT`` at zero, then a write of 200: each leaves at once, 12 or 13 cycles after the write, since the timer counted the whole wait and holds at 65,535 (bench_saturation)
=============== ==========================================================================================

Figures
-------

The ``workload`` run measures the rates at the tolerated lookup latency. Each engine answers the packets of a 16-cycle block in its own random order, one per cycle, 470 to 500 cycles after their admission. About 508 of the 512 tags are then in flight, so every tag is issued again about four times in the window. The window is 2,000 cycles long and opens after 640 admissions, once the tag space has wrapped.

* ``admit_per_cycle`` counts admissions over all cycles of the window.
* ``release_per_cycle`` counts releases over the cycles in which a release was due: the head packet's last return had its turn in its bank's queue at least 10 cycles earlier, the packet was admitted at least 10 cycles earlier, and a release credit was held. The bench models each bank's queue as one merge per cycle in pin order, as the interface states.
* ``lookup_latency_max`` is the longest time from admission to the last return at the pins, and ``merge_latency_max`` the longest time to the last return's turn in its bank's queue, over the packets completed in the window. The interface bounds the latter at 505 cycles (Release, sustained rate), and the run fails if its stimulus goes past that.
* ``in_flight_min`` and ``in_flight_max`` give the packets admitted and not yet released, over the window.
* ``release_latency`` is the longest count over the ``latency`` run's trials from the head packet's last return at the pins to ``rel_valid``: 7 for one last return, 8 for two and 9 for three same-cycle returns.

An earlier form of the rule counted from the last return at the pins. It charged the block for bank contention, which the latency limit leaves out. On the bench of commit 49ebf19 (lookup latencies of 9 to 39 cycles), seeds 7 and 9 of twelve lost one due slot each (0.9995). In both the head's last return waited four cycles behind other returns to its bank (8 returns to bank 3 in cycles 611 to 614 on seed 7), so its record came 11 cycles after the return.

================================= ========================= ===============================================
Figure                            Value                     Run
================================= ========================= ===============================================
``admit_per_cycle``               1.0000                    bench_workload_latency500
``release_per_cycle``             1.0000                    bench_workload_latency500
``lookup_latency_max``            500 cycles                bench_workload_latency500
``merge_latency_max``             502 cycles                bench_workload_latency500
``in_flight_min``, ``max``        508, 509 of 512 tags      bench_workload_latency500
``release_latency``               9 cycles                  check_release_latency
Workload wall time                0.13 s (0.77 s in the     bench_workload_latency500, so_tb2_top
                                  sign-off build)
Twelve runs, sign-off bench check 4.4 s of runs, 37 s with  so_tb2_top (bank 40 s, hub 38 s: so_tb2_bank,
                                  the build                 so_tb2_hub)
================================= ========================= ===============================================

Tolerated lookup latency
------------------------

The interface (Release, sustained rate) derives the bound from the tag count and the release pipeline: 512 - 9 = 503 cycles to the last return at the pins for three same-cycle returns, or 505 cycles to the last return's turn in its bank's queue. The workload takes two knobs to check it, ``+latency_bound=N`` (the longest lookup latency) and ``+latency_block=N`` (the block of the engines' random order, 1 to 256). With ``+latency_block=1`` every packet has its three returns at the pins in one cycle, exactly N cycles after admission.

=========== ============================= ========================= =========================
Latency     Three returns at N (fixed),   16-cycle random order,    Random order, admission
N, cycles   admission per cycle           seeds of 12 passing       per cycle where short
=========== ============================= ========================= =========================
500         1.0000                        12                        
501                                       12                        
502         1.0000                        11                        0.9990 (seed 2)
503         1.0000                        4                         0.9990 to 0.9995
504         0.9980                        0                         0.9975 to 0.9995
505         0.9960                                                  
=========== ============================= ========================= =========================

The fixed rows come from run bench_bound_fixed_sweep and the random ones from bench_bound_random_sweep. The fixed shortfall matches 512 / (N + 9). In all 60 random runs admission held at 1.0 exactly when ``merge_latency_max`` stayed within 505 cycles, and every release figure was 1.0. The workload therefore runs at N = 500, which leaves three cycles for the bank queue waits that the random order brings (its turns reach 502 to 504 cycles over the twelve seeds).

Reference model
---------------

``model/lrm_ref.py`` computes the released records from a stimulus trace, and holds every timed-out record to the earliest order that the ``TIMEOUT`` values in force allow, counted in the timer's cycles. ``make model-check`` runs the ``workload``, ``mixed``, ``timeout``, ``ecc``, ``links`` and ``quarantine`` runs with ``+trace``, which prints the stimulus and the records, and the model must agree with every record and counter. It must also reject the wrong trace stored in ``tests/cases/model_wrong_trace.txt``.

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
Flat timing, skew, utilization      ``make check-flat-timing``, ``check-clock-tree``, ``check-utilization``
Idle power against full load        ``make check-idle-power``
Release latency against 10 cycles   ``make check-release-latency``
=================================== ======================================================================

Each has a ``-fails`` target that runs it on a stored bad input under ``tests/cases/`` and passes only if the check fails for the expected reason.

The release latency check runs the ``latency`` run and reads its ``FIGURE release_latency`` line. It fails with exit code 1 when the figure is over 10 cycles, and with 2 when the line is missing or unreadable, or the run fails for another reason. Its bad case (``tests/cases/release_latency_receiver_delay.txt``) gives the bench ``+receiver_delay=2``, which delays the records by two cycles in the bench's own output model and leaves the RTL as it is. The check then reads 11 cycles and fails with exit code 1 (run check_release_latency). A missing and an unreadable figure line were tried once by hand with a stand-in for the bench and gave exit code 2. They have no stored case.

The idle-power check takes its sustained activity from the ``workload`` run's window, so it measures against the full-occupancy run above. It refuses a window with fewer than 480 tags in flight at its lowest (``in_flight_min``), so that a shorter-latency workload cannot pass for full load. That guard was seen to refuse the RTL bench run with ``+latency_bound=300`` (308 tags). Against this window, run release_1_3 measured 10.0% of the sustained run for the base and for B0, and the check's bad input failed as it must.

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

These mutants survive the landing draw and are not shown at the pins. They are listed rather than hidden. Three of the hub's are equivalent, and each of the others would need a rule in the interface that makes it visible.

* Top, configuration capture inverted: the core takes a new ``TIMEOUT`` or default set about two cycles early, straight from the AHB side's held copy. The interface gives only a latest cycle for the transfer, so no pin shows it. Taking held data before the handshake is a clock-domain hazard, which simulation does not model.
* Top, the gate-control hold counter inverted, and bank, the root gate's test enable stuck at 1: the gates open while the block is idle and close earlier after activity, which each partition's own enable terms cover. Only the idle-power figure shows it.
* Bank, a lost reset on ``ev_meta_corr``: the event register and the top's counters leave reset at the same edge, so a pulse held through the reset is never counted.
* Bank, ``reset_wake`` stuck at 0: the top holds every ``cg_en`` high through a core reset, so the bank's own reset term never decides the gate inside this top.
* Hub, bank 0's queue entry 20 taking the port bit 0 of entry 21 as 1 when the queue moves up. The mutant changes a queued reference only when the queue holds 22 or more, and that count cannot be reached. A slot freed by a pop is granted, counted and written again no sooner than three edges later, so while a queue pops at every edge three of the 24 buffer slots are always free, and a queue that was empty within the last three edges holds at most 6. The mutant is therefore equivalent (proof below).
* Hub, the EM buffer's slot 3 written in every cycle in which it is the free slot. A free slot is never read, because a bypassed return goes to its lane from the pin register and a queued one is read only through its reference, and the write that makes the slot used again carries the same data in both designs. The mutant is equivalent.
* Hub, bank 2's queue moving up while it is empty. Only references at or above the count change, and each of those is written by a push before it is read. The mutant is equivalent.
* Hub, the release's busy term inverted, and the lanes' valid term with its pop term inverted. Both are wake terms of the hub's root gate. Inside this top the hub's ``cg_en`` is high while any packet is in flight and for the activity hold after every lane or release pulse, so only the idle-power figure shows them.
* Hub, ``west_sel`` kept through the partition reset. It follows the head bank, which the local reset clears a cycle later, and no record is taken during a reset, so no pin shows it.
* Hub, a release credit that arrived at the last edge not spent at once. A record that waits only for a credit then leaves one cycle later. The interface gives no latency from a credit to the record, and a receiver with 8 entries that returns each credit within 2 cycles still gets one record per cycle.

The hub's queue depth is bounded as follows. A slot freed at edge e is granted at e + 1, counted by the credit receiver at e + 2 and written again at e + 3 at the soonest, and for each port the slots in use, the credit pulse, the pulse being counted and the credits the engine holds add up to at most 8. So the slots freed at the last three edges are never in use, and a queue that popped at each of those edges holds at most 24 - 3 = 21 references, because each names a slot of its own. A queue that was empty in one of the last three cycles holds at most 6, because it grows by at most 2 an edge. ``tb/formal/lane_depth.sv`` states the bound of 21 together with the invariants that make it inductive:

* per port, the credit sums above, and ``ready`` set only with a credit held or being counted,
* every queued reference names a slot in use, no two name the same slot, the queues hold as many references as slots are in use, and each head select decodes its queue's first reference,
* for each queue, the free units, credit pulses and counted pulses cover its pops at the last one, two and three edges, and an empty cycle among the last three limits it to 2, 4 or 6.

The property is checked from the first cycle in which the hub is in its reset state until the next partition reset. Compiled into a simulation of the bench, it held in every cycle of eight landing runs (``ties``, ``workload``, ``links``, ``timeout``, ``mixed``, ``reset_core``, ``quarantine`` and ``protocol``), and with the bound set to 19 the ``ties`` run's deep queues break it. ``make check-lane-depth`` runs its induction in SymbiYosys with yices, the root gate as a wire and every input free, and ``make check-lane-depth-fails`` asks for a bound of 1, which fails at the fourth step. The induction did not finish: yices worked on its one step for more than 20 minutes, and ``abc pdr`` ran 25 minutes on the same invariants without a result (run hub_lane_depth_proof). The bound therefore rests on the argument above and on the simulated runs, and the mutant is listed rather than set aside by a proof.

The ``quarantine`` run's landing sweep answers the former hub survivor in which the timer's order-sent flag is never set. The hub then repeats the order for one head until ``head_wait`` falls, two more cycles, and the top takes the interval in each of those cycles, so a raised ``TIMEOUT`` that lands 3 or 4 cycles after the order counts as well. With that mutant applied by hand to a copy of the RTL, the run waits 1,038 cycles at those two landings and fails.

The ``ecc`` run's sweep of admissions across an injection command answers the former top survivor in which bank 3 kept stale injection settings when its gate was closed in the cycle between the command and ``inj_valid``. The mutant was applied by hand to a copy of the RTL and fails that run.

Two more survivors of the top's draw, found again with this bench and with the bench of commit 49ebf19 (runs so_tb_top_mut and so_old_top_mut), were not listed before:

* Bank 2, the load enable of the return register's update 1 data stuck at 1: the register then loads in every cycle, but it is read only in the cycle after a valid return, when it holds that return's data. It is a power enable that no pin shows, and its proof did not finish within the check's minute.
* Top, ``cfg_launch`` stuck at 1 for the held default actions: the held copy follows every AHB write instead of only the launch, so the core can take a default action about two cycles early, the same hazard as the configuration capture above.

The workload's longer latencies moved the bank's draw once. With the old workload, mutant 13 (entry 53's stored field 0 priority, bit 0 held at 1) was caught by chance. The ``ties`` run now walks every entry and field with a stored 0 against a 1 and a stored 3 against a 3, which catches it (run so_tb_bank_mut2). The bank's survivors are then the same as with the bench of commit 49ebf19 (run so_old_bank_mut).

The sustained workload has two gaps of its own:

* The tolerated lookup latency is 503 cycles at 128 entries, 9 cycles short of the 512 that four banks of 128 tags would suggest, because a tag is issued again only once its previous record is out. A bank queue wait of the last return takes further cycles off. The workload runs at 500 cycles and does not cover engines that answer later than that.
* The workload balances the banks' load over 16-cycle blocks. With the engines' order drawn over 128-cycle blocks (``+latency_block=128``, run bench_wide_block_sweep) returns bunch on one bank, the hub's buffers fill, and the engines wait for credits, so some returns come up to four cycles after their planned cycle (4 of 6 seeds at 300 cycles, 1 of 6 at 500). The rates stay at 1.0 on every seed, but the run's own check of the planned latency rejects those seeds, and two more in which the 128-cycle draw never reached the longest latency, so that traffic shape is not part of the landing runs.
