Tuamotu-LRM integration notes
=============================

Tuamotu-LRM is delivered as one hard block, ``lrm_top``, which chip integration places once for each ingress pipeline. It holds four placed copies of the hardened bank ``lrm_bank`` and one hardened hub ``lrm_hub``, and routes its logic on M1 to M7 with M8 and M9 for power. Both revisions come from one tree. The base revision keeps first-write-wins on every equal-priority tie, and the B0 stepping lets a TCAM-replacement return win such a tie. The ports, registers and cycle behaviour are specified in the Tuamotu-LRM interface, and the sizes and margins are derived in the Tuamotu-LRM plan and the two floorplan notes.

Every level of the three revisions of release 1.4 (the base, the B0 stepping and the B1 stepping of the hub) is signed off by the project's sign-off, each with SIGNOFF PASS from ``signoff run`` and from ``signoff run --release``: the bank and the hub in run ``credit_build``, the B0 bank and the B1 hub in run ``release_1_4``, and the three tops in run ``release_1_4_skew`` (``doc/release.rst``). The figures under Measured figures are release 1.3's (run ``release_1_3``, a clean ``make signoff`` of commit 027de15) unless a paragraph names another run; release 1.4's are in the README and in the run records. Items of the project's own terms that stay open are listed under Open points.

The bank has two ECO stages on its routed database: the registers at the far end of long clock leaves get a BUFx6f of their own (four in each bank), and a repair stage swaps cells to SLVT and sizes four. The hub registers its lane arrivals, is 196.344 x 30.78 um, balances its free-running clock branches 20 ps after the mean, and has a repair stage on its routed database that swaps cells to SLVT and puts a buffer in front of each register pin short of hold. The top routes the nets from the chip's return inputs straight over bank 1 on M7, and its repair stage on the routed database changes 23 cells and routes 40 nets again. The B0 bank adds 84 cells and swaps 5 on the base bank, with the base's abstract.

Hand-off set
------------

``make handoff`` builds all three levels of both revisions to GDS with their views and sign-off runs, then collects the set into ``build/handoff/<revision>/<level>/``, where the revision is ``base`` or ``b0``, and in this tree also ``b1``. Each level's folder holds the files below.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - View
     - ``lrm_bank``
     - ``lrm_hub``
     - ``lrm_top``
   * - Layout
     - ``lrm_bank.gds``
     - ``lrm_hub.gds``
     - ``lrm_top.gds``, partitions merged
   * - Abstract
     - ``lrm_bank.lef``
     - ``lrm_hub.lef``
     - ``lrm_top.lef``
   * - Timing models
     - ``lrm_bank_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``lrm_hub_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``lrm_top_slow.lib``, ``_typical.lib``, ``_fast.lib``
   * - Netlist
     - ``lrm_bank.v``
     - ``lrm_hub.v``
     - ``lrm_top.v``
   * - Parasitics
     - ``lrm_bank_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - ``lrm_hub_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - ``lrm_top_slow.spef``, ``_typical.spef``, ``_fast.spef``
   * - Constraints
     - ``lrm_bank_func.sdc``, ``lrm_bank_shift.sdc``
     - ``lrm_hub_func.sdc``, ``lrm_hub_shift.sdc``
     - ``lrm_top_func.sdc``, ``lrm_top_shift.sdc``
   * - Sign-off report
     - ``lrm_bank_signoff.json``
     - ``lrm_hub_signoff.json``
     - ``lrm_top_signoff.json``

``build/handoff`` also holds ``MANIFEST.txt`` (the SHA-256 of each file, in the format that ``sha256sum -c`` reads), ``SOURCES.txt`` (the build file that each one was copied from) and ``VERDICTS.txt`` (the verdict of each sign-off report).

* The top's abstract is written from each revision's final database with ``write_abstract_lef -bloat_occupied_layers``. Its timing models come from the flat design, that is the three levels' netlists with every level's extraction, one session a corner, from the functional hand-off constraints without input drivers. They carry the block's 5% on-chip variation and the memories' 10%, so a chip timer must not derate their arcs again, and they carry no clock uncertainty. ``hresetn``, ``scan_in`` and ``scan_out`` are bounded only by ``set_max_delay`` in the functional constraints, which no Liberty arc can hold, so a chip flow must apply those constraints to them. Release 1.2's set has neither view; release 1.3's has both. The top's GDS contains the partitions' layouts, and its netlist instantiates ``lrm_bank`` and ``lrm_hub`` as cells whose netlists and SPEF are in their own sets.
* The 24 memories are the kit's ``fakeram7_128x64`` and ``fakeregfile_128x64``, which have an abstract and a typical timing model but no layout. The GDS files therefore hold them as empty cells of that name, and they must be replaced by real macros with the same outline and pins before tape-out.
* The timing models are written from the routed database, one OpenROAD session per corner (slow is SS, typical TT and fast FF), from the functional constraints without input drivers. ``write_timing_model`` sets the timing derates aside while it writes, so each setup and hold arc is then moved by the change that the 5% derates make to the worst slack at its input. Release 1.2's partition models were written without that step. The memories have only a typical view, so arcs through them carry a 10% derate and are estimates at the slow and fast corners.
* The kit ships one set of extraction rules. The three SPEF files of a level therefore hold the same extraction and differ only in their header.
* The constraints of each mode are written with ``write_sdc`` after the clock tree, from the sign-off constraints of that mode, with propagated clocks. They name no script and read no file.
* The netlist is the routed one without physical-only cells (taps, fill).
* The sign-off report is ``report.json`` of the ``signoff run`` that judged the level. The collection fails unless the report lists the SHA-256 of exactly the GDS that is handed off with it. A report is handed off whatever its verdict.

