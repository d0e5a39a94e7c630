Design review record
====================

The plan was reviewed before design work by reviewers who saw only the requirements and the plan, and a second set of cases was raised later from the same two documents. Each finding below was worked through against the plan, and the fix is part of the specification (Tuamotu-LRM interface and Tuamotu-LRM plan). A row stays open until the test or run that covers it has passed on the design.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 28 18 14

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A core reset while idle lets the free-running control close every root gate before the synchronously reset partitions have seen a clock edge, so their head pointers stay stale.
     - High
     - Root gates held open during any synchronized reset and for 16 cycles after, enable flops reset to open, minimum reset width of 4 cycles.
     - Bench run ``reset_core`` (reset while idle, admission in the first cycle after), four-state reset simulation
     - Closed: ``reset_core`` and the four-state reset simulation pass
   * - R2
     - A reset on one side of a credit link loses or doubles credits, so releases stop or buffers overflow.
     - High
     - Registered link-up in each direction on all four links, credits only while both are up, receiver grants its free entries after it sees the sender up.
     - Bench runs ``reset_core`` and ``links``, message model
     - Closed: ``reset_core``, ``links`` and the message model pass
   * - R3
     - A time-out order that names no entry can release the wrong packet, or one packet twice, when expiry and completion meet.
     - Medium
     - The order carries the entry, the bank acts only on an allocated, unread entry, and the record is consistent either way.
     - Bench run ``timeout`` (expiry swept around completion), pipeline model
     - Closed: ``timeout`` (expiry from N-3 to N+6) and the pipeline model pass
   * - R4
     - A timed-out tag reissued at once lets a late return corrupt the next packet silently.
     - Medium
     - Quarantine until the pending returns arrive or a second interval passes, late returns dropped and counted.
     - Bench run ``timeout`` at full tag space, message model
     - Closed: ``timeout`` and ``quarantine`` pass
   * - R5
     - A reset of one clock domain alone leaves the two copies of the configuration different.
     - Medium
     - The whole configuration is resent whenever either domain leaves reset, ``adm_ready`` low until the core has it.
     - Bench runs ``reset_core`` and ``reset_ahb``
     - Closed: ``reset_core`` and ``reset_ahb`` pass
   * - R6
     - Unwritten result fields hold random words and are flagged as uncorrectable.
     - Medium
     - Field checks and counters gated by the field valid bit.
     - Bench run ``ecc`` with memories started from random contents, gate-level runs
     - Closed: ``ecc`` passes on the RTL and in the gate-level runs of the synthesized and final netlists at every level (``signoff`` gatesim)
   * - R7
     - The release path had no spare cycle for three same-cycle returns.
     - Medium
     - No gather register, 2:1 per bank pair and a final 2:1, registered head-complete state.
     - Bench run ``latency`` (limit 10 cycles), run ``workload`` at one release per cycle
     - Closed: ``latency`` gives 9, ``workload`` 1.0 per cycle
   * - R8
     - Per-port, per-bank queues stored every credit four times.
     - Medium
     - One buffer of D entries per port and per-bank queues of references.
     - Hub cell count at first synthesis, run ``workload``
     - Closed: hub 2,942 flip-flops at first synthesis, ``workload`` 1.0 per cycle
   * - R9
     - The tie outcome depended on queue backlog.
     - Low
     - Merge in pin-arrival order per bank, same-cycle arrivals in port order.
     - Bench run ``ties``
     - Closed: ``ties`` passes
   * - R10
     - A top grid fed 100 um apart misses its IR-drop share.
     - High
     - Feeds 50 um apart per rail over the pad footprint on M9, drop split 2.5% top and 0.5% per partition.
     - ``signoff`` ir at the top and at each partition
     - Closed: the partitions pass (bank 0.46%, hub 0.24%), and the top drops 1.89% with the bumps as sources once M7 feed straps run beside each partition's centre line (run lrm_top_third_route)
   * - R11
     - A late return at an idle hub arrives before the hub's gate opens and is lost with its credit.
     - High
     - Return input and release-credit registers on a free-running branch ahead of the hub's gate, their valid bits open it.
     - Bench run ``timeout`` (late return to an idle block), gate-level runs
     - Closed: ``timeout`` passes on the RTL and in the gate-level runs at every level (``signoff`` gatesim)
   * - R12
     - The B0 change lands on a merge path with no slack.
     - Medium
     - The base closes the merge endpoints with 60 ps of extra margin through a flow-only constraint and keeps them out of Vt recovery.
     - Placed and routed timing of the merge endpoints, the B0 sign-off
     - Met on the base: +0.2 ps against the margin routed, after the stage on the routed database swapped 305 cells on the failing paths to SLVT without changing a wire (run routed_eco, sign-off so_bank4b). The tree itself still spreads launch and capture by about 81 ps derated (run gates_only). The B0 sign-off on this base is the remaining evidence
   * - R13
     - The hub outline was sized by an average cell although the hub is mostly flip-flops.
     - Medium
     - Buffer depth from the credit loop, hub outline from its flop count, die derived again.
     - First synthesis counts, floorplan utilization
     - Closed: first synthesis counts, hub core at 50%
   * - R14
     - The 4:1 gather ran along a band with too few horizontal tracks.
     - Medium
     - 2:1 beside each pair, one record run east, band height from its track count.
     - Top global route and congestion map, hub global route
     - Open: the top routes globally without overflow; detailed route leaves 13 violations at the hub's east edge, where the release pins stand every 0.128 um, and the west edge is clean (run lrm_top_third_route)
   * - R15
     - A stray return at an idle block waits unprocessed in the hub.
     - Low
     - The hub's gate stays open while any buffer is not empty.
     - Bench run ``timeout``
     - Closed: ``timeout`` passes

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 28 18 14

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - After a core reset alone, an engine that only paused returns an old lookup that merges into a new packet holding the same tag.
     - High
     - An engine that sees the block's link-up low discards every lookup it holds before raising its own, and ``adm_ready`` stays low while any return link is down.
     - Bench run ``reset_core`` (engine models follow the rule), message model
     - Closed: ``reset_core`` and ``links`` pass with engines that discard on link-down
   * - S2
     - A neighbour's reset while the hub is gated is not seen, so credits are doubled or a port stays dead.
     - High
     - Link-up inputs registered ahead of the hub's gate, and a captured change keeps the gate open until the credit logic has restarted the link.
     - Bench run ``links`` (engine and receiver reset while the block is idle)
     - Closed: ``links`` (idle drops of every partner) passes
   * - S3
     - Writing ``TIMEOUT`` to zero blocks admission for ever on a quarantined tag, or reissues it at once.
     - Medium
     - The quarantine interval is the largest ``TIMEOUT`` value that has caused a time-out since the core reset.
     - Bench run ``timeout``
     - Closed: ``timeout`` and ``quarantine`` pass
   * - S4
     - A late return wakes the hub but not the bank that must merge it.
     - Medium
     - The bank registers its return lane and time-out order ahead of its own root gate, and their valid bits open it.
     - Bench run ``timeout`` (late return to an idle block)
     - Closed: ``timeout`` (late and stray returns at an idle block) passes
   * - S5
     - The band carries two west records instead of one.
     - Medium
     - The west pair's 2:1 is top-level logic between banks 0 and 2, with its select from a hub flip-flop.
     - Top floorplan and global route
     - Closed for routing: the west record enters the hub without a violation once the hub stands on the top's tracks (run lrm_top_third_route); the hub's own west record inputs still miss setup (run lrm_hub_sizing_and_grid)
   * - S6
     - Both updates of one return may name the same field, with no stated outcome.
     - Low
     - Update 1 is ignored when both are valid and name the same field, in both revisions.
     - Bench run ``ties`` on every port
     - Closed: ``ties`` passes on every port

