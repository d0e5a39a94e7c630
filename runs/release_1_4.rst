Run release_1_4: the partitions of this tree signed off, the tops built but not
===============================================================================

Run ``release_1_4`` went on from run ``credit_build`` (``make signoff
SIGNOFF_RECORD=--record`` of commit 26fc3d6, stopped while the tops built)
on the same build folder, in a clean clone brought up to each commit named
below. The flow's stages are stamped on their inputs' content, so the bank
and hub databases of credit_build were used again as they stood, and their
sign-off figures recorded in credit_build stand. It is not one ``make
signoff``: each step below ran as its own make target or ``signoff run``,
side by side on the machine's 15 cores, with the partitions' stages on 4
threads and the top's on 8. Its later steps ran in a fresh clone of the
same commits on the same build folder, with the clone's files dated before
the build's results so that the top's date-ordered rules started from the
stage that changed. Release 1.4 is not stated: the three tops were built
and judged, and each fails one check of ``signoff run`` (``clocks``, the
port-register skew of one register).

Steps
-----

======================================== ============ ===========================================
Step                                     Commit       Result
======================================== ============ ===========================================
``make bank-eco bank-eco-views``         01dbbe0      B0 bank built, 80 cells added, 0 moved
``make hub-b1 hub-b1-views`` with the    60f607b      21 nets changed, routed to 0 violations
link-up buffer (run hub_b1_buffer)                    in one round; flow timing below
``signoff run lrm_hub_b1 --record``      ca51240      SIGNOFF PASS, 28 checks (so_hub_b1_buffer)
``signoff run lrm_bank_eco --record``    51ab50a      SIGNOFF PASS, 29 checks
``signoff run --release``, bank, hub,    51ab50a to   SIGNOFF PASS, all four (rel_lrm_bank,
B0 bank, B1 hub                          676971e      rel_lrm_hub, rel_lrm_bank_eco,
                                                      rel_lrm_hub_b1)
``make top-gds top-views``               01dbbe0 to   the repair stage left hold -2.1 ps; the
                                         1fc4e2c      repair route stopped on two M2 shorts;
                                                      see The top
``make top-gds top-views``               c6df5a1      repair route stopped on one M2 short
                                                      (run release_1_4_group)
``make top-gds top-views``               ccdd4fa      repair stage stopped on DPL-0033
                                                      (run release_1_4_sites)
``make top-gds top-views``               b1f3d7d      top built: 0 router markers, 0 shorts;
                                                      GDS and views (run release_1_4_top)
``make top-eco-gds top-b1-gds``          b1f3d7d      B0 and B1 tops' GDS
``signoff run`` on the three tops        a28c7a0      FAIL in ``clocks`` alone on each
with ``--record``                                     (runs so_top_1_4, so_top_eco_1_4,
                                                      so_top_b1_1_4); see The tops' sign-off
own checks (``make -k``, in two          c6df5a1 to   see Own checks
batches) and the idle-power checks       fe9797c
======================================== ============ ===========================================

The release runs' commits change no input of the partitions' checks:
between them only the top's repair stage, the B1 reconnection script and
records changed.

Verdicts
--------

=================== ============================ ==================================================
Configuration       Verdict                      Figures
=================== ============================ ==================================================
lrm_bank            PASS (credit_build),         setup +1.3 ps at SS, hold +2.8 ps, port-register
                    release PASS, 28 checks      skew 38.6 ps, clock-pin slew 43.4 ps, IR 0.47%
lrm_hub             PASS (credit_build),         setup +1.6 ps at SS, hold +3.3 ps at SS and
                    release PASS, 27 checks      +5.2 ps at FF, skew 30.2 ps, slew 26.3 ps, IR 0.16%
lrm_bank_eco        PASS, 29 checks; release     setup +1.3 ps, hold +2.8 ps, 80 cells added,
                    PASS, 30 checks              0 moved, 139 nets rerouted
lrm_hub_b1          PASS, 28 checks; release     setup +1.6 ps, hold +3.3 ps, 0 cells added or
                    PASS, 29 checks              moved, 30 nets rerouted, frozen and equivalence
                                                 pass
lrm_top             FAIL in clocks alone         setup +20.2 ps at SS, hold +2.6 ps at FF;
                    (so_top_1_4), 28 checks      port-register skew 87.5 ps at SS (limit 50);
                    pass; OPEN with the pending  IR 1.87%, clock-pin slew 36.6 ps, DRC and
                    row                          router 0
lrm_top_eco         FAIL in clocks alone         the base top with the B0 bank; frozen,
                    (so_top_eco_1_4), 29 pass    equivalence and crossings pass; same skew
