Release 1.3: one full sign-off from a clean checkout
====================================================

Run ``release_1_3`` is ``make signoff SIGNOFF_RECORD=--record`` on a clean
clone of commit 027de15 with an empty build folder. It built both revisions
of every level from the RTL, ran ``signoff run`` on the five configurations,
recorded their figures in ``runs/signoff.csv`` and ran the own checks with
their bad inputs. It started at 18:46 on the machine's 15 cores, with the
partitions on 4 threads each, the top on 8 and the top's repair stage on 8.
``signoff run --release`` then ran on each configuration on the same build
(runs rel_lrm_bank_1_3, rel_lrm_hub_1_3, rel_lrm_bank_eco_1_3,
rel_lrm_top_1_3 and rel_lrm_top_eco_1_3), the partitions' while the top was still being built.

Against release_1_2 the tree changed in the flow, the constraints, the views
and the checks, and in no RTL: the bank's gated-branch buffers and split
leaves, the hub's return-input hold budget and tree balance, the top's tree
places (channel leaves on feed buffers, port-register places) and return
port buffers, the partitions' views carrying the 5% derates in their check
arcs, the top's own abstract and Liberty models, flat timing against the
hand-off constraints' reference, the crossing comparison, and the repair
route's stop on shorts (record ``release_1_2`` and the README's section on
the changes after it).

Steps
-----

Minutes from the start (``build/signoff_logs/summary.txt``):

===================== ======= ======= ======= ==========================
Step                  Start   End     Took    Result
===================== ======= ======= ======= ==========================
build_lrm_hub         0.0     77.4    77.4    built
build_lrm_bank        0.0     105.1   105.1   built
signoff_lrm_hub       105.1   123.5   18.3    PASS
signoff_lrm_bank      105.1   135.1   30.0    PASS
build_lrm_bank_eco    135.1   166.1   31.0    built
signoff_lrm_bank_eco  166.1   201.2   35.1    PASS
build_lrm_top         105.1   202.0   96.8    built, 0 router markers
build_lrm_top_eco     202.0   202.2   0.2     GDS merged
own_power             202.0   233.0   31.0    pass
signoff_lrm_top       202.0   249.5   47.5    PASS
signoff_lrm_top_eco   202.2   249.8   47.5    PASS
own_checks            202.0   295.2   93.2    flat timing, crossing and
                                              top model fail
===================== ======= ======= ======= ==========================

The runs took longer than in release_1_2 (hub 77 against 49 minutes, the
signoff runs 18 to 48 against 12 to 41), because other builds shared the
machine during this run.

Verdicts
--------

=============== ======== =================================================
Configuration   Verdict  Figures
=============== ======== =================================================
lrm_bank        PASS     27 checks; setup +5.8 ps, hold +3.0 ps
lrm_hub         PASS     26 checks; setup +6.8 ps, hold +5.8 ps
lrm_bank_eco    PASS     29 checks; setup +2.4 ps, hold +3.0 ps; 85 cells
                         added, 0 moved
lrm_top         PASS     29 checks; setup +23.5 ps, hold +3.9 ps
lrm_top_eco     PASS     30 checks; setup +23.5 ps, hold +3.9 ps
=============== ======== =================================================

Every configuration reads SIGNOFF PASS, so both revisions of every level
are signed off by the project's sign-off. ``signoff run --release`` on the
same build:

==================== ======== =============================================
Run                  Verdict  Checks
==================== ======== =============================================
rel_lrm_hub_1_3      PASS     27 passed, the record among them
rel_lrm_bank_1_3     PASS     28 passed, the record among them
rel_lrm_bank_eco_1_3 PASS     30 passed, the record among them
rel_lrm_top_1_3      PASS     30 passed, the record among them
rel_lrm_top_eco_1_3  PASS     31 passed, the record among them
==================== ======== =============================================

Margins
-------

================================ =============== ===============
Figure                           release_1_2     release_1_3
================================ =============== ===============
Bank clock-pin slew at TT        59.7 ps         41.0 ps (limit 60)
Bank skew at SS, routed          83.4 ps         52.4 ps
Top port-register skew, clk      47.6 ps (SS)    23.2 ps (FF, the worst
                                                 corner; 12.6 ps at SS)
Top repair stage, setup          +14.9 ps        +22.4 ps
Top setup at SS, sign-off        +23.7 ps        +23.5 ps (views with
                                                 the 5% derates)
Top hold at FF, sign-off         +2.3 ps         +3.9 ps
Hub setup and hold, sign-off     +4.4, +6.8 ps   +6.8, +5.8 ps
Bank setup and hold, sign-off    +5.8, +3.5 ps   +5.8, +3.0 ps
B0 bank setup and hold           +6.4, +3.9 ps   +2.4, +3.0 ps
Top cell area                    1,858.9 um2     1,887.1 um2
Static drop, worst rail, top     1.86%           1.87% (VSS)
Power at TT, workload            179.1 mW        179.5 mW
================================ =============== ===============

