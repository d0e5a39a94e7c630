Partition floorplans
====================

The bank (``lrm_bank``) is hardened once and placed four times, with the south
row mirrored about the x axis, so that one outline and one pin order serve all
four places. The hub (``lrm_hub``) is the band between the two bank rows. Both
route on M1 to M6 and carry their supply pins on M6 for the top's M7 straps.
``flow/floorplan.py`` derives every figure below from the synthesized netlist
and the settings in ``flow/lrm_bank/floorplan.toml`` and
``flow/lrm_hub/floorplan.toml``, and ``make partitions`` writes the chosen
outlines, macro positions and pin spans to ``flow/partitions.json`` for the
top level.

Outlines
--------

The outline is sized so that standard cells (after the scan swap), taps and
macros fill the target utilization of the core. The scan twin of each flop
(SDFHx1 for DFFHQNx1) is counted at synthesis, because the swap comes after
the core is fixed. A core margin of 1.08 um (4 rows) on every side carries the
pins.

=================== =============== =============== ===============================
Figure              Bank            Hub             Source
=================== =============== =============== ===============================
Cells after scan    2,704 um2       2,857 um2       synthesized netlist, SDFH twins
Macros              2,006 um2       none            4 fakeram7, 2 fakeregfile
Target              52%             50%             specification
Core (um)           161.57 x 56.70  201.85 x 28.62  see below
Die (um)            163.73 x 58.86  204.01 x 30.78  core plus 1.08 um
=================== =============== =============== ===============================

Bank. The height is fixed at 56.7 um (210 rows): the result memories
(33.6 um tall) sit against the north edge and leave a 23 um logic band below
them, which holds the scoreboard and the record register. The width then
follows from the area, 162 um against the 155 um first estimate.

Hub. The height is set by its horizontal tracks, not by its area. Every wire
that enters the west edge (the west record, 331 bits, and the lanes of banks 0
and 2, 154 bits) runs east through the band. With half of the M4 tracks
(48 nm pitch) and half of the M6 tracks left between the straps (64 nm pitch,
15% under straps), the band carries 17.1 wires per micron, so 485 wires need
28.4 um. The core is rounded up to 106 rows (28.62 um), and the length follows
from the area at 50%.

Macros
------

The six bank macros stand in one row against the north edge in R0 or MY
only. Their pins are all on one vertical edge on M4, so they are placed as
facing pairs: the first of each pair is mirrored (MY), and both pin edges look
into a 14 um channel between them. West to east, the pairs are metadata
memories 0 and 1, metadata memories 2 and 3, then result memories 0 and 1, so
that the metadata sits at the admit end of the bank and the result memories
next to the return lane.

* A pin-access strip of 2 um along each macro edge has no rows
  (``MACRO_ROWS_HALO_X``), so the M4 pins escape before any cell is placed.
* Each channel carries a soft placement blockage. Global placement keeps its
  logic out, and legalization and repair may still place cells there, which
  keeps room for the hold buffers that the macro inputs need (about five per
  input) and for the channel's vertical wiring. A partial blockage at 40%
  density was tried first and failed detailed placement (DPL-0033, 570 cells
  not in rows), because the legalizer treats it as hard.
* The channels are 14 um wide, so their rows take taps, and the back edges of
  each pair abut, so no narrow row is left between them. The macros are flush
  with the north edge of the core, so no row strip remains above them.
* The macros' clock pins are taken off the clock net before clock tree
  synthesis and joined to the register tree afterwards, so that they are not
  balanced as a separate macro tree.

Pins
----

All bank pins are on the south edge on M5, the edge that faces the hub band in
R0 and that faces it again once the south banks are mirrored. The groups
follow the data flow, west to east:

============ ================================================== ===============
Group        Ports                                              Span (um)
============ ================================================== ===============
admit        ``bc_valid``, ``bc_entry``, ``bc_mask``,           1.2 to 60.3
             ``bc_code``