The B0 revision changes the bank alone. Its bank set comes from the ECO variant of the routed bank. Its hub set is the base hub's. Its top set has a GDS of its own, merged again with the B0 bank's layout, and takes the base top's netlist, parasitics and constraints, because the top's own layout is frozen.

The B1 revision of this tree changes the hub of B0 alone, in metal only. Its bank set is the B0 bank's, and its hub set comes from the ``b1`` variant of the routed hub, with its own timing models, netlist, parasitics and shift constraints. Its top set has a GDS of its own, merged with the B0 bank's and the B1 hub's layouts, an abstract written from that variant's database, and timing models from the flat design with the B0 bank and the B1 hub. It takes the base top's netlist, parasitics and constraints.

Clocks
------

=========== ============ ========== ========== ====================================================
Clock       Pin          Functional Shift      Domain
=========== ============ ========== ========== ====================================================
``clk``     west, M4     1.0 GHz    100 MHz    Core, the four banks, the hub and the top's core logic
``hclk``    south, M7    500 MHz    100 MHz    AHB-Lite registers
=========== ============ ========== ========== ====================================================

``clk`` and ``hclk`` are asynchronous to each other. Configuration and counters cross between them through request and acknowledge handshakes with held data and two-stage synchronizers. The constraints bound each crossing path to 1.0 ns with ``-ignore_clock_latency`` and check no hold on it, and a chip-level timer must treat the two clocks as asynchronous.

The setup uncertainty is 30 ps and the hold uncertainty 8 ps on both clocks, with a 5% derate on cells and nets. The block's insertion delay from each clock pin is given under Measured figures.

Resets
------

``rst_n`` resets the core and ``hresetn`` the AHB domain. Both are active low and may be asserted asynchronously, and each must stay low for at least 4 cycles of its own clock.

* ``rst_n`` may also be released asynchronously. A two-stage synchronizer in the top releases the core 3 ``clk`` cycles after ``rst_n`` rises, and each partition receives its reset from a register of the top.
* ``hresetn`` must be released on an ``hclk`` edge, as the fabric's reset is. It holds the AHB response outputs idle without a register, so it is timed as an ``hclk`` input with a 400 ps budget.
* When ``test_mode`` is high, both synchronizers are bypassed and the reset pins reach the registers directly.
* The root clock gates are held open during any reset and for 16 ``clk`` cycles after it, so that the synchronously reset partitions see clock edges.

A reset of one domain alone leaves the other domain running.

* ``rst_n`` alone ends all traffic. Packets in flight are discarded without a record, tags restart at 0, the counters clear, and all four link-ups stay low during the reset, so each credit link restarts afterwards without losing or doubling a credit. The configuration survives in the AHB domain and is sent again to the core, and ``adm_ready`` stays low until the core holds it. An AHB access to a core register during the reset gets an ERROR response after at most 8 wait states. The AHB registers keep working.
* ``hresetn`` alone leaves the traffic running. The configuration returns to its reset values in both domains, ``adm_ready`` falls within 5 ``clk`` cycles and stays low until the core holds the new set, and the counters are kept. While ``hresetn`` is low, ``ahb_hreadyout`` is high and ``ahb_hresp`` OKAY, and no transfer is taken. For up to 3 ``hclk`` cycles after the release, ``ahb_hreadyout`` is low.

An engine or the traffic manager may also be reset alone. A lookup engine must discard the lookups that it holds for the block once it sees ``ret_*_block_up`` low. The cycle rules are in the Tuamotu-LRM interface, sections Resets and Credit links.

Port budgets
------------

The budgets below are the specification's. Each counts the time outside the block from the mean clock arrival at the top's own registers, at SS with the 5% derates and 30 ps of setup uncertainty, with a BUFx4 driving each input and 5 fF on each output. The minimum delay is 0 ps in both directions. The written constraints give that reference as the clock pin of the register whose arrival is nearest the mean (``-reference_pin``), so a chip-level timer reads each budget against the block's insertion delay and not against the ideal clock edge.

=============== ======= ========= ========== ======================================
Ports           Clock   Input     Output     Met by
=============== ======= ========= ========== ======================================
``adm_*``       clk     400 ps    400 ps     top registers at the west pins
``ret_*``       clk     550 ps    500 ps     hub input registers
``rel_*``       clk     400 ps    450 ps     hub output register
``ahb_*``       hclk    1.0 ns    1.0 ns     top AHB registers
``hresetn``     hclk    400 ps               AHB response outputs, no register
=============== ======= ========= ========== ======================================

