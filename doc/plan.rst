Tuamotu-LRM plan
================

Tuamotu-LRM is the lookup-result merge and reorder buffer of one ingress pipeline of a 51.2 Tb/s switch. The parser admits each packet's metadata, the exact-match, LPM and TCAM-replacement engines return up to three results per packet in any order, and the block releases one merged record per packet in admission order to the traffic manager. It runs at 1.0 GHz in ASAP7 and sustains one admission and one release per cycle with up to three returns per cycle. The ports, registers and every outcome that verification needs are given in the Tuamotu-LRM interface. This note gives the structure behind them, the floorplan and the clocking, with the sizes and margins derived.

Structure
---------

The design has three levels.

============ ========================== ===========================================================================
Level        Instances                  Contents
============ ========================== ===========================================================================
``lrm_bank`` ``u_bank0`` to ``u_bank3`` Scoreboard of 128 entries, merge, four metadata and two result memories, release, ECC
``lrm_hub``  ``u_hub``                  Return buffers and queues, lanes to the banks, head, timer, record gather, credit links
``lrm_top``  (the top)                  Admit path and allocator, AHB registers, clock-domain crossings, counters, gate control, west record multiplexer
============ ========================== ===========================================================================

The bank is hardened once and placed four times. A tag is ``{entry[6:0], bank[1:0]}``, so consecutive tags go to consecutive banks and each bank sees at most one admission and one release in any four cycles.

Sizes
-----

The first synthesis of each level (ASAP7 slow corner, LVT, RVT and SLVT cells, Yosys-inferred clock gates) gave the counts below against the plan's estimates. The bank comes out below its estimate at the largest allowed size, so ``ENTRIES`` stays at 128, which is the value nearest to the estimate, and we take the synthesized counts as the corrected planned sizes. The bank's flip-flops are about 2,200 for the scoreboard (17 bits a entry), 330 for the record, 260 for the one-hot return selects and the rest for the lane, admission and control registers. The hub is mostly its three return buffers (1,512 flip-flops) and the per-bank reference queues (460).

=========== ========== ============ ============ ===================================
Level       Estimate   Cells        Flip-flops   Notes
=========== ========== ============ ============ ===================================
Bank        23,000     17,780       3,190        138 inferred clock gates, 6 macros
Hub         21,000     22,747       2,942        41 inferred clock gates
Top (own)   9,000      7,581        2,225        38 inferred clock gates
Chip        122,000    101,448      17,927       sum of four banks, hub and top
=========== ========== ============ ============ ===================================

The figures are from ``make bank-synth``, ``make hub-synth`` and ``make top-synth`` at the commit that introduced the one-hot return selects in the bank. After placement, repair and scan the chip holds 104,744 standard cells (placed databases, SLVT share check).

Pipeline
--------

Admission
~~~~~~~~~

The admit port is registered at the pins. The top encodes the 224-bit metadata into four 63-bit SECDED code words and registers the broadcast to the banks, where the bank that the tag selects registers it again and allocates the entry. The allocator issues tags in order. ``adm_ready`` and ``adm_tag`` are registered a cycle ahead from the bank flags ``free0`` and ``free1``. Because an admission takes four cycles to reach a bank's flags and a bank is admitted to at most every four cycles, at most one admission per bank is ever on its way, and the pair of flags with the parity handshake is enough.

The metadata memories are single-port. A release read wins a collision and the admission's write waits one cycle in a one-entry write buffer. Because tags rotate through the banks, the buffer is free again before the next admission to that bank.

Returns and merge
~~~~~~~~~~~~~~~~~

The hub registers each return port at the pins, ahead of its root clock gate. Each port has a buffer of D entries, and each bank has a queue of (port, slot) references in pin-arrival order. A return for an empty queue goes straight to the lane register toward its bank. The bank registers the lane and merges the return in the next cycle.

Each queue also keeps its head as one register bit per buffer entry (24 per bank), decoded a cycle ahead from the next head reference. The lane multiplexer is then an AND-OR of those bits with the entries, and the same bits free the slot when the head leaves, so no select is decoded and spread over the band in the lane's own cycle. Every accepted return is written into its port's lowest free slot, and the slot is marked in use only when the return is queued, so the entries' clock-gate enables do not depend on the bypass decision.

