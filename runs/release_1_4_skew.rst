Run release_1_4_skew: the top's port registers clocked near the mean
=====================================================================

Run ``release_1_4_skew`` went on from run ``release_1_4`` on the same build
folder, in a fresh clone of the commits named below with the clone's files
dated before the build's results, so that the top's date-ordered rules
started from the stage that changed. The flow's partition stages are
stamped on their inputs' content, so the bank, hub, B0 bank and B1 hub of
release_1_4 were used as they stood, with their sign-off and release runs.
The top's floorplan to detailed route, and the extraction that its repair
stage reads, are release_1_4's: only the repair stage and the steps after
it ran again. The top's stages ran on 8 threads.

Steps
-----

======================================== ============ ===========================================
Step                                     Commit       Result
======================================== ============ ===========================================
analysis sessions on the routed top      ba1cc2e      the stage's own reading of the port
(``5_route.odb`` and its extraction)                  registers' clocks, against sign-off's
``make top-gds top-views``               2e4c98d      top built; sign-off then failed setup
                                                      and hold on the feed net's other leaves
``make top-port-skew-case``              2e4c98d      the stage stopped, as it must
``make top-gds top-views``               66d0e26      repair route stopped on DRT-0222
``make top-gds top-views``               a2c4030      top built: 0 router markers, 0 shorts;
                                                      GDS and views
``make top-eco-gds top-b1-gds``          a2c4030      B0 and B1 tops' GDS
``signoff run --record``, three tops     d98981f      SIGNOFF PASS on each (so_top_1_4_skew,
                                                      so_top_eco_1_4_skew, so_top_b1_1_4_skew)
``signoff run --release``, three tops    d98981f      SIGNOFF PASS on each, 30, 31 and 31
                                                      checks (rel_lrm_top_1_4_skew,
                                                      rel_lrm_top_eco_1_4_skew,
                                                      rel_lrm_top_b1_1_4_skew)
own checks with their bad inputs, and    a2c4030      see Own checks
the idle-power checks                    and d98981f
``make handoff``                         d98981f      not run: it waits on the top's models
                                                      (see Not run)
======================================== ============ ===========================================