``rst_n``, ``test_mode`` and the scan ports carry no budget in the functional mode. Each path from them is bounded to 1.0 ns from the pin with ``-ignore_clock_latency`` and has no hold check.

In the shift mode all ports are timed at 2.0 ns in and out (20% of the 10 ns period) against the clock of the chain that it reaches. With ``test_mode`` high, ``rst_n`` bypasses its synchronizer and reaches the core's reset registers and gate control straight from the pin, so it is timed as a ``clk`` input with the same 2.0 ns window and a hold check. ``hresetn`` keeps its 400 ps ``hclk`` budget into the AHB response outputs, and into the ``hclk`` registers it is bounded to 1.0 ns without a hold check.

The partitions have separate budgets, which matter only to a user of their views. The bank's ports and the hub's ports between partitions have 500 ps in and 820 ps out. The hub's ``ret_*`` pins have 650 ps in and 600 ps out, its ``rel_*`` pins 450 ps in and 500 ps out, its west record inputs 600 ps and its east record inputs 400 ps. ``cg_en`` has 150 ps, counted from the clock at the partition's pin. The minimum input delay at a partition is 20 ps. At the hub's return pins that is the top's fastest path from a chip return input, 21.9 ps at FF with the early derate (the top's timing in release_1_2). The Partition floorplans note derives these figures.

Pins and layers
---------------

The die is 355.32 x 177.66 um, and the top's pins are on M4, M6 and M7.

.. list-table::
   :header-rows: 1
   :widths: 10 44 10 36

   * - Side
     - Ports
     - Layer
     - Span
   * - West
     - ``adm_*``, ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - M4
     - Between the north and south bank rows
   * - North
     - ``ret_*``
     - M7
     - Over banks 0 and 1, straight above the hub's return pins
   * - East
     - ``rel_*``
     - M4, M6
     - Straight across from the hub's release pins
   * - South
     - ``hclk``, ``hresetn``, ``ahb_*``
     - M7
     - Over bank 2, below the top region

A wire that leaves an M7 pin over a partition has only M7 and can't step aside, so each M7 pin keeps 0.6 um from the M7 supply straps on either side.

The partitions are placed as below in the routed top. The south banks are mirrored about the x axis, so one bank layout with all its pins on its south edge serves all four places. Bank pins are on M5 and hub pins on M4, M5 and M6, and the supply pins of both are their M6 straps.

=========== =================== =========== ===================== ======================
Instance    Origin (um)         Orientation Outline (um)          Faces
=========== =================== =========== ===================== ======================
``u_bank0`` (9.072, 116.1)      R0          162.864 x 58.86       the band below it
``u_bank1`` (183.6, 116.1)      R0          162.864 x 58.86       the band below it
``u_bank2`` (9.072, 2.7)        MX          162.864 x 58.86       the band above it
``u_bank3`` (183.6, 2.7)        MX          162.864 x 58.86       the band above it
``u_hub``   (149.904, 73.536)   R0          196.344 x 30.78       the east edge
=========== =================== =========== ===================== ======================

The floorplan moves the hub 0.096 um above its planned place at (149.904, 73.44), the least step that puts all its pins on the top's routing tracks (floorplan log of run ``top_hub_b``). The hub's outline was shortened at its west end from the 223.992 um of release 1.0, and the top's region of the band grew by the same length.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. The partitions' grids are M1 and M2 rails with M5 and M6 straps, and their M6 straps are their supply pins. The top adds its own rails and straps in the same pattern, M7 straps (0.544 um every 10.8 um) that join the partitions' M6 pins, extra M7 straps over each partition's centre line, and an M8 and M9 mesh of 1.6 um straps, 5.4 um apart for each net.

The mesh is fed at bump sites 50 um apart on each rail, with the VSS array offset by 25 um in both directions from the VDD array. A bump feeds the M9 straps of its net under its 16 um pad, at points 4 um apart along each strap, which gives 315 feed points on VDD and 360 on VSS. Those points are the sources of the static drop analysis. ``make top-floorplan`` writes them to ``build/lrm_top/power_sources.toml``, the sign-off configurations of both top revisions hold a copy, and the chip's bump plan must feed the same sites to keep the drop figures below.

The static drop limit of 3% per rail is shared between the levels, because their drops add. The drop is computed with 2.0 mW for each active memory macro.

=============== ========= ===============================================================
Level           Share     Sources of the analysis
=============== ========= ===============================================================
``lrm_top``     2.5%      the bump feed points on M9
``lrm_bank``    0.5%      the bank's M6 supply pins
``lrm_hub``     0.5%      the hub's M6 supply pins
=============== ========= ===============================================================

Scan
----

Full scan uses 24 chains, each within one clock. All flops are on chains except the first stage of each synchronizer. The ASAP7 scan flop has only an inverted output, so each flop inverts, and a chain with an odd number of flops delivers its pattern inverted at ``scan_out``.

To shift, ``test_mode`` and ``scan_en`` are held high and both clocks run at 100 MHz. ``test_mode`` opens all clock gates, root gates included, and bypasses both reset synchronizers. In functional operation ``test_mode`` and ``scan_en`` must be held low.

=========================== =========================== ====== =========== =========== ==========
``scan_in``, ``scan_out``   Level                       Clock  Chains      Flops       Output
=========================== =========================== ====== =========== =========== ==========
bits 4b to 4b+3             bank b (``u_bank0`` to 3)   clk    4 a bank    798, 798,   true
                                                                           798, 796
bits 16 to 19               hub                         clk    4           766, 766,   true
                                                                           766, 764
bits 20 and 21              top                         clk    2           631 each    inverted
bit 22                      top                         clk    1           630         true
bit 23                      top                         hclk   1           324         true
=========================== =========================== ====== =========== =========== ==========

In the B0 revision the first chain of each bank (bits 0, 4, 8 and 12) also holds the three new flops. It is 801 flops long and delivers its pattern inverted, and the other chains are as in the base.

The lengths and polarities are from ``make check-scan-shift`` and ``make eco-scan-shift`` in run ``release_1_2``, which shifted all 24 chains from the top's pins, 18,038 flops in the base revision and 18,050 in the B0 revision. They change whenever a level is routed again, so the patterns must come from the handed-off netlists.

Idle behaviour and ``cg_en``
----------------------------

Each partition has a root clock gate just inside its clock pin. The top drives its enable through the partition's ``cg_en`` input from a register that sits beside the partition's clock pin, and the partition adds its own pending work to it. The hub's return input, release credit and link-up registers and the bank's return-lane and order registers sit ahead of the root gate on the free-running clock, so that a return, a credit or a link-up change that reaches an idle block opens the gate and is never lost.

* The top's enable for a partition is high during any reset and for 16 cycles after it, in any cycle with activity at the ports or between the levels and for 15 cycles after the last, and while that bank reports itself busy. The hub's enable also stays high while any bank is busy or any packet is in flight.
* The top keeps a bank's ``cg_en`` high whenever it drives ``bc_valid``, ``quar_free`` or ``inj_valid`` to that bank.
* ``cg_en`` is timed at the partition pin with a 150 ps budget from the clock at that pin, because the root gate stands at the pin while the budgets of the other ports count from the registers' mean arrival.

Gating is invisible at the ports. An idle block (reset done, no traffic) toggles only the top's short tree to the five root gates, the top's free-running logic and the few registers ahead of the root gates. ``clk`` must keep running while the block is idle, because those registers watch the ports. The requirement is at most 15% of the sustained run's standard-cell power when idle, with the clock tree counted.

B0 revision
-----------

In the B0 revision a return from the TCAM-replacement port overwrites a field whose stored priority equals its own, and returns from the EM and LPM ports keep first-write-wins. Everything else behaves as in the base revision.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - B0 against the base
   * - Top ports, pin positions and layers
     - Unchanged
   * - Bank ports, pins, pin order and outline
     - Unchanged, held by the frozen-design check of the B0 sign-off
   * - Top netlist, parasitics and constraints
     - The base top's files
   * - AHB registers and their reset values
     - Unchanged, ``ID`` included
   * - Bank registers
     - 3 scan flops more per bank (``ret_tcam_above[2:0]``), 12 in all
   * - Scan chains
     - The new flops join existing bank chains, each after a register of the same clock gate

Note that ``ID`` reads 0x4C524D10 in both revisions, so software cannot tell them apart from the registers. The first scan chain of each B0 bank is three flops longer than the base's and inverts its pattern (see Scan), so the B0 patterns must come from the B0 bank netlist. The B0 tree's Tuamotu-LRM interface (section Merging returns) states the changed rule, and the note B0 change: TCAM overwrite on a tie gives the cells added.

The B0 levels have sign-off configurations of their own. The B0 bank is judged against the routed base bank as its frozen start. The B0 top is judged on the copy of the base top's layout that ``make top-eco-gds`` puts in the ``eco`` variant, with the base top's DEF as its frozen start, and it reads the B0 bank's report from ``build/signoff/lrm_bank_eco``, where ``make signoff`` writes it.

B1 revision
-----------

In the B1 revision of this tree the hub's head-of-line timer counts only the cycles in which the release link is up (``rel_block_up`` high and ``rel_receiver_up`` high at the pins in the cycle before), and it orders a time-out only in such a cycle. It holds its count through a link-down and counts on from it. Everything else behaves as in B0. The B1 tree's Tuamotu-LRM interface (section Time-out and late returns) states the rule.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - B1 against B0
   * - Top ports, pin positions and layers
     - Unchanged
   * - Hub ports, pins, pin order, outline and abstract
     - Unchanged, held by the frozen-design check of the B1 sign-off
   * - Top netlist, parasitics and constraints
     - The base top's files
   * - Bank
     - The B0 bank
   * - AHB registers and their reset values
     - Unchanged, ``ID`` included. ``STATUS[4]`` read as 1 now also means that the timer counted in the cycle before
   * - Hub registers and scan chains
     - Unchanged. The timer's count (``u_release.elapsed``) and fired flag take the link-up through six spare gates, and no flop is added, so the B0 scan patterns apply
   * - Hub cells and placement
     - Unchanged. Only the wires and vias of 19 nets change (note B1 change in layout)
   * - Hub timing models
     - Rewritten from the B1 database. The changed paths end inside the hub, so the arcs at its pins move only with the rerouted neighbours

The B1 hub is judged against the routed base hub as its frozen start, on the base layers, pins, outline, placement and clock tree, with equivalence against the B1 RTL (``signoff/lrm_hub_b1.toml``). The B1 top is the B0 top with the B1 hub's layout merged into a copy of the base top's (``make top-b1-gds``), and reads the B0 bank's and the B1 hub's reports (``signoff/lrm_top_b1.toml``).

Spare cells
-----------

The bank and the hub of this tree carry spare clusters in their base layout for fixes in metal only; release 1.3 has none. Their instances are named ``spare_<cluster>_<role>``, each with its inputs on its cluster's TIELOx1 cells and its outputs open, fixed and don't-touch. ``make check-spares`` writes each level's spare flops to ``build/checks/spare_flops_<level>.rst`` (name, place, cluster), from ``scripts/spare_check.py --flops``. In the hub, ``u_release.counting`` (the timer's count enable) and ``u_release.due`` (its compare against ``TIMEOUT``) are single nets for a fix to cut.

