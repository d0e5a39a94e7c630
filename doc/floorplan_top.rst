Top-level floorplan
===================

The top ``lrm_top`` holds the four copies of ``lrm_bank``, the hub ``lrm_hub`` and about 7,600 cells of its own (admit path, allocator, AHB registers, clock-domain crossings, counters, gate control and the west pair record multiplexer). The banks sit at the corners and face a middle band along their long edges. The hub holds the east end of the band and the top's own logic the west end, so the data flows from the admit pins on the west edge through the banks and the hub to the release pins on the east edge. The partitions route on M1 to M6, the top on M1 to M7, and M8 and M9 carry only power. A top-level wire crosses a partition only vertically on M7.

The scripts are ``flow/top.mk`` and ``flow/lrm_top/``. ``plan_top.py`` derives the outline below from the partition outlines in ``flow/partitions.json`` and writes it to ``build/lrm_top/plan``. ``floorplan.tcl`` places the partitions and the pins by query, ``pdn.tcl`` builds the grid and ``feed_points.tcl`` lists the bump feeds for the IR check. Until the partitions are hardened, ``abstracts.py`` writes placeholder LEF and Liberty views at the planned outline, with the pins where the partition plan puts them. All figures below are from those views and are estimates.

Outline
-------

We size the die from the bottom up. A partition origin sits on a 0.432 um grid, which is common to the 0.054 um site and the 0.048 um M5 track, so that the pins of every copy, mirrored ones included, land on tracks. Rows are 0.27 um.

===================== ================= ======================================================
Item                  Size (um)         Derivation
===================== ================= ======================================================
Bank outline          162.864 x 58.86   Partition plan, 52% utilization
Hub outline           196.344 x 30.78   Partition plan, 50% utilization, height from the band
Die edge margin       2.7               Ten rows for the port buffers north and south
Channel, row to band  11.88             44 rows, at most 12 um
Die height            177.66            2 x 58.86 + 2 x 11.88 + 30.78 + 2 x 2.7
Die width             355.32            Twice the height
Gap between banks     11.664            Largest gap at most 12 um on the 0.432 um grid
Side margins          9.072 and 8.856   What the 2:1 outline leaves beside the banks
===================== ================= ======================================================

=========== ===================== ============ ===========
Instance    Origin (um)           Orientation  Faces
=========== ===================== ============ ===========
``u_bank0`` (9.072, 116.1)        R0           band below
``u_bank1`` (183.6, 116.1)        R0           band below
``u_bank2`` (9.072, 2.7)          MX           band above
``u_bank3`` (183.6, 2.7)          MX           band above
``u_hub``   (149.904, 73.44)      R0           east edge
=========== ===================== ============ ===========

The band runs from y = 73.44 to 104.22 um. The hub ends 0.216 um short of the east banks' east edge, so that its lanes face theirs, and leaves 9.07 um to the die edge for the release port buffers. The top region is the rest of the band, x = 2.7 to 149.9 um, about 4,530 um2.

Band height
-----------

The band's height is set by the wires that run along it, not by the hub's area. The west pair's record (320 data and 10 status bits, with the select) and the return lanes to banks 0 and 2 (``rl_*``, ``to_*``, ``rec_ready``, ``rec_take``, ``head_wait``, 77 each) enter the hub at its west edge and run east, 485 wires in all. M4 gives 20.8 tracks per um and M6 15.6, of which the partitions' M6 straps (a VDD and VSS pair of 0.288 um every 5.4 um) take 12 tracks in 84, so 34.2 free tracks per um remain. At most half of them may carry these wires, which needs 28.3 um, and 28.35 um in whole rows. The partition plan's hub has a 28.62 um core inside 1.08 um margins, so the band is the hub's 30.78 um.

Channels
--------