allocation   ``tail_parity``, ``free0``, ``free1``, ``quar0``,  60.5 to 61.7
             ``quar_free``, ``busy``
registers    ``inj_*``, ``ev_*``                                61.9 to 67.1
control      clock, reset, gate enable, test and scan           67.4 to 70.0
record       ``rec_ready``, ``rec_take``, ``rec_status``,       70.3 to 145.0
             ``rec_data``
return       ``head_wait``, ``to_*``, ``rl_*``                  145.3 to 161.9
============ ================================================== ===============

The hub places its pins by edge:

* north (M5): the return ports at the west end, then the lanes of bank 1,
* south (M5): the configuration inputs and events at the west end, then the
  lanes of bank 3,
* east (M4 and M6): the release port,
* west (M4 and M6), south to north: bank 2's lanes, the west record and
  ``west_sel``, clock, reset and scan, then bank 0's lanes.

The record and return groups of banks 1 and 3 take the spans of the bank's
own groups, counted from the east end of each partition, because bank 1,
bank 3 and the hub end at the same x on the east side of the top. The lanes
between them then run straight across the channel.

Port budgets
------------

Every signal between partitions leaves a register and meets little logic
before the first register on the other side. A path between partitions at
1,000 ps, less 30 ps of setup uncertainty, is shared out as follows:

* 150 ps in the launching partition: clock-to-output of SDFHx1 (about 65 ps at
  SS), the port buffer, and up to 30 ps of register skew against the mean
  clock arrival,
* 350 ps of top-level wire and repeaters, for up to about 250 um,
* 470 ps in the capturing partition for the port buffer, a few gates and
  setup.

All delays count from the mean clock arrival at the partition's registers
(``at_mean_arrival clk``). Top-level ports on the hub add the wire from the
die edge to the outside budget.

=========================== ========== =========== =================================================
Ports                       Input (ps) Output (ps) Reason
=========================== ========== =========== =================================================
bank, every port            500        820         150 ps launch plus 350 ps of wire, and the mirror
hub, partition ports        500        820         as the bank
hub ``ret_*``               650        600         550 in and 500 out outside, 100 ps over bank 0 or 1
hub ``rel_*``               450        500         400 in and 450 out outside, 50 ps to the die edge
hub ``west_rec_*``          600                    record path, see below
hub ``bank1_rec_*``,        400                    record path, see below
``bank3_rec_*``
every input, hold           20 (min)               fastest clock-to-output and shortest wire
every output, hold                     0 (min)     the capturing side holds its own hold check
=========================== ========== =========== =================================================

The record path is the one crossing with logic on the way. The bank keeps its
ordinary 150 ps from the record register to its pin. For the west pair, the
top's 2:1 between banks 0 and 2 and the run east through the band get 450 ps,
and the hub keeps 370 ps for its final 2:1 into the output register. The east
records have only 250 ps of wire to the hub, which keeps 570 ps for its own
pair multiplexer and the final 2:1. ``west_sel`` is an ordinary hub output,
because its 820 ps cover the top's select buffering and the same final 2:1.

