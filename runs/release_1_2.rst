Release 1.2: one full sign-off from a clean checkout
====================================================

Run ``release_1_2`` is ``make signoff SIGNOFF_RECORD=--record`` on a clean
clone of commit 36594f9 with an empty build folder, on a machine that held
no earlier build. It built both revisions of every level from the RTL, ran
``signoff run`` on the five configurations, recorded their figures in
``runs/signoff.csv`` and ran the own checks with their bad inputs. It
started at 01:24 and ended at 05:40, 4 h 16 min on the machine's 15 cores, with
the partitions on 4 threads each, the top on 8 and the top's repair stage
on 8. ``signoff run --release`` then ran on each configuration on the same
build (runs rel_lrm_bank, rel_lrm_hub, rel_lrm_bank_eco, rel_lrm_top and
rel_lrm_top_eco), the partitions' while the top was still being built.

Against release_1_1 the tree changed in the hub's RTL (the registered lane
arrival written one process a bit, so that Icarus elaborates it; 16,993
cells against 17,073), the top's crossing nets (M7 column guides before the
flow's detailed route), the top's repair stage (its route, its hold margins
at top registers fed from a partition or a chip input, and its slew step on
chip outputs), and the pending list (records ``lrm_top_repair_route``).

Steps
-----

Minutes from the start (``build/signoff_logs/summary.txt``):

===================== ======= ======= ======= ==========================
Step                  Start   End     Took    Result
===================== ======= ======= ======= ==========================
build_lrm_hub         0.0     48.5    48.5    built
build_lrm_bank        0.0     112.1   112.1   built
signoff_lrm_hub       112.1   124.4   12.3    PASS
signoff_lrm_bank      112.1   131.3   19.2    PASS
build_lrm_bank_eco    131.3   155.1   23.8    built
signoff_lrm_bank_eco  155.1   178.4   23.3    PASS
build_lrm_top         112.1   209.5   97.4    built, 0 router markers
build_lrm_top_eco     209.5   209.7   0.2     GDS merged
own_power             209.5   233.5   24.0    pass
signoff_lrm_top       209.5   250.3   40.8    PASS
signoff_lrm_top_eco   209.7   250.4   40.7    PASS
own_checks            209.5   255.8   46.3    flat timing fails
===================== ======= ======= ======= ==========================

Verdicts
--------

=============== ======== =================================================
Configuration   Verdict  Figures
=============== ======== =================================================
lrm_bank        PASS     27 checks; setup +5.8 ps, hold +3.5 ps
lrm_hub         PASS     26 checks; setup +4.4 ps, hold +6.8 ps
lrm_bank_eco    PASS     29 checks; setup +6.4 ps, hold +3.9 ps
lrm_top         PASS     29 checks; setup +23.7 ps, hold +2.3 ps
lrm_top_eco     PASS     30 checks; setup +23.7 ps, hold +2.3 ps
=============== ======== =================================================

Every configuration reads SIGNOFF PASS, so both revisions of every level
are signed off by the project's sign-off. ``signoff run --release`` on the
same build:

================ ======== =================================================
Run              Verdict  Checks
================ ======== =================================================
rel_lrm_hub      PASS     27 passed, the record among them
rel_lrm_bank     PASS     28 passed, the record among them
rel_lrm_bank_eco PASS     30 passed, the record among them
rel_lrm_top      PASS     30 passed, the record among them
rel_lrm_top_eco  PASS     31 passed, the record among them
================ ======== =================================================

The partitions came out equal in every recorded figure to the runs of the
same scripts before: the bank to release_1_1 (and so_bank8), the B0 bank to
release_1_1 (and so_bank_eco7b), and the hub to so_hub_r1, the hub's first
build on this RTL. The bank's repair stage ended, as before, with 9 merge
endpoints under the 60 ps margin by up to 24.3 ps by its own estimate
(pending row ``b0_merge_margin``).

Top
---