lrm_top_b1          FAIL in clocks alone         the base top with the B0 bank and the B1 hub;
                    (so_top_b1_1_4), 29 pass     same figures
=================== ============================ ==================================================

The B0 bank's worst setup path lies outside the change, so its setup and
hold equal the base bank's. Its figures replace release 1.3's in
``runs/signoff.csv``.

The B1 hub
----------

On the credit_build hub the B1 reconnection had put six spare inputs on
the link-up net, a NOR2x1 that also feeds the root gate's enable, and that
path read -14.3 ps at SS. ``eco/b1_connect.py`` now gives the six inputs a
spare BUFx2 of the timer's clusters (``spare_timer2_buf_0``), so the NOR2x1
sees one buffer input in their place. The flow's timing of the changed
paths (run hub_b1_buffer, ``reports/asap7/lrm_hub/b1/timing_b1.txt``)::

    link          _09772_      slow   setup     12.1  rel_block_up$_SDFF_PN0_/QN -> u_root_gate.u_icg/ENA
    link_copy     b1_link_up   slow   setup    486.6  rel_block_up$_SDFF_PN0_/QN -> u_release.to_valid[2]$_SDFF_PN0_/D
    design        -            slow   setup      4.2  ret_em_tag[4] -> arrive_data[58]$_DFFE_PP_/D

against +31.5 ps on the base hub and -14.3 ps without the buffer. Sign-off
then read the hub's own worst paths, outside the change, as on the base:
setup +1.571 ps, hold +3.269 ps. The pending row
``lrm_hub_b1:slack:setup/func/SS`` is removed.

The top
-------

The top's floorplan to global route came from credit_build. Its detailed
route ran here. Its repair stage read::

    Routed: setup 23.5 ps (1 ends under the margin), hold -18.2 ps (4 ends under the margin), 2 pins over 300 ps
    Hold round 3, 1 cells: setup 28.2 ps (0 ends under the margin), hold -2.1 ps (1 ends under the margin), 0 pins over 300 ps
    Repaired: setup 28.2 ps (0 ends under the margin), hold -2.1 ps (1 ends under the margin), 0 pins over 300 ps
    Left min: -2.1 ps at u_clock_control.pin_event_q$_SDFF_PN0_/D