A fix that uses a spare SDFHx1:

* connects its clock pin to a leaf net of the branch whose enable is open in every cycle in which the new bit must change, the root-gated branch or a free-running one;
* resets it through its data input with a spare AND (AO21 or OA21 with one input left on the low tie) of the local reset and the new next state, since the flop has no reset;
* takes its true value through a spare INVx2, since the flop has only QN;
* puts it on a chain between two neighbouring flops of the same clock net, with a spare INVx2 after it so that the chain's inversion count stays, and ``scan_en`` on its SE pin;
* gives the new scan hop and data path a spare BUFx2 where hold at FF needs it.

A new clock-domain crossing cannot be made in metal only, because the synchronizer's first stage is a plain flop.

The top of this tree carries ten plain clusters on a grid over its own region of the band and five dense ones, three at the register file and two at the clock control (Top-level floorplan, Spare cells), and its spare flops are listed in ``build/checks/spare_flops_lrm_top.rst`` like the partitions'.

The B1 stepping takes six of the hub's spares as AND gates and one spare BUFx2 of the timer's clusters for their link-up input. Its plan lists ``spare_g04_ao21_0``, ``spare_g04_oa21_0``, ``spare_timer0_ao21_0`` to ``spare_timer3_ao21_0`` and ``spare_timer0_ao21_1`` to ``spare_timer2_ao21_1`` for the gates and ``spare_timer0_buf_0`` to ``spare_timer3_buf_0`` for the buffer, and pairs them nearest first on the base it is given; on the hub of run hub_b1_buffer it takes ``spare_timer0_ao21_0`` to ``spare_timer3_ao21_0``, ``spare_timer0_ao21_1``, ``spare_timer1_ao21_1`` and ``spare_timer2_buf_0``. A later fix must take none of the listed spares. ``make check-spares`` judges the base databases only, and on the B1 hub it would report those seven as loaded. The note B1 change in layout gives the gates that they feed.

