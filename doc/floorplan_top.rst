Top-level floorplan
===================

The top ``lrm_top`` holds the four copies of ``lrm_bank``, the hub ``lrm_hub`` and about 6,000 cells of its own (admit path, allocator, AHB registers, clock-domain crossings, counters, gate control and the west pair record multiplexer). The banks sit at the corners and face a middle band along their long edges. The hub holds the east end of the band and the top's own logic the west end, so the data flows from the admit pins on the west edge through the banks and the hub to the release pins on the east edge. The partitions route on M1 to M6, the top on M1 to M7, and M8 and M9 carry only power. A top-level wire crosses a partition only vertically on M7.

The scripts are ``flow/top.mk`` and ``flow/lrm_top/``. ``plan_top.py`` derives the outline below from the partition outlines in ``flow/partitions.json`` and writes it to ``build/lrm_top/plan``. ``floorplan.tcl`` places the partitions and the pins by query, ``pdn.tcl`` builds the grid and ``feed_points.tcl`` lists the bump feeds for the IR check. Until the partitions are hardened, ``abstracts.py`` writes placeholder LEF and Liberty views at the planned outline, with the pins where the partition plan puts them. All figures below are from those views and are estimates.

Outline
-------

We size the die from the bottom up. A partition origin sits on a 0.432 um grid, which is common to the 0.054 um site and the 0.048 um M5 track, so that the pins of every copy, mirrored ones included, land on tracks. Rows are 0.27 um.

===================== ================= ======================================================
Item                  Size (um)         Derivation
===================== ================= ======================================================
Bank outline          162.864 x 58.86   Partition plan, 52% utilization
Hub outline           202.824 x 30.78   Partition plan, 50% utilization, height from the band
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
``u_hub``   (143.424, 73.44)      R0           east edge
=========== ===================== ============ ===========

The band runs from y = 73.44 to 104.22 um. The hub ends 0.216 um short of the east banks' east edge, so that its lanes face theirs, and leaves 9.07 um to the die edge for the release port buffers. The top region is the rest of the band, x = 2.7 to 143.4 um, about 4,300 um2 for about 950 um2 of cells at placement.

Band height
-----------

The band's height is set by the wires that run along it, not by the hub's area. The west pair's record (320 data and 10 status bits, with the select) and the return lanes to banks 0 and 2 (``rl_*``, ``to_*``, ``rec_ready``, ``rec_take``, ``head_wait``, 77 each) enter the hub at its west edge and run east, 485 wires in all. M4 gives 20.8 tracks per um and M6 15.6, of which the partitions' M6 straps (a VDD and VSS pair of 0.288 um every 5.4 um) take 12 tracks in 84, so 34.2 free tracks per um remain. At most half of them may carry these wires, which needs 28.3 um, and 28.35 um in whole rows. The partition plan's hub has a 28.62 um core inside 1.08 um margins, so the band is the hub's 30.78 um.

Channels
--------

The channels are plain: rows for repeaters and port logic, no macro and no fence. The north channel carries the broadcast to bank 1 (``bc_*``, 263 wires), bank 1's allocation and injection wires, and bank 0's return lane on its way to the hub's west edge, about 380 horizontal wires against 406 free M4 and M6 tracks in 11.88 um. This is the tightest place on the top, and the reason the channels take the full 12 um. The south channel carries the same for banks 3 and 2. The gap between the banks of a row carries only the returns on M7 and needs no rows of its own.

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

``clk`` and ``hclk`` are asynchronous. Paths between them, and from ``rst_n`` and ``test_mode``, are bounded to 1.0 ns with ``-ignore_clock_latency`` and have no hold check. ``hresetn`` also holds the AHB response outputs idle without a register, so that path is timed as an hclk input of 400 ps, and only its register paths are bounded. The scan ports are bounded the same way in the functional mode and timed at 2 ns in the shift mode, against the clock of the chain that each one reaches.

Results
-------

The flow runs from a clean build with ``make top-place``, four threads. The partitions are the placeholder views.

=================================== =================================================
Step                                Result
=================================== =================================================
Synthesis, partitions black boxes   5,940 cells (5,708 without buffers and ties), 1,432 flops, 38 clock gates, SLVT 12.4%, 50 s
Floorplan, grid and feed points     Partitions FIRM, every port placed, VDD and VSS connected, 60 s
Global and detailed placement       About 950 um2 of cells, 3 min
Placed timing, SS, ideal clocks     Setup met, worst +15.8 ps (``rel_credit`` into the hub); hold -1.6 ps at one port before any repair
Global route, five rip-up rounds    Overflow 25,361 (M3 20,643, M5 4,402, M6 197, M4 109), 90 s
=================================== =================================================

=============== ============ ============= ===========================
Region          Mean usage   Peak usage    Cells above 100%
=============== ============ ============= ===========================
Top region      45.5%        102.7%        1
North channel   55.5%        109.1%        105
South channel   59.6%        111.1%        185
Hub             102.1%       111.1%        9,542
=============== ============ ============= ===========================

The overflow is over the partitions, not in the band. The global router leaves M7 no capacity above the partitions' M6 obstructions (its transition-layer rule halves M7 there, and the 25% layer adjustment takes the rest of a 0.57 um cell), so the nets that must cross a partition are pushed onto M3 and M5 above it: the returns, the AHB ports and the Steiner branch of each ``bc_code`` bit between banks 1 and 3, which crosses the hub instead of taking the south channel. With views whose obstructions stop at M5 the same placement routes with an overflow of 403, mostly M6 at the channel mouths beside the hub's west end. The congestion map is ``build/lrm_top/reports/congestion.png``.

Not yet run: the clock tree, detailed routing, the static drop analysis and ``signoff run --early`` on the placed top.