The path runs from the chip input ``ret_em_valid`` through two of the
flow's delay cells, its port buffer ``input380`` and the OR4 ``_10920_``
into ``pin_event_q``, at FF, where the register's clock arrives 138.8 ps
after the input constraints' reference. Every pin of that branch had
35.0 ps of setup at SS (from the same input's 550 ps budget), too little
for a 30 ps delay cell, and the OR4 also carries ``ret_tcam_valid`` at
32.6 ps. Three more hold rounds (commit 676971e) added nothing. The repair
stage then took a new step (commit 503f9bc): cells of a path that still
misses hold go to RVT, end first, where the setup through them keeps
15 ps. It took ``input380`` from LVT to RVT::

    Hold by Vt, 1 cells: setup 24.8 ps (1 ends under the margin), hold 0.3 ps (1 ends under the margin), 0 pins over 300 ps

The repair route then stopped on two M2 shorts beside the delay cell
``repair_hold7223`` of ``u_clock_control.hub_cg_en``, which the
legalizer had put among the record multiplexer's AO21s, one site from a
neighbour::

    violation type: Short  srcs: net:_02311_ net:u_record_mux.west_data\[245\]  on Layer M2
    violation type: Short  srcs: net:_03678_ net:repair_hold_net7222            on Layer M2
    ECO: 2 router markers after route 3

Both stood through all three routes, the last with the wires of the four
nets removed. Delay cells now legalize with two free sites on each side
(commit 1fc4e2c). On that commit the legalizer moved the cell one site to
the left (146.88, 93.15 um), and the repair route again left two M2 shorts
on the same cell's nets after its second route, now against
``u_record_mux.west_data[244]`` and ``west_data[231]``::

    violation type: Short  srcs: net:_02311_ net:u_record_mux.west_data\[244\]         on Layer M2
    violation type: Short  srcs: net:u_record_mux.west_data\[231\] net:repair_hold_net7222  on Layer M2

The other eight delay cells of the stage routed clean both times. The cell
stood two rows below ``hub_cg_en`` in the record multiplexer's AO21 rows,
where the hub's west record nets run on M2; spacing alone did not free
its pins' M2 access there.

Two further changes to the repair stage, each run through the repair
route on the same build folder (the stage starts from the routed database
of the earlier steps, so its repair figures are the same each time):

1. Commit c6df5a1 (run release_1_4_group): a delay cell joins the
   placement group of the cell whose pin it drives. ``hub_cg_en``, its
   driver and free rows beside them lie in the region ``enable_u_hub``,
   which the legalizer had kept the ungrouped delay cell out of. Five of
   the nine delay cells joined a group, and the ``hub_cg_en`` cell went
   into the region beside its register and routed clean. The delay cell of
   ``u_encoder.bc_valid[1]``, now in ``broadcast1``, then kept one M2 short
   against ``net2769`` through three routes, the last with both nets'
   wires removed::

       violation type: Short  srcs: net:net2769 net:net7013  on Layer M2
       ECO: 1 router markers after route 3

   ``net2769`` runs 57 um on M2 (155.6 to 212.8 um at y 111.12 um) straight
   across the cell, and five more nets' M2 runs cross the same footprint.

2. Commit ccdd4fa (run release_1_4_sites), mended in commit b1f3d7d (run
   release_1_4_top): after
   legalization, a delay cell that other nets' M2 wires cross moves to the
   free site within 5 um, in its group's region where it has one, with the
   fewest such wires, the nearest first. The first run stopped at
   ``check_placement`` (DPL-0033: a moved cell two sites from another delay
   cell whose own padding wants two more); the mend keeps the free sites
   of new and resized neighbours as well. Run release_1_4_top read::

       Site: repair_hold7223 from 147.15 95.85 (1 M2 wires across it) to 147.312 95.85 (0)
       Site: repair_hold7222 stays at 195.642 71.82 with 1 M2 wires across it, no free site with fewer within 5.0 um
       Site: repair_hold7219 from 183.222 110.97 (6 M2 wires across it) to 183.222 111.51 (0)
       ECO: 6 delay cells moved off other nets' M2 wires
       ECO: 9 cells moved or new, 16 nets to route again (0 from router violations)
       ECO: 0 router markers after route 2
       ECO: 0 shorts and 304 other markers in the check of the finished database

   The first route left no marker; the router's check over the whole
   finished database found no short, and its 304 other markers are left
   to sign-off's DRC, as in release 1.2 (206 there). The top then went on
   to its GDS and hand-off views (``make top-gds top-views``).

The repair stage's reading of the finished top, from the routed database
before the delay cells went in (the same in all three runs)::

    Routed: setup 23.5 ps (1 ends under the margin), hold -18.2 ps (4 ends under the margin), 2 pins over 300 ps
    Hold round 3, 1 cells: setup 28.2 ps (0 ends under the margin), hold -2.1 ps (1 ends under the margin), 0 pins over 300 ps
    Hold by Vt, 1 cells: setup 24.8 ps (1 ends under the margin), hold 0.3 ps (1 ends under the margin), 0 pins over 300 ps
    Left min: 0.3 ps at u_clock_control.pin_event_q$_SDFF_PN0_/D

The tops' sign-off
------------------

``signoff run --record`` ran on the three tops side by side at four jobs
each. The first three runs, on commit b1f3d7d, were
stopped a few minutes in: the top's ``crossings`` failed on one unlisted
crossing, ``u_ahb.cfg_inject`` (hclk) into ``clknet_0__05549_.ENA`` (clk).
That is the enable of the clock gate of ``u_config.inject_bank_q`` and the
``inj_`` fields, which loads when the synchronized capture and the held
``cfg_inject`` are both high (``rtl/lrm_top_config.sv``); without
destinations the configuration entry had taken it. Commit a28c7a0 names
the gate among that entry's destinations, in all three tops, and the runs
started again (so_top_1_4, so_top_eco_1_4, so_top_b1_1_4)::

    PASS  crossings    11 of 11 items passed
    FAIL  clocks       13 of 16 items passed
            fail port_skew/func/SS/clk: 0.087521 ns (at most 0.05), u_clock_control.pin_event_q$_SDFF_PN0_/CLK at 0.7926, mean 0.7051; 1 of 247 port registers over
            fail port_skew/func/TT/clk: 0.079765 ns (at most 0.05), ...
            fail port_skew/func/FF/clk: 0.074592 ns (at most 0.05), ...
    SIGNOFF FAIL lrm_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL lrm_top_eco (not signed off): 29 passed; failed: clocks; not applicable: antenna, rebuilt, faults, record
    SIGNOFF FAIL lrm_top_b1 (not signed off): 29 passed; failed: clocks; not applicable: antenna, rebuilt, faults, record

Every other check passed on each: timing at every corner in both modes,
DRC and LVS, IR drop, gate-level simulation, equivalence with the RTL,
frozen and equivalence for the B0 and B1 tops. The row
``lrm_top*:clocks:port_skew/func/*`` went into ``signoff/pending`` while
the runs were going; ``signoff run signoff/lrm_top_eco.toml --only
clocks`` (run try_clocks_eco) then read the check as OPEN under it, so
the three tops stand at SIGNOFF OPEN, not signed off. No ``--release``
run and no ``make handoff`` ran on the tops, since both need every check
passed.

The register that fails, ``u_clock_control.pin_event_q``, samples the OR
of the return valids and the release credit, all chip inputs. Sign-off's
path from ``ret_em_valid`` at SS shows why it is late::

     6   60.8612    0.0260    0.0334    1.6270 ^ clkbuf_local_feed_3/Y (BUFx24_ASAP7_75t_L)
     1    0.4003    0.0205    0.1149    1.7419 ^ clkbuf_local_12/Y (BUFx24_ASAP7_75t_L)
                    0.0205    0.0000    1.7420 ^ u_clock_control.pin_event_q$_SDFF_PN0_/CLK
    ...
                                        0.0202   slack (MET)

The tree's local leaf ``clkbuf_local_12``, made for this register alone
in tile_9_5, hangs at the end of a long wire from its feed buffer, and its
stage takes 114.9 ps where the others take about 25 ps. The flow's hold
repair then put six delay cells on the path from ``ret_em_valid``
(``hold7085``, ``hold7078``, ``hold7079``, ``hold6993``, ``hold4896``,
``hold6994``), so that its setup (+20.2 ps) rests on the late clock. A
step that clocks the register from a leaf near it at the mean and takes
out the delay cells that its inputs' hold then no longer needs has not
been written.

``signoff run --record`` wrote the tops' figures into the build's
``runs/signoff.csv`` although they failed. Those rows are not carried into
the repository: its ``lrm_top`` rows stay release 1.3's, since no top of
this tree is signed off. The partitions' rows are this tree's (credit_build
and release_1_4).

Own checks
----------

On the same build, in two batches (``make -k``), and the idle-power
checks:

=============================================== ==========================================================
Check                                           Result
=============================================== ==========================================================
``check-reset-x``, ``check-reset-x-placed``     PASS, the RTL and the placed levels with spares
``check-release-latency``                       PASS, 9 cycles against 10
``check-scan-shift``, ``eco-scan-shift``,       PASS on the bank, hub and top of each revision
``b1-scan-shift``
``check-vt-share``                              PASS: bank 17.6%, hub 17.1%, top cells 3.0%, chip 15.9%
``check-utilization``                           PASS: bank 52.5%, hub 50.0%, channels 11.664 to 11.976 um
``check-idle-power`` (base, B0, B1)             PASS, 10.0% of the sustained run for each
``check-clock-tree``                            reported: the top's registers' mean 705.1 ps at SS and
                                                444.8 ps at FF, the levels' means within 14.6 and 30.6 ps
``check-flat-timing``                           FAIL: base and B0 hold -7.3 ps (func) and -1.4 ps (shift)
                                                at FF on ``pin_event_q`` from ``ret_em_valid``; func
                                                setup +18.0 ps (base), +14.4 ps (B0) and +12.1 ps (B1)
                                                at SS; row ``flat_timing``
bad inputs: reset X (two), scan hop cut, Vt      each fails as it must
share (two), utilization, release latency,
spares, constraints, B1 spare taken, idle
power with the gates open
=============================================== ==========================================================

When the records were written, the batch was timing the B1 revision's
flat design past its functional mode at SS, and ``check-crossing-timing``, ``check-top-model``,
``check-spares`` and the bad inputs of the hand-off, the clock tree, flat
timing (``flat_timing_small_negative`` among them), the crossing
comparison, the top models and the repair route had not run; the stop of
the session ends them, so they have no figure on this build.

Layout pictures
---------------

Made on the release_1_4 build by ``make top-images`` and ``make
partition-images`` and kept under names of their own, so that the records
of earlier runs keep the pictures that they describe: the routed top
(``img/lrm_top_1_4.png``), its global-route congestion
(``img/lrm_top_congestion_1_4.png``), and the bank and hub of credit_build
(``img/lrm_bank_1_4.png``, ``img/lrm_hub_1_4.png``).

.. image:: img/lrm_top_1_4.png

.. image:: img/lrm_top_congestion_1_4.png

.. image:: img/lrm_bank_1_4.png

.. image:: img/lrm_hub_1_4.png

Not run in release_1_4
----------------------

The tops' ``--release`` runs and ``make handoff`` (both need every check
passed), the B0 and B1 tops' own flat timing where the list above has no
figure, and the own checks that the list above does not name.