The release receiver's link-up must be a known level from the block's reset on: an unknown level reaches the take through the credit count, and ``rel_valid`` is then unknown in a four-state simulation.

Rebuilding the views
--------------------

All views are rebuilt by make from a clean checkout with the installed tools. A stage reruns only when the content of its inputs changes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Builds
   * - ``make bank-final``, ``make hub-final``
     - Partition from synthesis to GDS (``build/<level>/results/asap7/<level>/base``). The bank's final database is the ``repair`` variant beside it, a stage on the routed bank that swaps cells on failing paths to SLVT without moving a cell or changing a wire
   * - ``make bank-views``, ``make hub-views``
     - Abstract, three timing models, netlist, three SPEF and the functional constraints (``build/<level>/views``)
   * - ``make top-gds``
     - Top to GDS on the partitions' views (``build/lrm_top/results/asap7/lrm_top/base``)
   * - ``make top-views``
     - Top netlist, slow and fast SPEF (``build/lrm_top/views``)
   * - ``make bank-eco``, ``make bank-eco-views``
     - B0 bank as the ECO variant of the routed bank, and its views (``build/lrm_bank/views_eco``)
   * - ``make top-eco-gds``
     - B0 top GDS with the B0 bank's layout
   * - ``make hub-b1``, ``make hub-b1-views``, ``make top-b1-gds``
     - B1 hub as the ``b1`` variant of the routed hub, reconnected on its spares (``build/lrm_hub/results/asap7/lrm_hub/b1``), its views (``build/lrm_hub/views_b1``), and the B1 top GDS with the B0 bank's and the B1 hub's layouts
   * - ``make signoff``
     - All levels of every revision, their sign-off runs (reports under ``build/signoff/<level>``, with ``lrm_bank_eco`` and ``lrm_top_eco`` for B0 and ``lrm_hub_b1`` and ``lrm_top_b1`` for B1) and the project's own checks, with each step's log and a step summary in ``build/signoff_logs``
   * - ``make handoff``
     - Whatever of the above is missing, the shift constraints of all levels, the top's functional constraints and typical SPEF, the sign-off runs whose reports are missing or older than their GDS, then the collection
   * - ``make handoff-collect``
     - The collection alone, from ``HANDOFF_SOURCE`` (default ``build``), which it only reads
   * - ``make handoff-fails``
     - The collection on an empty build folder and on stand-in files whose reports name another GDS, both of which must fail