Each lane sums the terms of one port (its eight head-select terms and its bypass term) beside that port's buffer, and adds the sums in port order on the way to the lane register. The return ports enter west to east as EM, LPM and TCAM, so the lanes of banks 1 and 3, whose registers stand at the east end, add from EM onwards, and those of banks 0 and 2 from TCAM onwards. Every x of the band then carries at most one 63-bit sum per lane. The sums are kept nets, so that synthesis does not fold the ports back into one tree per lane. A return's bank decode and its engine's link-up are registered with it at the pins, and each credit receiver registers the block link-up and its credit term a cycle ahead, so that a lane's arrival is one gate after registers and the bypass that it decides reaches the port sums early.

The merge is the bank's critical loop. In one cycle it reads the entry (a 128:1 selection of 17 bits), compares each update's priority with the stored one, writes the entry, clears the source port's pending bit and writes the winning fields into the result memory with a per-field write mask. The entry-select decode drives the per-entry register enables, so only the data inputs wait for the compare. The encode of the field data does not depend on the compare and runs beside the 128:1 read.

D follows from the credit loop. A credit leaves the hub's register, reaches the engine (500 ps budget), comes back as a return (550 ps budget) into the input register and leaves the buffer one cycle later at the earliest, so one entry turns round in about five cycles. Three ports that hit one bank wait up to two more cycles. D = 8 covers both with a cycle to spare, so each port sustains one return per cycle.

Release
~~~~~~~

Each bank keeps its own head pointer and a registered head-complete state. When the head is complete, or has been ordered out by the timer, the bank reads its six memories, corrects the data and loads the record register. The hub follows the global head through the banks in turn and takes the record when it holds a release credit. The record goes through a 2:1 beside each bank pair and a final 2:1, with the default actions put in for unwritten fields, straight into the output register.

Latency budget in cycle edges after the head packet's last return is at the pins:

====================== ==================== ================================
One return             Three returns        Stage
====================== ==================== ================================
1                      1                    Hub return input register
2                      4                    Lane register toward the bank
3                      5                    Bank return register
4                      6                    Merge
5                      7                    Memory read issued
6                      8                    ECC correction, record register
7                      9                    Hub output register
====================== ==================== ================================

The limit is 10, so one edge is spare even for three same-cycle returns.

Time-out
~~~~~~~~

The hub's timer counts while the head is incomplete, and at ``TIMEOUT`` sends a release order that names the head's entry. The bank marks the entry timed out only if it is allocated and unread. The record's time-out flag and pending bits are taken when the memory read is issued, so a merge that completes the head in the same cycle as the order simply yields a complete record. The timed-out entry stays in quarantine until its pending returns come, or until the allocator has waited on it for the quarantine interval.

Memories
--------

============================= ====== ====================== =================================================
Memory                        Count  Size (um)              Contents
============================= ====== ====================== =================================================
``fakeram7_128x64``           4      16.72 x 21.60          Metadata quarter, 56 data and 7 check bits
``fakeregfile_128x64``        2      8.36 x 33.60           Two result fields, 24 data and 6 check bits each
============================= ====== ====================== =================================================

All 24 macros are in the banks, each behind ``lrm_sram_sp`` or ``lrm_sram_1r1w``. The project writes their simulation models because the kit ships none that match the LEF pins. They have only a typical Liberty view, so timing through them carries a 10% derate and those figures are estimates.

Clocks and resets
-----------------

=========== ========== ================================================
Clock       Period     Domain
=========== ========== ================================================
``clk``     1.0 ns     Core, all partitions and the top's core logic
``hclk``    2.0 ns     AHB registers, asynchronous to ``clk``
=========== ========== ================================================

In ``shift`` mode both clocks run at 100 MHz with ``test_mode`` high.

Each partition receives the free-running ``clk`` and has a root gate just inside its clock pin, enabled by ``cg_en`` from the top and by its own wake terms. The hub's return, release-credit and link-up registers and the bank's return-lane and order registers sit ahead of their root gates, so an event that reaches an idle partition opens its gate and is never lost. Yosys-inferred gates sit below the root gates. An idle block toggles only the top's tree to the five gates, the top's free-running logic and those input registers.

Both resets are synchronized at the top, bypassed when ``test_mode`` is high, and sent to the partitions as registered signals. Registers use synchronous reset. The root gates are held open during reset and for 16 cycles after.

Configuration lives in the ``hclk`` domain and is copied to the core through a request and acknowledge handshake with held data. The counters live in the core and are read through a second handshake.

Scan
----

Every flip-flop except the synchronizers' first stages is on a chain, and each chain stays within one clock. The ASAP7 scan flop has only an inverted output, so a chain inverts when its flop count is odd. The chains are stitched by location after global placement, each starting and ending near its own scan pins, and every Yosys-inferred clock gate takes ``test_mode`` on its test enable so that the chains shift.