Third review: spare cells and the B1 stepping
---------------------------------------------

The spare-cell plan and the B1 stepping (plan, Spare cells and Steppings) were reviewed before either was built, by a reviewer who saw the requirements and the changed plan and hunted faults at limits, resets and mode changes. The plan and this record were then changed as the fixes below say.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 28 18 14

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - P1
     - A B1 gate on the timer's whole enable also blocks its restart and the clearing of the fired flag: a head taken in the cycle the link drops leaves its count to the next head, which then times out early or never, and after a reset with the receiver down the timer is never reset.
     - High
     - Only the increment and the compare are gated with the link-up, and reset, restart and the fired clear act whatever the link state (plan, Steppings). The B1 RTL patch is written the same way, so equivalence rejects an ECO that gates the whole enable.
     - Bench runs of the B1 bench: link drop in the cycles -2 to +2 around a take with the old head complete, incomplete and fired; receiver held low or unknown for 500 cycles after reset with traffic; four-state reset simulation of the B1 hub and top
     - Closed for the function: the B1 ``links`` run drops the link from 2 cycles before to 2 after a take with the old head complete, late or timed out, and holds the receiver down for 500 cycles after a core reset under traffic; a gate on the whole enable fails it (record b1_timer_hold). The four-state reset check passes on the B1 RTL. Open for the layout: the B1 fix is not yet signed off
   * - P2
     - The B1 change may have no single net to cut in the synthesized hub, so a metal-only fix would need a 2:1 in front of every count bit, more than the clusters hold, and the new link-up wire into the timer may not meet setup.
     - High
     - Synthesis keeps the timer's count enable and its compare as named single nets, the dense clusters stand on the link-up side of the timer, and the B1 ECO is run dry on the base hub before the base is frozen.
     - Dry run of the B1 ECO on a hub with spares: equivalence against the B1 RTL, setup at SS and hold at FF, spares used
     - Closed for the hub of commit 8f86053: six spares take the link-up on early inputs ANDed with the kept nets, equivalence against the B1 RTL and the frozen check pass, setup +1.9 ps at SS and hold +1.9 ps, 0 cells added or moved (run so_hub_b1_a, record lrm_hub_b1); a spare in series behind each kept net read -47.5 ps and was dropped (hub_b1_cut); on the hub with the mended credit logic the six spare inputs on the link-up net took the root gate's enable to -14.3 ps at SS (credit_build), and a spare BUFx2 now drives them from that net: SIGNOFF PASS, setup +1.6 ps, hold +3.3 ps, 0 cells added or moved (so_hub_b1_buffer, record release_1_4)
   * - P3
     - The interface's time-out bound (TIMEOUT to TIMEOUT + 12 cycles) and take condition do not say which cycles the timer counts under B1, so a bench cannot check it, and a compare met in the cycle the link drops still orders.
     - High
     - The B1 patch states the counted cycle (rel_block_up high and rel_receiver_up high at the pins one cycle before), the order and release bound in counted cycles and credit, that a compare met in the first cycle of the drop still orders, and that the quarantine rules and the return bound are unchanged.
     - Bench run of the B1 bench sweeping drop and rise offsets of -3 to +3 cycles around the compare, link-down lengths of 8, 9, 100 and 5,000 cycles and the first credit 0 to 20 cycles after link-up, against the reference model; the same run fails on the B0 RTL
     - Closed: the B1 ``links`` run sweeps the drop and rise around the compare, drops of 8, 9, 100 and 5,000 cycles and first credits 0 to 20 cycles late against the reference model, and fails on the B0 RTL (``make b1-bench-fails``, record b1_timer_hold)
   * - P4
     - Spare flops with their clock tied low and open outputs trip the project's scan rule, its unclocked and unconstrained endpoint checks, sign-off's structure check and perhaps equivalence, and a tie cell may drive too many inputs.
     - High
     - A named exemption for ``spare_*`` with its reason in each own check, no timing exception, at most 13 inputs a tie (three ties in a dense cluster), spares and ties inserted after the flow's tie repair and marked don't-touch, and sign-off's treatment of unobservable registers read from a trial run.
     - CI on the tree with spares; a placed-database check of the clusters (mix, fixed, don't-touch, tied, unloaded, tie fanout) seen failing on a bad input; sign-off runs of each level with spares
     - Closed for the partitions: exemptions by name in the own checks, ``make check-spares`` and its bad input; CI passes on the tree with spares; the hub's sign-off passes with a slew pass in its repair stage (so_hub_int), and the bank's and the B0 bank's pass every check but ``record``, whose recorded figures are release 1.3's (record spares_integration); the tops' sign-off with spares not run
   * - P5
     - A TIMEOUT written while the link is down has no stated effect, and a partial gating could let the time-out event and the bank orders disagree, so the quarantine interval would not grow with the order and an entry could be freed too early.
     - Medium
     - The compare is made only in counted cycles against the TIMEOUT held in that cycle, the time-out event pulses exactly with each order, and the quarantine interval takes the value compared in the order's cycle.
     - Bench run of the B1 bench with writes lower than the count, higher, zero, and zero then nonzero during the link-down, the configuration landing -2 to +2 cycles around link-up, and hresetn during the link-down
     - Closed for the cases listed (record b1_timer_hold); the quarantine interval takes the TIMEOUT value two cycles after the order, as the interface now states, and a value landing in those two cycles has no directed case
   * - P6
     - Dense clusters placed after global placement in the bank's merge logic push its cells aside where the merge endpoints keep a 60 ps margin, and the memory channels have no spares.
     - Medium
     - One grid cluster in each memory channel; the placed setup slack with and without the spares is compared, and the dense clusters move before global placement if they cost the merge paths. B0 adds its cells in free sites as before and uses no spare.
     - Placed bank with and without spares at SS; B0 rebuilt and signed off on the base with spares
     - Partly: merge endpoints +38.1 ps placed with the spares against +44.0 without (record lrm_bank_spares); the routed bank with spares signs off at +1.3 ps setup (was +5.8) and the B0 bank on it adds 80 cells, moves none and passes every check but ``record`` (record spares_integration); the merge margin on the new base not read
   * - P7
     - Using a spare flop has no written procedure, and the obvious splice inverts a scan chain, adds unheld hops, leaves the flop without reset and may clock it from a gate that is shut when the bit must change; a new crossing cannot be made from spares.
     - Medium
     - The integration notes give the recipe (clock branch, reset through a spare AND, a spare inverter to keep chain polarity, a spare buffer for hold) and say that a new crossing is not a metal-only fix.
     - Integration notes; scan shift simulation and four-state reset simulation on the levels with spares
     - Partly: recipe, spare flops and the B1 spares in the integration notes; scan shift passes on the hub with spares and on the B1 hub (3,062 flops, record lrm_hub_b1); four-state reset simulation of the levels with spares not run
   * - P8
     - Metal-only is stated for B1 but not proved: an ECO route whose antenna repair adds diodes, or a repair that resizes, adds cells, and the B1 top has no sign-off of its own.
     - Medium
     - The B1 configurations judge the hub with [frozen] on the base layers, pins, outline and clock tree against the B0 hub, antennas are repaired by layer only, and the B1 top has its own sign-off, flat timing and idle power.
     - Sign-off of lrm_hub_b1 and lrm_top_b1; flat timing and idle power of the B1 top
     - Closed: lrm_hub_b1 signs off with its figures recorded, frozen and equivalence among its 28 checks, and ``signoff run --release`` passes on it (so_hub_b1_buffer, rel_lrm_hub_b1, record release_1_4); lrm_top_b1 signs off with 30 checks (so_top_b1_1_4_skew) and ``signoff run --release`` passes on it (rel_lrm_top_b1_1_4_skew), its idle power is 10.0% of the sustained run and its flat timing passes in both modes at every corner (record release_1_4_skew)
   * - P9
     - The engines' return bound of twice TIMEOUT is unsafe when TIMEOUT is lowered during a wait: the quarantine interval follows the lower value that caused the time-out, and a return inside twice the old value lands in the next packet with the tag.
     - Medium
     - The bound is twice the smallest nonzero TIMEOUT in force from the packet's admission to its time-out (interface, Time-out and late returns); the quarantine interval then covers it.
     - Bench run that lowers TIMEOUT during a wait and during a link-down and sends returns at the new bound and just past it, checking where each merges and LATE_COUNT
     - Closed for the base: ``timeout`` lowers TIMEOUT from 1000 to 540 during a wait and sends returns at and past the bound (record timer_clarifications); the link-down variant not run
   * - P10
     - The cluster mix gives no two-input OR from one cell with only a low tie.
     - Low
     - Each cluster carries an unloaded TIEHIx1, so OA21 with its B input on the high tie is an OR.
     - Placed-database cluster check against the mix
     - Closed: the spare check holds each cluster's unloaded TIEHIx1 (record lrm_hub_spares)
   * - P11
     - Utilization without the spares changes the measured figure, the hub's grid pitch used a planned length, and the spares' threshold voltage was not named.
     - Low
     - Utilization stays the function's figure, without spares and ties, with the spares' share beside it (plan, Utilization and Spare cells); the hub grid uses its core of 194.18 um; spares are LVT.
     - Own utilization check on the placed databases with spares; Vt share check
     - Partly: utilization without the spares 52.5% (bank) and 50.3% (hub) placed, with the share beside it; the Vt share check with spares not run
   * - P12
     - The timer's width and saturation, and whether it counts while TIMEOUT is zero, are not stated, so a wait longer than 65,535 cycles followed by a write of a small TIMEOUT has no defined outcome.
     - Low
     - The interface states that the timer saturates and counts while TIMEOUT is zero, and that B1's hold keeps the saturation.
     - Bench run with waits of 65,530 to 65,545 cycles at TIMEOUT zero, then a write of a small value
     - Closed: the ``saturation`` run (``make sim-long``) passes on the base and B1 and fails on a 16-bit wrapping timer (record timer_clarifications)
   * - P13
     - STATUS[4] does not say which link-up it reports, so software cannot tell whether the B1 timer is held.
     - Low
     - STATUS[4] is defined as the release link as the core sees it, and B1 adds no register bit; the interface says how it relates to the timer's hold.
     - STATUS reads during and after a link-down in the B1 bench
     - Closed: ``links`` checks every STATUS[4] read against the link, and the B1 write cases read it during and after a link-down