The top's repair stage read::

    Routed: setup 12.1 ps (3 ends under the margin), hold -0.7 ps (1 ends under the margin), 8 pins over 300 ps
    ECO: 7 cells to SLVT for setup
    ECO: 1 cells to a larger drive for setup
    ECO: 6 cells to SLVT and 0 to a larger drive for slew
    ECO: 4 delay cells for hold
    Repaired: setup 22.4 ps (1 ends under the margin), hold 3.8 ps (0 ends under the margin), 0 pins over 300 ps
    ECO: 5 cells moved or new, 10 nets to route again (0 from router violations)
    ECO: 0 router markers after route 2
    ECO: 0 shorts and 252 other markers in the check of the finished database

The B0 bank's setup fell from +6.4 to +2.4 ps with the bank's new tree,
as in so_bank_eco_tree; the base bank's merge endpoints still read -24.0 ps
against the 60 ps margin (pending row ``b0_merge_margin``).

Own checks
----------

=============================== ======================================================
Check                           release_1_3
=============================== ======================================================
Reset X, RTL and placed         pass
Scan shift                      pass at every level and both tops
SLVT share                      pass: bank 18.1%, hub 17.9%, top cells 3.3%, chip
                                16.5%
Utilization, placed             pass: bank 52.5%, hub 50.4%; channels 11.664 to
                                11.976 um
Release latency                 pass: 9 cycles
Clock tree (report)             register means 696.6 to 723.5 ps at SS (spread
                                26.9 ps), 427.5 to 447.3 ps at FF (19.8 ps)
Flat timing                     failed in the run: it ran before the rule that
                                writes the hand-off constraints and could not open
                                them; run again on the same build after the run
                                (below)
Crossing comparison             failed in the run for the same reason; run again
                                on the same build (below)
Top model                       fail: return and release outputs 13.0 and 11.7 ps
                                high at SS, both revisions; every input within
                                2.3 ps
Idle power                      pass: 10.0% of the sustained run for the base and
                                for B0
Bad inputs                      every one that ran fails as it must: 14 in the own checks (the repair route's drawn short among them, stopped on 15 shorts) and the idle-power one; the crossing comparison's bad input needs the flat tables, could not run in the run, and failed as it must when run after it
=============================== ======================================================

Flat timing and the crossing comparison need the top's hand-off constraints
(``build/lrm_top/views/lrm_top.sdc`` and ``views_shift/lrm_top.sdc``), which
the top model rule writes later in the same chain of own checks, so in this
run both failed on a missing file, as a check that cannot run must. The
Makefile now makes those constraints first (commit 77a0c95). After the run
ended, the shift-mode constraints were made and ``make check-flat-timing``
and ``make check-crossing-timing`` ran on the same build with the release
commit's scripts (runs release_1_3_flat and release_1_3_crossing):

======================= ============ ============ ============ ============
Flat timing, both       Setup, SS    Setup, TT    Hold, SS     Hold, FF
revisions
======================= ============ ============ ============ ============
func                    +11.0 ps     +134.9 ps    +10.3 ps     -0.1 ps
shift                   +216.7 ps    +312.5 ps    +25.4 ps     +11.3 ps
======================= ============ ============ ============ ============

Setup across the hierarchy passes now. The hub's return registers read
+22.3 ps at SS (-34.3 ps in release_1_2) and the worst path is the top's
own, ``u_hub/rel_valid`` into ``u_clock_control.bank_cg_en[2]``. The one
miss is hold at FF on a path that crosses no partition::

    Startpoint: ret_tcam_engine_up (input port clocked by clk)
    Endpoint: u_clock_control.link_pins_q[2]$_SDFF_PN0_
     398.9  398.9   clock network delay (propagated)
      12.1  412.0 v hold6736/Y (BUFx2_ASAP7_75t_R)
      14.8  426.8 v input448/Y (BUFx3_ASAP7_75t_L)
      41.7  468.5 v _07864_/Y (AND2x2_ASAP7_75t_SL)
     459.7  459.7   clock network delay (propagated)
      -0.1   slack (VIOLATED)

The input delay counts from the hand-off reference's early arrival at FF,
and ``link_pins_q[2]`` is clocked 60.8 ps later. The top's sign-off reads
its worst hold at FF as +3.9 ps on another path; its functional
constraints choose their reference register in each session, and the
difference on this path was not read. The miss stands in the pending row
``flat_timing``.

The crossing comparison on the same build (run release_1_3_crossing)
found 116 partition pins among the 20 worst of each kind at which the
top's timing on the partitions' views reads more than 5 ps kinder than
flat timing, against 132 on the release_1_2 databases:

============== ======== ===============
Kind           Pins     Most kinder
============== ======== ===============
setup, into    13 / 17  44.0 / 29.1 ps
bank / hub
setup, out of  9 / 5    24.9 / 16.8 ps
bank / hub
hold, into     20 / 4   12.2 / 7.2 ps
bank / hub
hold, out of   28 / 20  13.1 / 12.2 ps
bank / hub
============== ======== ===============

It stands in the pending row ``crossing_timing``.

Hand-off
--------

``make handoff`` on the same build (run handoff_1_3) collected the
hand-off set of both revisions, 72 files and the manifest under
``build/handoff/``, with the top's abstract and its Liberty models at SS,
TT and FF for each revision among them. Every level's sign-off report
reads PASS for the GDS that goes with it.

Layout pictures
---------------

The top's layout picture and congestion map and the bank's and the hub's
layout pictures and congestion maps in ``runs/img`` are those of this run
(``make top-images partition-images`` on its build).