``make handoff-collect`` takes ``HANDOFF_REVISIONS`` (default ``base b0``) and ``HANDOFF_LEVELS`` (default all three) to collect part of the set, and ``HANDOFF_DIR`` for the output folder, which it empties first. It names every missing file before it fails, and a failed collection leaves no folder behind.

Measured figures
----------------

The verdicts, the top's figures and the flat timing table in this section come from run ``release_1_3``, a full ``make signoff SIGNOFF_RECORD=--record`` from a clean checkout of commit 027de15, and the other tables from run ``release_1_2`` of commit 36594f9 where they name it. Each level's sign-off run wrote its report to ``build/signoff/<level>/report.json``, each step wrote its log to ``build/signoff_logs``, and the own checks wrote under ``build/checks``. Timing through the memories at SS and FF, the power and the static drop rest on the memories' typical-only views, so they are estimates.

The run gives the verdicts below. ``signoff run --release`` on the same build: SIGNOFF PASS on all five (runs rel_lrm_bank_1_3 to rel_lrm_top_eco_1_3, record ``runs/release_1_3.rst``).

.. list-table::
   :header-rows: 1
   :widths: 14 12 30 10 34

   * - Level
     - Revision
     - Sign-off folder
     - Verdict
     - Checks not passed
   * - ``lrm_bank``
     - base
     - ``build/signoff/lrm_bank``
     - PASS
     - none (27 pass)
   * - ``lrm_hub``
     - base and B0
     - ``build/signoff/lrm_hub``
     - PASS
     - none (26 pass)
   * - ``lrm_bank``
     - B0
     - ``build/signoff/lrm_bank_eco``
     - PASS
     - none (29 pass)
   * - ``lrm_top``
     - base
     - ``build/signoff/lrm_top``
     - PASS
     - none (29 pass)
   * - ``lrm_top``
     - B0
     - ``build/signoff/lrm_top_eco``
     - PASS
     - none (30 pass)

The checks that were not counted do not apply to the level, each with its reason in the report (the kit has no antenna rules, for one).

Top
~~~

The top's timing at its pins and clocks is given below, with the partitions timed by their Liberty views. The B0 top's run gives the same timing figures, because its own layout, netlist and constraints are the base's.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - ``lrm_top``, both revisions
   * - Setup at SS, functional mode
     - +23.5 ps, from ``u_hub/rel_valid`` into ``u_clock_control.bank_cg_en[2]``
   * - Output setup at SS, functional mode
     - +43.3 ps (``ret_em_block_up``, from the hub)
   * - Hold, functional mode
     - +20.4 ps at SS, +13.1 ps at TT, +3.9 ps at FF (``u_encoder.tag_q[6]`` into ``u_allocator.entry_q[6]``, scan input)
   * - Output hold at SS and FF, functional mode
     - +132.0 ps and +57.2 ps (``adm_tag[7]``)
   * - Setup at SS, shift mode
     - +202.0 ps (``hresetn`` into the AHB reset register)
   * - Hold, shift mode
     - as in the functional mode at each corner
   * - Mean ``clk`` arrival at the top's port registers, SS / TT / FF
     - 696.6 / 530.2 / 437.7 ps
   * - Mean ``hclk`` arrival at the top's port registers, SS / TT / FF
     - 236.2 / 175.5 / 143.1 ps
   * - Port-register skew, worst corner
     - ``clk`` 23.2 ps at FF (limit 50, ``u_encoder.meta_q[136]``), ``hclk`` 11.9 ps at SS (limit 100)
   * - Clock-pin slew at TT (limit 60 ps)
     - 33.8 ps
   * - Signal slew at SS (limit 320 ps)
     - 299.8 ps, none over
   * - Router violations and DRC markers
     - 0 and 0

