Release candidate 1.1: one full sign-off from a clean checkout
==============================================================

Run ``release_1_1`` is ``make signoff SIGNOFF_RECORD=--record`` on a clean
clone of commit bec7119 with an empty build folder, on a machine that held
no earlier build. It built both revisions of every level from the RTL, ran
``signoff run`` on the five configurations, recorded their figures in
``runs/signoff.csv`` and ran the own checks with their bad inputs. It
started at 15:11 and ended at 20:48, 5 h 37 min on the machine's 15 cores, with
the partitions on 4 threads each, the top on 8 and the top's repair stage
on 4.

Steps
-----

Minutes from the start (``build/signoff_logs/summary.txt``):

===================== ======= ======= ======= ==========================
Step                  Start   End     Took    Result
===================== ======= ======= ======= ==========================
build_lrm_hub         0.0     91.6    91.6    built
build_lrm_bank        0.0     126.3   126.3   built
signoff_lrm_hub       126.3   140.4   14.1    PASS
signoff_lrm_bank      126.3   149.6   23.2    PASS
build_lrm_bank_eco    149.6   170.4   20.8    built
signoff_lrm_bank_eco  170.4   189.7   19.2    PASS
build_lrm_top         126.3   292.9   166.6   built, 13 router violations
build_lrm_top_eco     292.9   293.1   0.2     GDS merged
own_power             292.9   316.5   23.6    pass
signoff_lrm_top       292.9   333.2   40.3    FAIL
signoff_lrm_top_eco   293.1   334.1   41.0    FAIL
own_checks            292.9   337.1   44.2    flat timing and reset X RTL fail
===================== ======= ======= ======= ==========================

The run took 5 h 37 min against 2 h 50 min for release_1_0: the bank now
has its two stages on the routed database, the hub a repair stage, and the
top's repair stage took three routing rounds of 13 to 20 minutes each
(about 100 minutes of the top's 167).

The partitions came out equal to the runs of the earlier build from the
same scripts in every recorded figure: the bank to so_bank8 (setup +5.8 ps,
hold +3.5 ps, clock-pin slew 59.679 ps), the hub to so_hub9 (setup
+6.9 ps, hold +2.4 ps, port skew 30.4 ps) and the B0 bank to so_bank_eco7b
(setup +6.4 ps, hold +3.9 ps). The top did not: the earlier top
(top_hub_b) was placed on the views of an earlier hub run, hub_accept_b,
and repaired on the final ones, while this run places it on the final
views. Its routed database and its repair differ (below).

Verdicts
--------

=============== ======== ============================================================
Configuration   Verdict  Checks that did not pass
=============== ======== ============================================================
lrm_bank        PASS     27 checks pass
lrm_hub         PASS     26 checks pass
lrm_bank_eco    PASS     29 checks pass
lrm_top         FAIL   routing (13 violations); electrical failed only on the
                         pending row of a slew pin that no longer misses
lrm_top_eco     FAIL   the same two
=============== ======== ============================================================

The tops' electrical check failed with "nothing fails under the pending
row lrm_top:electrical: remove the row": the slew pin of so_top9
(``output928/A``, 342.6 ps) is met in this build, where that port buffer is
driven by a top repeater (``wire6001``, BUFx12f in the channel between
banks 0 and 1) and not by the hub's pin. With the two electrical rows taken
out of the pending list and routing rows put in, ``signoff run --only
electrical,routing`` on this build passes electrical for both tops and
leaves routing open (runs so_top_rows and so_top_eco_rows).

Top
---

The flow's detailed route of the top was clean (0 violations, 39 min at 8
threads). The repair stage then read::

    Routed: setup -2.3 ps (2 ends under the margin), hold -3.8 ps (20 ends under the margin), 4 pins over 300 ps
    Repaired: setup 12.4 ps (0 ends under the margin), hold 2.0 ps (0 ends under the margin), 0 pins over 300 ps
    ECO: 21 cells moved or new, 42 nets to route again (0 from router violations)
    ECO: round 1 leaves 428 routed nets in violations, routing them again
    ECO: round 2 leaves 17 routed nets in violations, routing them again
    ECO: 18 routed nets in violations after round 3, 684 router markers in all

Sign-off counts 13 of the markers (the rest are clock nets against the
supply straps, held by sign-off to the LEF's spacing)::

    Metal Spacing/M3: VDD and net5762 at 141.478 83.970 um
    Metal Spacing/M3: VSS and net3165 at 135.892 73.457 um
    Metal Spacing/M3: VSS and net3289 at 125.073 82.644 um
    Lef58EolKeepOut/M2: _04546_ and net3165 at 123.606 76.284 um (3 markers)
    Lef58EolKeepOut/M2: _05355_ and net3165 at 135.270 73.548 um (3 markers)
    Lef58EolKeepOut/M3: VSS and net3289 at 125.083 82.644 um
    Lef58SpacingEndOfLine/M2: _04546_ and net3165, _05355_ and net3165
    Lef58CutSpacingTable/V5: net3207 at 184.812 105.008 um

All but the last lie at the hub's south-west corner, where release 1.0's
one router violation also stood. The repair stage's three rounds took 42,
then 428, then 17 nets again and did not converge there.

================================ =============== ===============
Figure                           so_top9         release_1_1
================================ =============== ===============
Setup at SS, func                +17.7 ps        +7.7 ps
Hold at FF                       +2.1 ps         +1.9 ps
Pins over the slew limit         1               0
Router violations                0               13
DRC markers                      0               1 (V5.S.1-2-3)
Static drop                      1.86%           1.86%
Port-register skew, clk at SS    38.7 ps         35.4 ps
Clock-pin slew at TT             32.8 ps         39.2 ps
Power at TT, workload            179.3 mW        179.2 mW
================================ =============== ===============

Both tops passed every other check, levels, mutants and the
gate-level simulations among them.

Own checks
----------

=============================== ======================================================
Check                           release_1_1
=============================== ======================================================
Reset X, RTL                    fail: Icarus stops on rtl/lrm_hub.sv lines 248 and
                                250 (ret_arrive_q), 6 elaboration errors
Reset X, placed netlists        pass: 759 cycles, 0 errors
Scan shift                      pass at every level and both tops (18,050 flops on
                                24 chains at the B0 top)
SLVT share                      pass: bank 18.3%, hub 18.7%, top cells 3.5%, chip
                                16.9%
Utilization, placed             pass: bank 52.5%, hub 50.5%; channels 11.664 to
                                11.976 um
Release latency                 pass: 9 cycles
Clock tree (report)             register means 703.8 to 724.0 ps at SS (spread
                                20.2 ps), 429.3 to 450.5 ps at FF (21.2 ps)
Flat timing, func               fail: setup -93.6 ps at SS on 20 ret_tcam_* inputs
                                into the hub; hold -5.7 ps at FF from bank 0's
                                busy into the top's hub_cg_en; TT passes
Flat timing, shift              pass at SS, TT and FF
Idle power                      pass: 9.9% of the sustained run, base and B0
Bad inputs                      every one fails as it must (11)
=============================== ======================================================

Not run
-------

``signoff run --release`` was not run, since the tops do not pass.

The top's layout picture and congestion map in ``runs/img`` are those of
this run (``make top-images`` on its build).