The flow's constraints (``flow.sdc``) are the functional ones with
``test_mode`` and ``scan_en`` left free, so that the shift paths get hold
repair at the functional clock. In the bank they also hold the merge
endpoints (the scoreboard's pending, field-valid and field-priority registers
and the result memories' write mask) 60 ps inside the period, so that the
equal-priority override of the next stepping fits without moving cells.

Scan and clock gates
--------------------

Synthesis infers one ICGx1 gate for every group of at least four registers
that share an enable. A register whose synchronous reset overrides its enable
takes the reset into the gate's enable, so that the group still shares one
gate. At the floorplan every flop but a synchronizer's first stage is swapped
for its SDFH twin under the same name, and each inferred gate's test enable
is moved from its tie cell to ``test_mode``. After global placement the flops
are stitched by location into four chains. The flops are sorted by their
angle around the scan pins and cut into four wedges of equal count, one a
chain. Each chain runs out along one half of its wedge and back along the
other in 5.4 um steps of distance, so that its first flop sits next to
``scan_in`` and its last next to ``scan_out``. The last flop drives
``scan_out`` in the functional mode as well, within the 150 ps launch budget,
so a chain that ended at the far end of the hub (190 um from the west edge)
missed that budget by 88 ps. The floorplan check holds both ends of every
chain within 40 um of their pins. The chains stay within ``clk``, hold at
most 1,000 flops and invert at every stage. A synchronizer's first stage is
never swapped, so no chain contains or ends on one.

Power grid
----------

M1 and M2 carry the rails, M5 (0.12 um at 5.4 um) and M6 (0.288 um at 5.4 um)
the straps, and the supply pins are the M6 straps. The memories' M4 supply
bars take vias from every M5 strap that crosses them. Cells added by
buffering join the supply nets after global and detailed placement.

Placement
---------

Global placement is timing- and routability-driven. The scan chains are
stitched right after it, so that the port buffers and the chain order are
in place before repair. ``repair_design`` then fixes slew, capacitance and
fanout, detailed placement legalizes, and ``repair_timing -setup`` runs with
both corners loaded, followed by a second detailed placement. The placed
database is therefore the repaired one, and its report is what the clock
tree starts from. Hold is left alone until the tree exists, because with
ideal clocks every scan hop looks clean.

Spare cells
-----------

The plan (Spare cells) sets the mix of a cluster: two NAND2x1, two NOR2x1,
two INVx2, an AO21x1, an OA21x2, an AO22x1, a BUFx2, a BUFx4f and an SDFHx1,
all LVT, with two TIELOx1 on the 26 inputs and an unloaded TIEHIx1. The mix
follows the fixes that this design has needed or is most likely to need.
The B0 change took three registers, a compare term of two-input gates and
an OR into a write mask. A gate on an enable or a compare (the B1 change of
the hub's timer) takes an AND, which an AO21 or OA21 gives with one input
left on the low tie, and an OR is the OA21 with its B input on the high
tie. A polarity takes an inverter, a choice between an old and a new value
the AO22x1 with an inverter on its select (the kit has no multiplexer
cell), a new long wire or a weakened net a buffer of either size, and a
new state bit the scan flop. A plain cluster is 5.45 um of one row with its
three ties (1.47 um2), a dense one 7.8 um.

``flow/common/spares.tcl`` builds the clusters. The hooks before global
placement place the grid and channel clusters, and the hooks after it the
dense ones, each from the level's ``SPARE_GRID`` and ``SPARE_DENSE``
settings. A cluster takes the free stretch of row nearest to its point,
past the taps, the fixed registers and the spares already placed, and is
fixed there (``LOCKED``) with every cell, tie and tie net don't-touch, so
that no repair sizes, moves, removes or splits it. The flow's tie repair
runs in the floorplan stage, before any spare exists. A dense group stands
at the centre of the cells of its logic, found by instance name (or, for
the bank's write decode, by the result memories' ``wmask_in`` and
``wen_in`` pins), with the cells one level before and after them. The
hub's timer group moves from that centre toward the link-up registers.

================================ ======================== =========================
Figure                           Bank (run bank_spares_a) Hub (run hub_spares_a)
================================ ======================== =========================
Grid                             9 x 2 over the band      8 x 2 over the core
                                 under the memories
Pitch (um)                       17.9 x 11.5              24.3 x 14.3
Channel clusters                 4 (two metadata          none
                                 channels, the logic
                                 column, the result
                                 channel)
Dense clusters                   4 at the merge compare   4 at the timer
                                 (x = 152.3 um), 3 at     (x = 122.1 um, beside
                                 the write decode         the bottom edge), 3 at
                                 (x = 137.0 um)           the release credits
                                                          and record (x = 120.8 um)
Spares and ties                  376 and 94               304 and 76
Spare flops                      36                       30
Area with ties (um2)             47.2                     38.4
Share of the core                0.5 point                0.7 point
Farthest cell from a cluster     17.9 um (final)          14.3 um (final)
Spares among all cells           1.66% final (2.03%       1.44% final (1.59%
                                 placed)                  placed)
================================ ======================== =========================

The share of the final layout is the one held to 1 to 2%, because sign-off
counts the placed cells of the final layout and the tree and the hold
buffers add about a fifth to the count after placement. The bank's final
figures are from its routed database in run int_spares. The bank's farthest
cells are those under the metadata memories west of the result pair, which
lie between the grid's top row and the channel clusters.

The placed utilization stays the function's figure. The hub reads 50.3%
without its spares and 51.0% with them, the bank 52.5% and 53.1%.

In the hub, synthesis keeps the head-of-line timer's count enable
``u_release.counting`` and its compare ``u_release.due`` as nets of their
own (``SYNTH_KEEP``). ABC maps the gates that each net feeds first, in a
run of their own, then the gates that drive it for the least delay, then
the rest of the design. With the net only marked as kept, ABC rebuilt its
loads from a copy of its logic and left it without loads. With the net cut
into a port pair around one mapping, ABC took it as an input arriving at
zero and put the count enable into the increment's carry chain (80.9 ps
short at placement), and the compare, seen alone, became a ripple of MAJ
gates (34.7 ps short after the tree). In the routed hub each net has one
driver, ``u_release.counting`` three loads and ``u_release.due`` two.

Clock tree
----------

Each partition's tree hangs below its root gate, the ICGx2 of
``lrm_clock_gate`` (``u_root_gate.u_icg``). Before the tree is built the root
gate is moved to the row next to the ``clk`` pin, so that the top sees one
short net from its pin to the gate and balances its own tree to it. The
hub's return-valid, release-credit and link registers sit ahead of the gate
on the free-running clock, as the architecture asks, and the tree builder
balances them with the gated branches.

* The memories' clock pins (``clk`` of the fakeram, ``wclk`` and ``rclk`` of
  the register files) are taken off the clock net before the tree is built
  and each is joined afterwards to the nearest leaf buffer of the register
  tree on the same gated branch. Left on the net, the tree builder gives
  them a macro tree of their own, clocked well ahead of the registers.