Between a2c4030 and d98981f only the pending list changed (the skew row
out). A first ``signoff run --record`` on the three tops, started before
that commit, read the row and failed ``clocks`` on it ("nothing fails
under the pending row"); those runs were stopped and started again.

The port registers' clocks
--------------------------

Sign-off's ``clocks`` check holds each register on a port path within
50 ps (5% of the period) of the mean clock arrival of all of clk's
registers (1,897 on the top), at SS, TT and FF. In release_1_4 one of the
247 port registers, ``u_clock_control.pin_event_q``, stood 87.5 ps after
that mean at SS, 79.8 ps at TT and 74.6 ps at FF.

The repair stage now reads the same thing on the routed database before it
repairs anything: a port register is a register of clk at either end of
the worst setup or hold path of an endpoint whose other end is a chip port
timed against the tree (clocks, resets, scan and test ports left out). On
the routed top that gives 247 registers, and their clocks against the mean
read, late at the slow corner and early at the fast one::

    pin_event_q      +89.2 ps / +71.3 ps   (sign-off: +87.5 at SS, +74.6 at FF)
    entry_q[0..6]    +42.0 ps / +14.8 ps   (sign-off: +39.4 at SS, +15.2 at FF)
    bank_q[0..1]     +37.1 ps / +10.9 ps
    meta_q[145]      -24.8 ps / -27.5 ps   (the earliest)

A first reading against the mean of the 247 port registers alone put
``entry_q`` at +58.9 ps; sign-off's figures matched only against the mean
of all of clk's registers, which the stage now uses.

``pin_event_q`` hung on ``clkbuf_local_12``, a local leaf of the tree step
made for it alone, 45 um from its feed buffer ``clkbuf_local_feed_3``, whose
stage read 132.8 ps at SS in the stage's timing. The feed net carries six
such leaves. The other registers over the stage's target of 35 ps,
``entry_q`` and ``bank_q`` of the allocator, sit behind their own clock
gate with no other leaf of that gate within reach, and stay (the stage's
limit is 45 ps).

The stage moved ``pin_event_q`` to the nearest leaf of its own ungated
tree whose registers lie near the mean, and then took out the delay cells
of the flow's hold repair that served that register alone, while its hold
at FF kept 18 ps::

    Port skew: 247 port registers, worst 89.2 ps (u_clock_control.pin_event_q$_SDFF_PN0_)
    Port skew: u_clock_control.pin_event_q$_SDFF_PN0_ from clknet_local_12 (+89.2 / +71.3 ps) to clknet_4_8__leaf_clk_regs, 38.4 um away (its 9 registers at -15.0 / -6.1 ps)
    Port skew: clkbuf_local_12 stays as a load of clknet_local_feed_3, clknet_local_12 removed
    Port skew: worst 42.0 ps after the moves (u_allocator.entry_q[1]$_SDFFE_PN0P_), before the new wires
    Port skew: delay cell hold6994 (15.2 ps at FF) off u_clock_control.pin_event_q$_SDFF_PN0_/D, hold slack then about 58.5 ps
    Port skew: delay cell hold4896 (14.9 ps at FF) off u_clock_control.pin_event_q$_SDFF_PN0_/D, hold slack then about 43.6 ps
    Port skew: delay cell hold6993 (16.2 ps at FF) off u_clock_control.pin_event_q$_SDFF_PN0_/D, hold slack then about 27.3 ps
    Port skew: delay cell hold5056 (14.6 ps at FF) off u_clock_control.pin_event_q$_SDFF_PN0_/SI, hold slack then about 120.1 ps
    ...
    Port skew: delay cell hold7213 (14.7 ps at FF) off u_clock_control.pin_event_q$_SDFF_PN0_/SI, hold slack then about 57.5 ps
    ECO: 1 port registers to another leaf, 9 delay cells removed

The three delay cells on the D path are the ones between the OR4
``_10920_`` and the AND2 ``_10921_``; the three nearer the port buffer
``input380`` also serve other registers and stay. The register's earlier
launch then took its scan hop to ``u_encoder.bc_code[346]/SI`` under the
hold margin, and the hold rounds put three delay cells there. The stage
ended::

    Repaired: setup 28.2 ps (0 ends under the margin), hold 2.8 ps (0 ends under the margin), 0 pins over 300 ps
    ECO: 0 cells to RVT for hold
    ECO: 9 cells moved or new, 19 nets to route again (0 from router violations, 3 from the port registers' clocks)

where with the late clock it had ended at setup +24.8 ps and hold +0.3 ps,
with ``input380`` swapped to RVT for hold.

Three tries
-----------

1. Commit 2e4c98d: the emptied leaf buffer was taken out, and its feed net
   routed again with the leaf that took the register and the joined nets
   (20 nets; 0 router markers, 0 shorts). Sign-off (stopped after its
   timing checks) read ``pin_event_q`` at -5.4 ps from the mean at SS,
   -5.1 ps at TT and -5.5 ps at FF, and the worst port register at
   +39.6 ps (``entry_q[1]``, SS); the skew row then had nothing to hold.
   But the feed net had lost a BUFx24 input and a 45 um branch (60.9 fF to
   41.6 fF at SS), so its five other local leaves came earlier than the
   stage had read from the old extraction, and ``slack`` failed::

       fail setup/func/SS: -0.001772 ns (at least 0), u_hub/rel_valid to u_clock_control.bank_cg_en[1]$_SDFF_PP1_/D
       fail hold/func/FF: -0.013714 ns (at least 0), u_encoder.bc_valid[1]$_SDFF_PN0_/QN to u_encoder.bc_entry[9]$_DFFE_PP_/SI

2. Commit 66d0e26: the leaf buffer stays as a load of its feed net, whose
   wire stays. Its empty output net stayed as well, and the repair route's
   detailed router stopped at once on it::

       [ERROR DRT-0222] Pin clkbuf_local_12/Y is not visited by any guide

3. Commit a2c4030: the empty net goes; the buffer's output is open, as
   the spare cells' outputs are. The repair route read::

       ECO: 19 nets to route again
       ECO: 0 router markers after route 2
       ECO: 0 shorts and 304 other markers in the check of the finished database

The stage's bad input, ``make top-port-skew-case``, takes the routed top
through the stage with its reach set to zero, so that no register can
move; the stage stopped on ``pin_event_q``::

    Error: repair.tcl, 417 port register u_clock_control.pin_event_q$_SDFF_PN0_ stays 89.2 ps from the mean clock arrival, over 45 ps
    top-port-skew-case: the stage stopped on the port register

The tops' sign-off
------------------

``signoff run --record`` on the three tops side by side at four jobs each
(commit d98981f)::

    PASS  slack        30 of 30 items passed
    PASS  clocks       16 of 16 items passed
    SIGNOFF PASS lrm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS lrm_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS lrm_top_b1: 30 passed; not applicable: antenna, rebuilt, faults, record

The port registers' clocks of clk against the mean of all of clk's
registers, from the check's items::

    port_skew/func/SS/clk: 0.039452 ns (at most 0.05), u_allocator.entry_q[1]$_SDFFE_PN0P_/CLK at 0.7445, mean 0.7051; 0 of 247 port registers over
    port_skew/func/TT/clk: 0.027377 ns (at most 0.05), u_encoder.meta_q[145]$_DFFE_PP_/CLK at 0.5103, mean 0.5377; 0 of 247 port registers over
    port_skew/func/FF/clk: 0.030883 ns (at most 0.05), u_encoder.meta_q[145]$_DFFE_PP_/CLK at 0.4139, mean 0.4448; 0 of 247 port registers over

``pin_event_q`` reads 5.5 ps before the mean at SS, 5.2 ps at TT and
5.6 ps at FF (the ``sink`` rows of the timer's tables). The same figures
hold on all three tops, whose top layout is one: setup +18.1 ps at SS
(``ret_tcam_valid`` into ``pin_event_q``, the path that its earlier
clock shortens), hold +2.8 ps at FF (``u_encoder.tag_q[3]`` into
``bc_entry[15]``), IR drop 1.87%, clock-pin slew 36.6 ps at TT, DRC deck
and router 0, crossings 11 of 11, equivalence with the RTL (42 of 9,888
compare points on random cycles, as the check notes), gate-level
simulation and LVS passing. The run wrote the three tops' figures to
``runs/signoff.csv``: setup 18.081 ps and hold 2.791 ps, cell area
1,940.4 um2, wire 235,039 um.

Own checks
----------

On the same build, after the top of commit a2c4030 was built: one ``make
-k`` of the own checks and their bad inputs, with the idle-power checks
beside it; the crossing comparison, the top models, the spare check and
the bad inputs then ran in a second ``make -k`` while the first was timing
the B1 flat design, and the first was stopped once its flat timing ended.

=============================================== ==========================================================
Check                                           Result
=============================================== ==========================================================
``check-reset-x``, ``check-reset-x-placed``     PASS, the RTL and the placed levels with spares
``check-release-latency``                       PASS, 9 cycles against 10
``check-scan-shift``, ``eco-scan-shift``,       PASS on the bank, hub and top of each revision (18,038
``b1-scan-shift``                               flops on 24 chains on the top, 18,050 with the B0 bank)
``check-vt-share``                              PASS: bank 17.6%, hub 17.1%, top cells 3.0%, chip 15.9%
``check-utilization``                           PASS: bank 52.5%, hub 50.0%, channels 11.664 to 11.976 um
``check-idle-power`` (base, B0, B1)             PASS, 10.0% of the sustained run for each
``check-clock-tree``                            reported: the top's registers' mean 705.1 ps at SS and
                                                444.8 ps at FF, the levels' means within 14.6 and 30.6 ps
``check-flat-timing``                           PASS: the three revisions, both modes, every corner (18
                                                runs); worst func setup +12.1 ps (B1, SS), hold +2.8 ps
                                                (FF); shift hold +9.2 ps (FF)
``check-crossing-timing``                       FAIL, listed (row ``crossing_timing``): 123 partition pins
                                                over 5 ps kinder in the top than flat (116 in release_1_3);
                                                setup into a bank up to 43.5 ps, into the hub up to
                                                27.7 ps, out of a bank up to 52.2 ps (``u_bank0/quar0``),
                                                out of the hub up to 12.5 ps; hold 9.4 to 13.5 ps
``check-top-model``                             not judged: the top's hand-off view step stopped at
                                                the slow corner of the base top (below)
``check-spares``                                not run: the second ``make -k`` was stopped before it
                                                (below)
bad inputs                                      each that ran fails as it must: reset X (two),
                                                scan hop cut, Vt share (two), utilization,
                                                release latency, hand-off (two), clock tree,
                                                flat timing (module pin, other reference),
                                                idle power with the gates open, and the
                                                port-register step (``top-port-skew-case``,
                                                commit 2e4c98d); not run: flat timing's small
                                                negative, the crossing comparison's, the top
                                                models', the repair route's short, the
                                                spares', the constraints' and the B1 spare
                                                taken
=============================================== ==========================================================

Flat timing, worst setup and hold in ps (all paths; each run PASS)::

    revision  mode   corner   setup    hold
    base      func   SS       +18.1    +3.3
    base      func   TT      +131.4    +6.7
    base      func   FF      +184.6    +2.8
    base      shift  SS      +188.3   +18.8
    base      shift  TT      +291.8   +14.8
    base      shift  FF      +347.0    +9.2
    B0        func   SS       +14.4    +3.3
    B0        func   TT      +131.4    +6.7
    B0        func   FF      +184.6    +2.8
    B0        shift  SS      +188.3   +18.8
    B0        shift  TT      +291.8   +14.8
    B0        shift  FF      +347.0    +9.2
    B1        func   SS       +12.1    +3.3
    B1        func   TT      +131.4    +6.7
    B1        func   FF      +184.6    +2.8
    B1        shift  SS      +188.3   +18.8
    B1        shift  TT      +291.8   +14.8
    B1        shift  FF      +347.0    +9.2

In release_1_4 flat timing had missed hold at FF by 7.3 ps (func) and
1.4 ps (shift) on ``pin_event_q`` from ``ret_em_valid``; in release 1.3
its one miss was -0.12 ps at FF (``ret_tcam_engine_up`` into
``u_clock_control.link_pins_q[2]``). The row ``flat_timing`` is removed.

Layout pictures
---------------

Made by ``make runs/img/lrm_top.png`` on the top of commit a2c4030 and
kept as ``img/lrm_top_1_4_skew.png``, so that earlier records keep the
pictures that they describe. The partitions and the global-route
congestion map are release_1_4's (``img/lrm_bank_1_4.png``,
``img/lrm_hub_1_4.png``, ``img/lrm_top_congestion_1_4.png``): the top's
floorplan to global route did not run again.

.. image:: img/lrm_top_1_4_skew.png

The top's hand-off views
------------------------

``make check-top-model`` first writes the top's own abstract and Liberty
models from the flat design (``flow/lrm_top/handoff_views.tcl``), one
corner a session, and the step checks that the delays it annotates by SDF
give the flat design's derated timing before it writes a model. On this
build it read::

    lrm_top_slow flat: setup 24.755 ps, hold 3.279 ps
    lrm_top_slow annotated: setup 19.338 ps, hold 3.279 ps
    lrm_top_slow: the annotated delays do not give the derated timing
    lrm_top_typical flat: setup 140.585 ps, hold 2.707 ps
    lrm_top_typical: written
    lrm_top_fast flat: setup 190.840 ps, hold -2.083 ps
    lrm_top_fast: written

so the slow model was not written, ``check-top-model`` could not compare,
and ``make handoff``, which collects those models, was not run. The
models' constraints leave out the driving cell, which is why their fast
reading (-2.083 ps) differs from the flat timing check's (+2.8 ps). The
cause of the 5.4 ps at SS was not traced; in release 1.3 the same step
passed.

While ``check-top-model`` was being made, its chain also remade
``build/eco_src`` (the B0 copy of the tree, which follows the tree's
documents by date) and began the B0 bank's variant again: it rewrote that
variant's synthesis files (``1_2_yosys.v``, ``1_synth.sdc``,
``5_route.sdc``, ``6_0_netlist.odb``) and was stopped in its global route.
Its routed and final databases, GDS and views, which the B0 and B1 tops
and their sign-off read, are the ones of release_1_4, unchanged. A later
``make`` on this build would take the B0 bank through its ECO again.

Not run in release_1_4_skew
---------------------------

``make handoff`` and ``check-top-model`` (above), ``check-spares``, and
the bad inputs that the list above does not name.
