Verification
============

The block is verified at the top level by one self-checking testbench, ``tb/lrm_tb.sv``, written from the Tuamotu-LRM interface and not from the RTL. The bench drives the admit, return, release and AHB ports with models of the parser, the three engines and the traffic manager that follow the interface's credit-link rules, and checks every released record field by field against its own model of the specification. The partitions are tested where they stand in the top (``dut.u_bank0`` and ``dut.u_hub``). The same bench serves the RTL, the synthesized netlists and the final netlists, and it reaches nothing inside the design.

Bench runs
----------

Each run is selected by ``+test=NAME``. All twelve take well under a second together in Verilator.

=============== ==========================================================================================
Run             What it checks
=============== ==========================================================================================
``workload``    Admission every cycle, three returns per packet in random order; prints the two rate figures
``idle``        Reset done and no traffic, for the idle-power figure
``latency``     Three same-cycle returns for the head, no other traffic; prints ``release_latency``
``reset_core``  ``rst_n`` alone in mid-traffic and while idle, with an access in the first cycle after it
``reset_ahb``   ``hresetn`` alone, the same way, and the register values that hold after it
``timeout``     Expiry swept around the head's completion, lost and late returns at full tag space
``ecc``         Single and double errors injected into every memory, memories started from random contents
``ties``        Equal priorities from two ports with a backlog in front of the earlier one, both updates on one field
``links``       Engine and receiver resets and short link drops, idle and under traffic, credits restored
``protocol``    Returns for free entries and for engines that are not pending, counted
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

Known weaknesses
----------------

These mutants survive the landing draw and are not shown at the pins. They are listed rather than hidden, and each needs a better test or a rule in the interface that makes it visible.

* Top, configuration capture inverted: the core takes a new ``TIMEOUT`` or default set about two cycles early. The interface states no earliest cycle.
* Top, the gate-control hold counter inverted, and bank, the root gate's test enable stuck at 1: the gates stay open or close earlier, which shows only in power.
* Bank, a lost reset on ``ev_meta_corr`` and ``reset_wake`` stuck at 0: masked by the minimum reset width and by the top holding the gates open through reset.
* Bank, an entry update enable stuck at 1, and hub, two bits of the lane reference queue: equivalent by reasoning (the held state is rewritten, or the bits are read only while the queue is empty), not proved by the tool.
* Hub, the timer's order-sent flag never set: the hub repeats orders for one head, which the bank ignores.
* Hub, a slot of the TCAM buffer freed early: one credit is granted too early for a short time. The interface gives no grant latency, so the pins cannot show it.
* Top (control draw), stale injection settings in bank 3 when its gate is closed for one cycle between the command and ``inj_valid``: not reached by the bench's idle gaps.