* Clock wires are estimated with M5's resistance and capacitance
  (``set_wire_rc -clock -layer M5``, in ``flow/common/parasitics.tcl``). The
  platform's default of 51 ohm/um is far above M4 to M6, on which the tree
  is routed.
* Timing repair after the tree runs in the ``POST_CTS_TCL`` hook with
  ``SKIP_CTS_REPAIR_TIMING = 1``. The hook sets ``::clock_tree_built``,
  sources the flow constraints again from ``PARTITION_SDC`` (the stage has
  no ``SDC_FILE`` left by then), so that every port budget counts from the
  mean arrival of the built tree, and then repairs setup and hold at both
  corners and legalizes.
* The hold margin is 15 ps (``HOLD_SLACK_MARGIN``), because flat timing of
  the top reads hold inside a block a few ps worse than the block alone.

Every scan hop and every input needs hold buffers at the fast corner. The
inputs are held to a 20 ps minimum delay from the mean clock arrival, and the
5% derates alone open about 25 ps between the early reference and the late
capture. About one buffer (BUFx2) per flop is inserted, which passes the
resizer's default cap of 20% of the instances, so the hook raises it to 35%.
The HB delay cells were tried for this and were dropped: they are slow and
weak at SS (an HB4xp67 took 130 to 180 ps there for 40 to 50 ps at FF), and
hold fixes on nets that also carry setup-critical paths cost the bank up to
150 ps of setup once the wires were routed.

Routing and finishing
---------------------