``make check-flat-timing`` times the three levels as one netlist with their extraction, from the top's pins, against the top's hand-off constraints of each mode, so that every budget counts from the reference register that a chip timer reads (``u_counters.uncorrectable_count_q[1][8]`` for ``clk`` and ``u_ahb.default_q[91]`` for ``hclk`` in release 1.3). It fails if a clock's budgets name another reference or more than one, and it times both revisions, which read the same figures. The figures are the worst slack in ps (runs release_1_3 and release_1_3_flat: in the run the check came before the rule that writes the hand-off constraints and failed on the missing file, and it was run again on the same build).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Mode and corner
     - Setup, all paths
     - Setup across an edge
     - Hold, all paths / across an edge
   * - Functional, SS
     - +11.0 (``u_clock_control.bank_cg_en[2]``)
     - +11.1
     - +10.3 / +45.0
   * - Functional, TT
     - +134.9
     - +134.9
     - +10.3 / +25.9
   * - Functional, FF
     - +193.9
     - +196.3
     - -0.1 (``u_clock_control.link_pins_q[2]``) / +10.1
   * - Shift, SS
     - +216.7
     - +7,572.0
     - +25.4 / +59.1
   * - Shift, TT
     - +312.5
     - +7,677.2
     - +19.7 / +40.4
   * - Shift, FF
     - +363.5
     - +7,735.2
     - +11.3 / +24.5

In release 1.2 the check read setup -34.3 ps at SS on the chip return inputs into the hub's return registers and hold -1.5 ps at FF into ``u_allocator.adm_ready``; both pass in release 1.3 (the return registers +22.3 ps at SS). The one miss left is hold at FF from the chip input ``ret_tcam_engine_up`` into the top's ``u_clock_control.link_pins_q[2]``, a path with no partition on it: the input delay counts from the reference's early arrival at FF (398.9 ps) and the register is clocked at 459.7 ps, against 72.8 ps of data path. The top's own sign-off reads its worst hold at FF as +3.9 ps on another path. A chip timer that reads the hand-off constraints sees this path 0.1 ps short of hold at FF.

``make check-crossing-timing`` compares the top's timing on the partitions' views with flat timing at each partition pin, setup at SS and hold at FF, and fails where the views read more than 5 ps kinder. ``make check-top-model`` holds the top's own models to flat timing at its pins within 5 ps. In run release_1_3_crossing the views read more than 5 ps kinder than flat timing at 116 partition pins among the 20 worst of each kind (132 on the release_1_2 databases): setup into a bank up to 44.0 ps, into the hub up to 29.1 ps, out of a bank up to 24.9 ps and out of the hub up to 16.8 ps, and hold 7 to 13 ps on every kind. The top's models read every input within 2.3 ps, and the return and release outputs 13.0 and 11.7 ps later than flat timing at SS (Open points).

``make check-clock-tree`` reports the ``clk`` arrival at the registers of each level from the top's pin, with no limit to meet. The top's own registers have a mean of 696.6 ps at SS and 437.7 ps at FF. The register means of the five partitions and the top lie within 26.9 ps of each other at SS (696.6 to 723.5 ps) and 19.8 ps at FF (427.5 to 447.3 ps).

Partitions
~~~~~~~~~~