The channels hold rows for repeaters and port logic and no macro. The only placement regions in them are those of the broadcast copies (see below), each in the half of a channel next to its bank. The north channel carries the broadcast to bank 1 (263 wires into bank 1's copy), bank 1's allocation and injection wires, and bank 0's return lane on its way to the hub's west edge, about 380 horizontal wires against 406 free M4 and M6 tracks in 11.88 um. This is the tightest place on the top, and the reason the channels take the full 12 um. The channel rows hold few cells, so the router also uses their M2 (304 tracks), which brings the free horizontal tracks to about 710, or 640 at the router's adjustment of 0.10. The south channel carries the same for banks 3 and 2. The gap between the banks of a row carries only the returns on M7 and needs no rows of its own.

Pins
----

======= ======================================================= ====== ==============================================
Side    Ports                                                   Layer  Span
======= ======================================================= ====== ==============================================
West    ``adm_*``, ``clk``, ``rst_n``, ``test_mode``, scan      M4     Between the bank rows, so no wire crosses a bank
North   ``ret_*``                                               M7     Straight above the hub's return pins, over banks 0 and 1
East    ``rel_*``                                               M4, M6 Straight across from the hub's release pins
South   ``ahb_*``, ``hclk``, ``hresetn``                         M7     Over bank 2, below the top region
======= ======================================================= ====== ==============================================

A wire over a partition has only M7 and can't step aside, so every M7 pin keeps 0.6 um from the M7 straps on either side. The script reads the hub's pin positions from the placed database rather than from the plan, so a changed hub view moves the port pins with it.

Registers at the partitions
---------------------------

Two groups of top registers are duplicated so that each copy can be placed beside the pins that it drives. Synthesis keeps the copies apart (``keep`` on their processes).

* Reset. ``core_rst_n`` and the five ``partition_rst_n`` bits are six registers, all loaded from the synchronized reset at the same edge, one for the top's own logic and one at each partition's reset pin.
* Admission broadcast. ``bc_entry``, ``bc_mask`` and ``bc_code`` (262 bits) are registered once for each bank, at the same edge as before. A placement region holds each copy, with its ``bc_valid`` bit and the inverters behind its flops, in the half of the channel next to its bank and straight across from the bank's broadcast pins (``floorplan_post.tcl``). The long run along the channel is then the encoder's output, whose pins lie in the copies' rows.

Global routing layers
---------------------

The global router counts its top routing layer as blocked above a block whose next layer down is obstructed. With M7 as the top layer, every partition's M6 obstruction therefore left M7 no capacity above it, and the nets that cross a partition went onto the obstructed M3 and M5 or around the partitions. The top's router settings (``flow/lrm_top/fastroute.tcl``) make M8 the top signal layer with an adjustment of 1.0, so that M8 has no capacity and no guide uses it, while the detailed router keeps M7 as its top layer. M7 above a partition then keeps half its tracks (the router's transition-layer rule above an M6 obstruction) less the 25% adjustment, about 5 tracks per um. The partitions' abstracts stay as the flow writes them, obstructed on M1 to M6 with the M6 straps as supply pins, and the placeholder views draw them the same way. The run record ``lrm_top_grt_m7`` gives the trials.

Clock nets may use M2 to M7 at the top. The band's M4 and M6 carry the west record and the lanes, and with clock nets held to M4 and above a short branch of the broadcast copies' tree left the band round bank 0 along the die edge (run record ``lrm_top_fourth_route``).

M2 to M6 have an adjustment of 0.10 at the top. The top's own cells fill about a tenth of its rows, so pin access takes little of those layers, and over the partitions they are obstructed whatever the setting. At 0.25 the route after the clock tree did not finish in the channels (run record ``lrm_top_broadcast_copies``).

Scan
----

The top's own flops are on four chains, stitched by location after global placement (``flow/lrm_top/scan_stitch.tcl``), each within one clock. The synchronizers' first stages stay plain flops. Chains 0 to 19 belong to the partitions, whose scan pins connect straight to the top's ports.

======= ======= ======= ==================================
Chain   Clock   Flops   Ports
======= ======= ======= ==================================
20      clk     631     ``scan_in[20]``, ``scan_out[20]``
21      clk     631     ``scan_in[21]``, ``scan_out[21]``
22      clk     630     ``scan_in[22]``, ``scan_out[22]``
23      hclk    324     ``scan_in[23]``, ``scan_out[23]``
======= ======= ======= ==================================

Spare cells
-----------

The top takes the partitions' cluster mix (Spare cells in the plan and in
the partition floorplan notes). Its run release_1_2 placed 12,870 cells,
which gives about 190 spares at 1.5%. Ten clusters of the plain mix stand
on a 5 by 2 grid over the top region, the band from the core's west edge to
the hub (x = 0.5 to 149.9 um, y = 73.4 to 104.2 um, a pitch of 29.9 by
15.4 um), and five dense clusters of 16 stand at the centre of the logic
most likely to change: three at the register file (``u_config``) and two at
the clock control (``u_clock_control``). That is 200 spares. The channels
and the port strips hold repeaters, port buffers and the broadcast copies,
whose fixes would be buffering, so they take no grid clusters. Spare flops
at the register file are clocked, when a fix uses them, from the ``hclk``
or ``clk`` leaf of their new neighbours.

``flow/lrm_top/global_place_pre.tcl`` places the grid before global
placement, bounded by the hub's placed outline, and
``flow/lrm_top/global_place.tcl`` the dense clusters after it, both with the
procedures of ``flow/common/spares.tcl``. Each cluster takes the free row
nearest to its point. The register file's cells spread across the whole
band and the south channel, so its centre, and with it the three dense
clusters, falls in the south channel at x = 174.7 um, below the hub's west
end. The clock control's stand at x = 141.1 um, beside the hub's west edge.
The top's scan stitch passes over the spare flops by name. On the top placed
in run int_spares the spare check reads every rule met, with 200 spares and
50 ties beside 9,144 other cells at placement (2.1%, before the tree and
the hold buffers).

Clock tree
----------

The tree builder serves the top's own registers only. Before it runs, the five partition clock pins leave the clock net (``flow/lrm_top/cts_pre.tcl``). Afterwards (``flow/lrm_top/cts_post.tcl``) a trunk buffer at the ``clk`` port feeds one chain of BUFx24 repeaters for each partition, a repeater every 45 um up the west end of the band and along the middle of the partition's channel, and a buffer beside each clock pin ends the chain. The branch delay is then mostly cells, which scale between corners as the partitions' own trees do.

A partition's registers see the edge at its pin arrival plus its mean insertion delay. ``flow/lrm_top/partition_insertion.tcl`` measures that mean on the partition's netlist and SPEF at SS and FF, and ``make`` writes it to ``build/lrm_top/insertion.tcl`` before the tree. The mean, not the middle of the view's earliest and latest clock tree path, is what the port budgets count from, and on the present views the middle lies 11 to 17 ps later. Each partition is compared with the mean arrival at the top's own ``clk`` registers at both corners, and the earlier side gets a chain of delay buffers (25.5 ps each at SS, 14.1 ps at FF) at its root: the register tree one chain, each partition a chain of its own, with the count that brings the worse corner nearest zero.

Registers that end up more than 25 um from their leaf buffer, mostly the broadcast copies, the enable registers and the partition resets in the channels, get a leaf buffer of their own at the centre of their placement region (or 20 um tile), fed from the net ahead of the old leaf. The constraints are then read again against the built tree, and setup and hold are repaired at both corners, hold with a 10 ps margin.

Until the partitions are hardened, their insertion delay is an estimate of 250 ps at the slow corner and 140 ps at the fast corner, written into the placeholder views. The placeholders move their pin timing by the same amount: outputs later and inputs needed earlier.

Power grid
----------

The partitions end their grid in M6 straps, which are their supply pins. The top adds its own cells' rails and straps in the same pattern, M7 straps that cross every partition, and an M8/M9 mesh. Each strap layer alternates VDD and VSS every half pitch.

======= ============ ============ ====================================
Layer   Width (um)   Pitch (um)   Use
======= ============ ============ ====================================
M1, M2  0.018        0.54         Rails of the top's rows
M5      0.12         5.4          Top's cells, as in the partitions
M6      0.288        5.4          Top's cells, as in the partitions
M7      0.544        10.8         Over the whole die, joins the partitions' M6 pins
M8      1.6          10.8         Mesh
M9      1.6          10.8         Mesh, under the bumps
======= ============ ============ ====================================

The default via arrays break the deck's rules above M6, so the M6 to M7 connections use a cut pitch of 0.078 um and the M8 to M9 connections 0.114 um. The kit's M8 and M9 have no resistance in the flow's database, so any drop analysis in the flow (the final report's included) needs ``set_layer_rc -layer M8 -resistance 8.4e-3`` and ``-layer M9 -resistance 8.9e-3`` first. Sign-off uses its own resistances.