The lengths below are from the scan shift simulation of the final databases (``make check-scan-shift``, run ``own_checks_s7``): 18,038 flops on 24 chains.

======= ========================= ================================
Chains  Flops per chain           Output
======= ========================= ================================
0-15    798, 798, 798, 796        True (per bank)
16-19   766, 766, 766, 764        True
20-22   631, 631, 630             20 and 21 inverted, 22 true
23      324                       True
======= ========================= ================================

======= ======= =====================================
Chains  Level   Clock
======= ======= =====================================
0-15    Banks   ``clk``, four per bank
16-19   Hub     ``clk``
20-22   Top     ``clk``
23      Top     ``hclk``
======= ======= =====================================

Floorplan
---------

The top is a 2:1 rectangle. The banks sit at the four corners and face a middle band along their long edges. The hub holds the east end of the band, where the release port leaves, and the top region holds the west end, where the admit port enters. The south banks are mirrored (MX), so one hardened bank with all its pins on one edge serves all four places. Signals cross a partition only vertically on M7, because M8 and M9 carry power.

.. code-block:: text

                 north: returns (M7 over bank0 and bank1 into the hub)
    +----------------------------+--+----------------------------+
    |  u_bank0                   |ch|  u_bank1                   |
    +----------------------------+--+----------------------------+
    | top region       |                 u_hub                   | -> east: release
    | (admit, AHB,     |  (return buffers, queues, lanes, head,  |
    |  west 2:1, gates)|   east 2:1, output register)            |
    +----------------------------+--+----------------------------+
    |  u_bank2 (MX)              |ch|  u_bank3 (MX)              |
    +----------------------------+--+----------------------------+
      west: admit, clk, rst_n                south: AHB

The west pair's 2:1 sits in the top region between banks 0 and 2, so only one 330-bit record runs east through the band. The partition outlines, the band height and the die size follow the first synthesis and are derived in the floorplan notes of each level.

Utilization
~~~~~~~~~~~

Utilization is the floorplan's figure: the area of the placed standard cells (scan flops included, after the repair that ends placement and before the clock tree), taps and macros, over the core area. It is read on the placed database and must lie within one point of the target (bank 52%, hub 50%). The clock tree, the hold buffers and the repair after the tree add to the routed database, so the routed figure is reported beside it with that growth and is not held to the target.

Spare cells
~~~~~~~~~~~

Every level carries spare cells in its base layout, so that a late fix of the function can be made in metal only: a change that reconnects spares with new wires and vias and leaves every cell, the floorplan, the pins and the clock tree as they are. The spares are placed with the design, before the clock tree, in clusters of one planned mix, each with tie-low cells on every spare input and every output open.