The crossing step put 81 nets into M7 columns after the flow's global
route (``ret_tcam_tag[1]``: guides of 152.8 um for 73.0 um before it). The
flow's detailed route was clean after 70 minutes, with one violation left
through its stubborn passes until the ninth. The repair stage then read::

    Routed: setup -11.5 ps (1 ends under the margin), hold -4.5 ps (5 ends under the margin), 2 pins over 300 ps
    ECO: 3 cells to SLVT for setup
    ECO: 2 cells to SLVT and 1 to a larger drive for slew
    ECO: 22 delay cells for hold
    Repaired: setup 14.9 ps (0 ends under the margin), hold 2.2 ps (0 ends under the margin), 0 pins over 300 ps
    ECO: 23 cells moved or new, 40 nets to route again (0 from router violations)
    ECO: double-spacing rule taken off 97 routed clock nets
    ECO: 0 router markers after route 2

The slew step now also reached the chip output that signoff_s10a left at
333 ps by the stage's reading.

================================ =============== ===============
Figure                           release_1_1     release_1_2
================================ =============== ===============
Setup at SS, func                +7.7 ps         +23.7 ps
Hold at FF                       +1.9 ps         +2.3 ps
Pins over the slew limit         0               0 (worst 294.7 ps)
Router violations                13              0
DRC markers                      1 (V5.S.1-2-3)  0
Static drop, worst rail          1.86%           1.86% (VSS)
Port-register skew, clk at SS    35.4 ps         47.6 ps
Clock-pin slew at TT             39.2 ps         33.1 ps
Power at TT, workload            179.2 mW        179.1 mW
Top cell area                    1,818.7 um2     1,858.9 um2
================================ =============== ===============

The port-register skew grew to 47.6 ps against the limit of 50
(``u_clock_control.pin_event_q`` at 753.8 ps against a mean of 706.2 ps
at SS). The top's cell area grew by 40 um2; where the growth went was not
read.

Own checks
----------

=============================== ======================================================
Check                           release_1_2
=============================== ======================================================
Reset X, RTL                    pass: 759 cycles, 0 errors (the hub's per-bit lane
                                arrival compiles under Icarus)
Reset X, placed netlists        pass
Scan shift                      pass at every level and both tops (18,050 flops on
                                24 chains at the B0 top)
SLVT share                      pass: bank 18.3%, hub 19.7%, top cells 3.3%, chip
                                17.0%
Utilization, placed             pass: bank 52.5%, hub 50.4%; channels 11.664 to
                                11.976 um
Release latency                 pass: 9 cycles
Clock tree (report)             register means 704.0 to 722.8 ps at SS (spread
                                18.9 ps), 427.0 to 449.9 ps at FF (22.9 ps)
Flat timing, func               fail: setup -34.3 ps at SS on 9 chip return inputs
                                into the hub's return registers; hold -1.5 ps at
                                FF from adm_valid into the top's
                                u_allocator.adm_ready; TT passes (setup +96.4 ps,
                                hold +11.4 ps)
Flat timing, shift              pass at SS, TT and FF (setup +206.0 ps, hold +9.6 ps at FF)
Idle power                      pass: 10.0% of the sustained run for the base, 9.9%
                                for B0
Bad inputs                      every one fails as it must (11)
=============================== ======================================================

Flat setup went from -93.6 ps to -34.3 ps with the crossing nets on M7.
What is left is the clock: the input delay counts from the reference
register's late arrival (763.0 ps) and the hub's return register captures
at its early arrival (659.7 ps), and the path from the port to the hub's
input buffer takes 188 ps with a hold buffer inside the hub. Flat hold
from bank 0 into ``hub_cg_en`` passes now (the 20 ps margin); the one hold
miss is at the top's last-clocked register, ``adm_ready`` (498.7 ps at FF
against the top's mean of 445.0 ps), which the repair stage left at
+3.0 ps by its own reading, since its setup slack is only 14.9 ps. Both
stand in the pending row ``flat_timing``.

The top's layout picture and congestion map in ``runs/img`` are those of
this run (``make top-images`` on its build), and so are the bank's and the
hub's congestion maps (``make bank-congestion``, ``make hub-congestion``).
The bank's and the hub's layout pictures were not made again: they come
from earlier builds of each (the bank's from before its clock-leaf stage,
the hub's from so_hub9, before its lane-arrival change).