Global routing uses M2 to M6 for signals and M4 to M6 for the clock. The hub
band's horizontal layers keep more of their tracks (a reduction of 15%
instead of the platform's 25% on M4 and M6, in ``flow/common/global_route.tcl``,
passed to the global-route stage only): at 25% about 50 tiles in the middle
of the band overflowed by one track each, where the west record and the lanes
of banks 0 and 2 cross the release logic. Global routing repairs design and
timing once more with both corners, then detailed routing, fill and the GDS
follow. The register files have no layout, so ``GDS_ALLOW_EMPTY`` covers
``fake.*``. The final report reads the extracted SPEF once for each corner.

Hand-off views
--------------

The views are written from the final database, each corner in an OpenROAD
session of its own. With both corners loaded, the fast timing model gets the
slow clock-to-output and hides hold at the top. The timing models are
written from ``views.sdc``, the functional constraints without input drivers,
because ``write_timing_model`` adds the driver's delay to every arc.

=========================== ===============================================
View                        Path (``build/lrm_bank/views/``, same for the hub)
=========================== ===============================================
Abstract                    ``lrm_bank.lef``
Timing model, SS            ``lrm_bank_slow.lib``
Timing model, FF            ``lrm_bank_fast.lib``
Netlist                     ``lrm_bank.v``
Parasitics                  ``lrm_bank_slow.spef``, ``lrm_bank_fast.spef``
Constraints                 ``lrm_bank.sdc`` (functional mode, after the tree)
=========================== ===============================================

Results
-------

Synthesis maps at SS with LVT, RVT and SLVT, no adder map and ABC's speed
script. Setup is read at SS and hold at FF, with 5% derates on cells and
nets, 10% on the memories, 30 ps of setup and 8 ps of hold uncertainty.
Placement is timed with ideal clocks, every later stage with the built tree
and the port budgets counted from its mean arrival. The flow constraints
(``flow.sdc``) add the bank's 60 ps merge margin and leave the test inputs
free; the functional ones (``func.sdc``) are those of sign-off.

========================== ============ ============
Figure                     Bank         Hub
========================== ============ ============
Cells after synthesis      18,584       22,747
Flops                      2,915        2,942
Inferred clock gates       137          41
SLVT share, synthesis      24.6%        19.9%
Core (um)                  161.57 x     201.85 x
                           56.70        28.62
Utilization, placed        52.2%        52.4%
Utilization, clock tree    open         61.6%
Scan chains                766 max      736 max
========================== ============ ============

Worst setup slack at SS, functional constraints, with the flow constraints
in parentheses where they differ:

============== ================ ================
Stage          Bank             Hub
============== ================ ================
Placement      +5.3 ps          -2.1 ps
Clock tree     open             -385.3 ps
Global route   open             -412.7 ps
============== ================ ================

The clock tree of the hub has 446 ps of insertion at SS (263 ps at FF) and
58 ps of skew between registers (48 ps at FF). Hold repair after the tree
inserted about 3,900 buffers in the hub, which raised its utilization from
52% to 62%. Global routing of the hub then runs at 70 to 76% of the tracks on
M2, M4 and M6, with no overflow.

Every remaining miss of more than a few ps is a path from a port into a clock
gate that sits at the top of the tree:

* The root gate is clocked about 360 ps (SS) before the registers, because
  it stands at the clock pin. A port that reaches its enable has its budget
  counted from the registers' mean arrival, so it has almost no time left
  even with no logic. In the bank, ``cg_en`` and ``test_mode`` reach the gate
  through one or two gates. In the hub, ``bankN_rec_ready``,
  ``bankN_head_wait``, ``rst_n`` and ``cg_en`` reach it through an OR tree of
  five levels, which misses by about 400 ps.
* The hub's inferred gates on the free-running clock (ahead of the root gate)
  take ``rst_n`` and the return valids the same way and miss by 30 to 70 ps.

Registering these enables (as the architecture asks for the hub's return
valids and release credit) or a tighter budget for ``cg_en`` at the top
removes the misses. Neither can be done in the layout.