The partitions' timing at their own pins is given below. In the shift mode all three keep more than 9.0 ns of setup slack, and their hold slack at each corner is the functional mode's.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - ``lrm_bank``
     - ``lrm_hub``
     - B0 ``lrm_bank``
   * - Setup at SS
     - +12.3 ps (``bc_valid`` into a clock gate's enable)
     - +8.6 ps (``west_rec_status[7]`` into ``u_release.rel_status[16]``)
     - +11.6 ps
   * - Output setup at SS
     - +5.8 ps (``inj_armed``)
     - +4.4 ps (``bank0_rl_upd0_data[21]``)
     - +6.4 ps (``inj_armed``)
   * - Hold, worst corner
     - +3.5 ps at FF
     - +6.8 ps at FF
     - +3.9 ps at FF
   * - Port-register skew, worst corner (limit 50 ps)
     - 26.8 ps at SS
     - 28.5 ps at FF
     - 26.8 ps at SS
   * - Clock-pin slew at TT (limit 60 ps)
     - 59.7 ps, none of 3,190 pins over
     - 26.6 ps
     - 59.7 ps, none of 3,193 pins over
   * - Signal slew at SS (limit 320 ps)
     - 312.4 ps, none over
     - 268.8 ps, none over
     - 312.4 ps, none over
   * - Mean ``clk`` arrival at the port registers, SS / TT / FF
     - 457.0 / 334.4 / 266.1 ps
     - 466.6 / 334.1 / 262.5 ps
     - 457.0 / 334.5 / 266.1 ps

In the bank's build, the repair stage on the routed database left 9 merge endpoints under the 60 ps margin held for the B0 change, by up to 24.3 ps by its own estimate (``build/signoff_logs/build_lrm_bank.log``). The B0 bank adds 84 cells and swaps 5 to another threshold voltage (89 of the limit of 300), moves none, and passes its frozen-design check on ports, pins, pin order, outline, placement and clock tree.

Power and static drop
~~~~~~~~~~~~~~~~~~~~~

Power is taken at TT in the functional mode on the bench's workload run. The drop is the worst node of each rail against the level's share of the 3% limit.

.. list-table::
   :header-rows: 1
   :widths: 18 16 20 26 20

   * - Level
     - Revision
     - Power at TT
     - Drop VDD / VSS
     - Share
   * - ``lrm_bank``
     - base
     - 39.8 mW
     - 0.46% / 0.44%
     - 0.5%
   * - ``lrm_hub``
     - base and B0
     - 10.2 mW
     - 0.18% / 0.20%
     - 0.5%
   * - ``lrm_bank``
     - B0
     - 39.8 mW
     - 0.46% / 0.44%
     - 0.5%
   * - ``lrm_top``
     - base
     - 179.1 mW
     - 1.79% / 1.86%
     - 2.5%
   * - ``lrm_top``
     - B0
     - 179.2 mW
     - 1.80% / 1.86%
     - 2.5%

The memories account for 32.9 mW of the bank's 39.8 mW in both revisions. The hub holds no memory. The top's power counts the four banks and the hub with the power of their own runs. The top's worst nodes lie in banks (``u_bank3`` on VDD, ``u_bank1`` on VSS), and with the bank's own worst drop added they reach 2.26% on VDD and 2.30% on VSS, within the 3% per rail.

Idle power and latency
~~~~~~~~~~~~~~~~~~~~~~

Idle standard-cell power of the base revision is 10.0% of the sustained run (limit 15%), from ``make check-idle-power`` on the release netlists and their extraction. The standard cells draw 5.64 mW idle against 56.63 mW in the sustained run, which keeps at least 508 tags in flight. Idle standard-cell power of the B0 revision is 9.9% of its own sustained run (5.64 mW against 56.74 mW), from ``make check-idle-power-eco`` with the bench of the patched B0 tree. Both are estimates, from a simulation without cell delays at the typical corner with the memories' typical views.

The release latency is 9 cycles from the head packet's last return at the pins to its record at the output (limit 10), for three returns in the same cycle. The bench check of every level's run and ``make check-release-latency`` give the same figure.

Own checks
~~~~~~~~~~

The project's own checks ran on the release databases as below. Each check's bad input (its ``-fails`` target) failed as it must.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Check
     - Result
     - Figure
   * - ``check-reset-x``, RTL and placed
     - pass
     - 759 cycles, no unknown control output after reset
   * - ``check-scan-shift``, ``eco-scan-shift``
     - pass
     - 18,038 and 18,050 flops on 24 chains from the top's pins
   * - ``check-vt-share``
     - pass
     - SLVT bank 18.3%, hub 19.7%, top cells 3.3%, whole block 17.0% (limit 35%)
   * - ``check-utilization``
     - pass
     - bank 52.5% and hub 50.4% placed, channels 11.664 to 11.976 um
   * - ``check-release-latency``
     - pass
     - 9 cycles (limit 10)
   * - ``check-idle-power``, ``check-idle-power-eco``
     - pass
     - 10.0% and 9.9% (limit 15%)
   * - ``check-clock-tree``
     - report
     - register means within 18.9 ps at SS
   * - ``check-flat-timing``
     - fail
     - setup -34.3 ps at SS and hold -1.5 ps at FF in the functional mode; the shift mode passes

Open points
-----------

* Flat timing with the hand-off constraints passes in both modes at every corner on the three revisions of release 1.4 (run release_1_4_skew; func setup +12.1 ps at SS on B1, hold +2.8 ps at FF, shift hold +9.2 ps at FF). In release 1.3 it missed hold at FF by 0.1 ps on the chip input ``ret_tcam_engine_up`` into ``u_clock_control.link_pins_q[2]``.
* The base bank keeps its merge endpoints under the 60 ps setup margin that the plan holds for the B0 change, by up to 24.0 ps. The B0 bank itself signs off at +2.4 ps setup, so the margin matters only to a further change on those paths.
* The memories have no layout (see Hand-off set).
* Release 1.2 has no abstract and no timing model of the top. Release 1.3 has both, and its models' clock-to-output arcs of the returns and release interfaces lie 13.0 and 11.7 ps above flat timing at SS, so a chip hold check on those outputs is optimistic by as much. Every input figure lies within 2.3 ps.
* The partitions' views still read kinder than flat timing at partition pins by more than 5 ps: 123 pins among the 20 worst of each kind on the release 1.4 top (run release_1_4_skew; 116 in run release_1_3_crossing), setup into the hub from the input transition that the views leave out, out of a bank up to 52.2 ps at ``u_bank0/quar0``, and hold by 9 to 14 ps from their single clock-to-output delay (run ``partition_views_fidelity``).
* ``make signoff`` does not run ``make top-floorplan``, so the release build has no ``build/lrm_top/power_sources.toml``. The feed points that the top's sign-off configurations hold were therefore not compared with this run's floorplan.
* Some checks of the sign-off runs cover less than the whole level, as their notes say. The kit has no LVS deck, so the layout's wires were traced to the cells' pins and no device was extracted. Equivalence was compared with ``scan_en`` and ``test_mode`` at 0 and leaves out ``scan_out``.