The grid is fed at bump sites 50 um apart on each rail, with the VSS array offset by 25 um in both directions from the VDD array and both centred on the die. A bump feeds the M9 straps of its net under its 16 um pad, at points 4 um apart along each strap, because a point feed on the thin M9 doubles the drop near the bump. This gives 21 VDD bumps with 150 points and 24 VSS bumps with 180 points. ``make top-floorplan`` writes them to ``build/lrm_top/power_sources.toml`` as the ``sources.VDD`` and ``sources.VSS`` lines of the sign-off configuration's ``[power]`` table. The top's share of the static drop is 2.5% per rail.

Port budgets
------------

The budgets count from the mean clock arrival at the registers, at the slow corner with 5% OCV and 30 ps of setup uncertainty. The hub registers the return and release ports at its pins. Its own budget for those pins leaves about 100 ps of top wire and port buffer (50 ps on the east edge) out of the figures below.

=========== ========= ======== ========= =================================
Ports       Clock     In (ps)  Out (ps)  Met by
=========== ========= ======== ========= =================================
``adm_*``   clk       400      400       Top registers at the west pins
``ret_*``   clk       550      500       Hub input registers, 320 ps left
``rel_*``   clk       400      450       Hub output register
``ahb_*``   hclk      1000     1000      Top AHB registers
=========== ========= ======== ========= =================================