* Mix of a cluster: two NAND2x1, two NOR2x1, two INVx2, one AO21x1, one OA21x2, one AO22x1, one BUFx2, one BUFx4f and one SDFHx1 scan flop, all LVT, the flops' own threshold. Two TIELOx1 cells tie the 26 inputs, 13 each, and one TIEHIx1 stands unloaded for a fix to take. The kit has no multiplexer cell, so the 2:1 multiplexer is the AO22x1 with one of the inverters on its select. AO21 and OA21 with one input left on the low tie serve as two-input AND gates, and OA21 with its B input moved to the high tie as a two-input OR. The scan flop's data, scan input, scan enable and clock stay on the low tie until a fix uses it.
* Pitch: a grid of clusters over the rows of each level's standard-cell area, the bank's channels between its memories included, no cell farther than about 15 um from a cluster, so that a new wire to a spare costs a few picoseconds.
* Denser clusters, with four more cells each (a second SDFHx1, a NAND2x1, an AO21x1 and an INVx2) and a third low tie, stand at the centre of the logic most likely to change: the bank's merge compare and result-memory write decode, the hub's release logic and head-of-line timer (on the side of the timer that faces the link-up registers), the top's register file and clock control.
* Count: about 1.5% of the level's placed cells (between 1 and 2%), about 330 in the bank, 310 in the hub and 200 in the top. Their area is under half a point of the core.
* The grid clusters are placed and fixed before global placement, so that the placer flows the logic round them. The dense clusters are placed after global placement at the centre of their logic, found by instance name, and legalized and fixed there before the clock tree, and the placed setup slack is compared with and without them. The spares and their ties are inserted after the flow's tie repair, and every spare, tie cell and tie net is marked don't-touch, so that no repair sizes, moves, removes or splits it. Spare instances are named ``spare_*``.
* Checks: the spares are the only cells exempt from the scan rule (every flip-flop but a synchronizer's first stage on a chain) and from the project's checks of unclocked and unconstrained endpoints, matched by the ``spare_*`` name with the reason written beside the exemption. No timing exception covers them. A check on the placed database counts the clusters against the mix, and holds each spare placed, fixed, don't-touch, tied and unloaded, with at most 13 inputs on a tie.
* The spare flops are on no scan chain and no clock net: their clock pin is tied low. The SDFHx1 has no reset and only an inverted output. The integration notes list the spare flops of each level and give the recipe for using one: a clock pin on a leaf net of the gate or free-running branch whose enable suits the new bit, a reset through a spare AND on its data, a place in a chain between two neighbouring chain flops with a spare inverter to keep the chain's polarity and a spare buffer for the new hops' hold. A fix that needs a new clock-domain crossing is not made in metal only, because the synchronizer wrapper's first stage is a plain flop.
* Utilization (above) stays the function's figure: it is reported without the spares and their tie cells against the same targets, and the spares' share of the core is reported beside it.
* B0 adds its cells in free sites of the base as before, and uses no spare.
* Synthesis keeps the nets of the likely fixes as single nets: the head-of-line timer's count enable and its compare against ``TIMEOUT`` in the hub. They are kept in the netlist by name, so that a fix can cut them.

Hub floorplan
~~~~~~~~~~~~~

The hub is the band between the bank rows. Its core height of 28.62 um (106 rows) is set by the horizontal tracks that the west record and the lanes of banks 0 and 2 need, and its length by the placed area at 50%. The placed cells and taps of run hub_gather_e take 2,779 um2, so the core is 194.18 um long (5,558 um2) and the die 196.34 x 30.78 um. The length is set at the west end, in steps of the top's 0.432 um partition grid, and the top region takes the rest of the band. The hub's east edge, its height, its west pins and its pins that face the banks keep their places in the top. The return and configuration pins are spread again between the west end and the bank pins.

We place the final 2:1, the default-action multiplexer and the output register of each record bit in a column under the bank 1 and bank 3 record pins of that bit (x = 103.6 to 178.1 um in the hub). Every x of the band then carries exactly one 330-bit record: the west record from the west edge to the column, and ``rel_*`` from the column to the east edge. With the output register at the east edge, the stretch east of the column carried both the west and the east records, and the west record had to cross the whole band in its cycle.

The record paths then share out as follows at SS (budgets from the port constraints, after 30 ps of setup uncertainty):

================================ ========== ================================ ============= ==========
Path                             Budget     Logic                            Wire          Estimate
================================ ========== ================================ ============= ==========
``west_rec_*`` to the column     370 ps     port buffer, 2:1, default action 104 to 178 um 297 ps
``bank1_rec_*``, ``bank3_rec_*`` 570 ps     pair 2:1, 2:1, default action    15 um         215 ps
Column to ``rel_*``              470 ps     clock to output, port buffer     18 to 93 um   170 ps
================================ ========== ================================ ============= ==========

The estimates take about 60 ps for each gate level, 25 ps for a port buffer, 80 ps from clock to output, 25 ps of setup and the repeated wire below.

The record wires run on M4 and M6. A BUFx4 at SS (1.35 kOhm, 0.53 fF, 24 ps intrinsic) driving a segment of length L of M4 (20 Ohm/um, 0.19 fF/um) takes 24 + 1.35 (0.19 L + 0.53) + 0.02 L (0.095 L + 0.53) ps, which is 0.79 ps/um at L = 60 um, 0.70 ps/um at 100 um and 0.72 ps/um at 150 um. We take 100 um as the repeater pitch: the longest west record wire (178 um) then needs one repeater and about 127 ps. A pitch of 60 um saves nothing and took 1,737 repeaters (253 um2) in run hub_column_a. Design repair inserts the repeaters after global placement, and setup repair keeps them (``SKIP_BUFFER_REMOVAL``).

The 343 release pins on the east edge stand on every third M4 track (0.144 um) and every second free M6 track (0.128 um), 178 and 165 pins, so that every pin has a free track on both sides on its own layer, and the top's router reaches each one straight from its channel east of the hub.

The hub's root gate stands at its clock pin on the west edge, and the tree below it is built from BUFx4, BUFx8 and BUFx12f, sized by their loads. Every inferred clock gate stands at the centre of the registers it drives. The port budgets count from the mean clock arrival, so after the tree every branch (the registers below one gate, or the ungated ones) is brought to within 12 ps of that mean at SS, by taking stages out of the tree builder's delay chains or by adding stages ahead of an early gate. The free-running branches (the return input registers, their gates and the local reset registers) are brought to 40 ps after the mean instead, because the nets behind the root gate are routed longer than the tree's estimate and arrive about 50 ps later in the routed database, while the free-running branch, a chain of delay buffers on short nets, does not move (runs hub_gather_e and hub_gather_f). The last stage of each free-running chain is a BUFx8, because those registers (the local resets and the pin registers) stand among their loads along the band. A register more than 30 um from its leaf buffer gets a copy of that buffer beside it, fed from the same net, since the tree builder puts registers that stand beside their pins on leaves with registers far away. The cells are placed at a density of 0.55 against the hub's uniform 0.46.

Every register that drives one output port and nothing else stands beside its pin, the four lane registers among them. The output budget leaves 150 ps after the uncertainty, and about 105 ps of it go to clock to output and the port buffer, so these registers may stand only about 60 um of repeated wire from their pins. The lanes of banks 0 and 2 therefore sit at the west edge and those of banks 1 and 3 at the east end. The lane sums by port (Returns and merge) keep the crossing of the middle of the band to the west record and one sum per lane, and global routing keeps the common 75% of the M2 tracks and 90% of the M4 and M6 tracks.

The routed signal wires of the band carry about 1.27 times the capacitance that the global route estimates, from the coupling between its dense horizontal wires, so placement and global routing see the platform's signal capacitances scaled by 1.25 (run hub_accept_a).

The port budgets count from the register nearest the mean clock arrival, and that register is chosen again each time the constraints are read, so the repair after the tree and the sign-off can count from registers some 20 ps apart. Setup repair after the tree and after global routing therefore works to a 20 ps margin, and a second repair follows the incremental route that the first one needs.

The reset comes in at the west edge. It goes straight only to the 84 registers whose values reach the ports in the next cycle: the link-up count, the credits, the return valids, the lane valids and occupied flags, the take, the time-out orders and entries, the west select, ``rel_valid`` and ``rel_status``. Their next-state nets are kept, so that the reset is the last gate in front of each. The other reset registers take it one cycle later from nine local reset registers on the free-running clock, one for the input registers, one for each return buffer, one for each lane and one for the release logic, each placed among its loads. These paths then have the whole cycle. Because the reset lasts at least four cycles, the delayed registers are at their reset values before it ends, and the ports show the same cycles as with one reset. The net behind ``rst_n`` is spread over the band in 25 um stretches, each with a buffer at the centre of its loads, and its trunk takes repeaters at the 100 um pitch.

Steppings
---------

The base is the first layout. Each later stepping is a change of the function made on the routed database of the stepping before it, with its RTL and bench change kept as a patch that make applies to a copy, and its own sign-off configuration with the same limits.

* B0 (bank only): a TCAM-replacement return wins an equal-priority tie. It adds at most 300 cells to the routed base bank and moves none.
* B1 (hub only, on the B0 stepping): while the release link is down, the head-of-line timer holds its count and orders no time-out release; when the link is up again it counts on from the value it held, so that a reset of the traffic manager does not time out packets whose lookups are still on their way. A cycle N counts as link-up for the timer when ``rel_block_up`` is high and ``rel_receiver_up`` was high at the pins in cycle N - 1, which is the hub's registered link-up, under which its credit count is kept. Only the count's increment and the compare against ``TIMEOUT`` are gated with that link-up. The compare is made only in cycles of link-up, against the ``TIMEOUT`` value that the core holds in that cycle, so a compare met while the link is down neither orders a release nor marks the head as fired, and a value written while the link is down acts in the first cycle of link-up. A compare met in the first cycle in which ``rel_receiver_up`` is low at the pins still orders. The timer's reset, its restart when a packet becomes the head, and the clearing of the fired flag act whatever the link state, and the time-out event, the quarantine interval and the late returns follow each order exactly as in the base. B1 is a metal-only change: it uses the hub's spare cells, adds, removes and moves no cell, and repairs antennas by layer only. The top of the B1 stepping is the B0 top with the B1 hub in place of the base hub, and it has its own sign-off run, flat timing and idle power figure.

Power
-----

One supply pair. The partitions' grid is M1 and M2 rails with M5 and M6 straps, pins on M6. The top adds M7 straps and an M8 and M9 mesh, fed at bump sites 50 um apart on each rail, each spread over the 16 um pad footprint on the M9 straps. The static drop limit of 3% per rail is split as 2.5% for the top's grid and 0.5% inside each partition, at 2.0 mW per active SRAM macro.