``make top-budgets`` reads each partition's slow view alone and counts every port from the partition's own mean register arrival, so that the top's share of each crossing can be read against the partitions' budgets. It writes ``build/lrm_top/budgets/port_budgets_slow.txt``. On the repaired bank and the frozen hub every crossing leaves the top at least the plan's 350 ps of wire except the return ports (139 ps for the port buffer and the wire over bank 0 or 1) and the lanes, whose hub side takes 190.5 ps of its 150 ps launch budget (run record ``lrm_top_fourth_route``).

``clk`` and ``hclk`` are asynchronous. Paths between them, and from ``rst_n`` and ``test_mode``, are bounded to 1.0 ns with ``-ignore_clock_latency`` and have no hold check. ``hresetn`` also holds the AHB response outputs idle without a register, so that path is timed as an hclk input of 400 ps, and only its register paths are bounded. The scan ports are bounded the same way in the functional mode and timed at 2 ns in the shift mode, against the clock of the chain that each one reaches. In the shift mode ``rst_n`` passes the synchronizer's bypass straight into register data pins, so there it is a tester input of the shift clock in the same 2 ns window, with its hold check. The flow's constraints time ``rst_n`` and ``scan_in`` against the mean arrival with no delay, so that hold repair covers those shift-mode hops.

Results
-------

The flow runs from a clean build with ``make top-grt``, four threads. The partitions are the placeholder views, so every timing figure below is an estimate.

=================================== =================================================
Step                                Result
=================================== =================================================
Synthesis, partitions black boxes   7,581 cells (7,343 without buffers and ties), 2,225 flops, 38 clock gates, SLVT 6.7%
Floorplan, grid and feed points     Partitions FIRM, every port placed, VDD and VSS connected, 2,216 scan flops
Global and detailed placement       Broadcast copies in their four regions, routability-driven placement off
Clock tree and repair               Partition registers within 15 ps of the top's mean arrival (503 ps at SS); setup -10.8 ps; hold -71.2 ps at SS and -41.8 ps at FF on the port-to-hub pins; 5,219 hold buffers; 14,651 cells without taps; 2,040 um2 of cells
Global route                        No overflow, 287,758 um of wire; setup -33.6 ps, hold -90.7 ps at SS on the port-to-hub pins
=================================== =================================================

Routability-driven placement is off at the top (``GPL_ROUTABILITY_DRIVEN`` = 0). Its congestion estimate is mostly the partitions' crossings, which inflating the top's own cells can't relieve, and with it on the placer inflated them by 118% and diverged (GPL-0305).

On the placed design with the router settings above, the global route ends with an overflow of 348 (M6 298, M5 29, M4 15, M7 6) and M7 carries the crossing nets (38,700 of demand). After scan, the clock tree and hold repair, the broadcast decides the route:

* Left free, the placer pulls row copies of the broadcast east towards banks 1 and 3, and the 252 SECDED code bits (``u_encoder.code``), which feed both copies, cross the hub's west part on M7.
* Held at the channel mouths, a row copy gives each ``bc_code`` bit a three-pin net whose Steiner trunk lies in the row next to the banks' pins. All 263 trunks of a channel start in that one row of global-route cells, and the router could not spread them (58,863 overflow after 25 rounds).
* With a copy under each bank (the current design), the long run is the encoder's output into the copies, spread over the regions' rows. At the 25% adjustment the flow's route then had an overflow of 190 after 15 rounds, against 58,690 with the row copies, but it still needed the M2 tracks in the channels to finish.
* With M2 to M6 at 0.10 (``fastroute.tcl``) the flow's route ends with no overflow and 287,758 um of wire, and M7 carries 44,185 of demand. After the flow's repair the only timing misses are on the hub's port pins: setup -33.6 ps at SS, hold -90.7 ps at SS and -53.6 ps at FF (run record ``lrm_top_hub_port_window``).

The run record ``lrm_top_broadcast_copies`` gives the figures.

Not yet run: detailed routing and the GDS (they wait for the hardened partitions), the static drop analysis and ``signoff run --early`` on the placed top.
