Hub B1 change: the timer's link-up on spare gates
=================================================

The B1 change was made on the routed base hub of commit 8f86053 (the
``repair`` variant, whose sign-off passes at +1.871 ps setup) by
``make hub-b1``, and judged by ``signoff run signoff/lrm_hub_b1.toml -j 4``.
Every check passes except ``record``, which has no row for ``lrm_hub_b1``
yet.

A spare behind each kept net missed setup
-----------------------------------------

The first form cut ``u_release.due`` and ``u_release.counting`` at their
drivers and put one spare OA21x2 (as an AND2 with the link-up) between each
driver and its loads, from the grid cluster g04 for the compare and from the
timer cluster for the count enable. We ran it on the routed hub before its
repair stage (variant ``base``, run hub_b1_cut), and the two spares landed
in series on the timer's latest path::

    1202.4 ^ _14793_/Y (OAI21x1_ASAP7_75t_SL)          compare
    1248.1 ^ spare_g04_oa21_0/Y (OA21x2_ASAP7_75t_L)    +45.8
    1330.8 v _14719_/Y (AND3x4_ASAP7_75t_SL)            count enable
    1365.1 v spare_timer0_oa21_0/Y (OA21x2_ASAP7_75t_L) +34.3
    1442.3 ^ u_release.elapsed[5]$_SDFFE_PP0P_/D
                             -47.5   slack (VIOLATED)

The worst path through the count enable had +35.0 ps in that database
before the change. The compare's loads stand at x = 101 um and the nearest
AO21 or OA21 spare 8 um away, and the LVT spares are slower than the SLVT
gates of that path, so each spare in series cost 34 to 46 ps against about
35 ps of slack. The detailed route of that form also stopped twice on untouched
scan-enable pins (DRT-1231 on ``g_buffer[1].u_buffer.entries[248]`` and
``entries[4]``) and took up 354 nets around them in three rounds.

Fix: the link-up on early inputs
--------------------------------

The script now puts the link-up where it meets an early signal that is ANDed
with the kept net (B1 change in layout, Where the link-up goes): the count
enable's AND3 on its ``elapsed[16]`` input, and each gate that the compare
reaches on its ``head_is`` or head-wait input. Each qualifying input is found by the
gate's Liberty function with a free link-up term. The compare and the count
enable keep their drivers, loads and wires. Six AO21x1 and OA21x2 spares
serve the four orders, ``fired`` and the count enable.

``make hub-b1`` on the repair variant (run hub_b1_a)::

    B1: link-up from _09784_, driven by _24674_ (NOR2x1_ASAP7_75t_R), which is !receiver_up_q$_SDFF_PN0_/QN && !rel_block_up$_SDFF_PN0_/QN for every value of the two
    B1: spare_timer3_ao21_0 at 120.37 3.92 um ANDs _00062_ with the link-up into _14719_ (AND3x4_ASAP7_75t_SL)/C at 117.99 2.29 um, for u_release.counting at its driver
    B1: 19 nets changed, 13 of them lose their wires
    [INFO GRT-0014] Routed nets: 19
    [INFO DRT-0199]   Number of violations = 169.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    B1: 0 nets that the change did not touch were routed again

The route closed in one round of seven iterations with no access failure,
and the whole change took about 17 minutes at 4 threads, 15 of them in the router.

Sign-off (run so_hub_b1_a)::

    PASS  frozen       7 of 7 items passed, 72 s
    PASS  equiv        5 of 5 items passed, 114 s
    PASS  slack        30 of 30 items passed, 125 s
    PASS  goals        4 of 4 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for lrm_hub_b1: run once with --record, and commit it
    SIGNOFF FAIL lrm_hub_b1 (not signed off): 28 passed; failed: record; not applicable: macros, antenna, rebuilt, levels, faults

Before and after
----------------

Flow extraction, worst slack through each net (``timing_base.txt`` and
``timing_b1.txt``), and the sign-off figures:

==================================== ============ ============ ============
Figure                               Base         hub_b1_cut   hub_b1_a
==================================== ============ ============ ============
Setup through the count enable, SS   +43.1 ps     -47.5 ps     +41.1 ps
Setup through the compare, SS        +50.0 ps     -47.5 ps     +49.5 ps
Hold through the link-up, FF         +54.6 ps     +61.1 ps     +75.7 ps
Worst new path (spare on ``fired``)  n/a          n/a          +83.8 ps
Nets taken up by the router script   n/a          354          0
Cells added, removed, moved, resized n/a          n/a          0, 0, 0, 0
Sign-off setup at SS                 +1.871 ps    not run      +1.873 ps
Sign-off hold (worst, at TT)         +1.970 ps    not run      +1.949 ps
Sign-off nets rerouted               n/a          not run      84
==================================== ============ ============ ============

The base column reads the repair variant. hub_b1_cut read the variant before
the repair stage, whose own worst slacks differ (its base read +35.0 ps
through the count enable), so its column shows the form's effect, not a
like-for-like figure.

Not run or open
---------------

* ``record`` fails until ``runs/signoff.csv`` holds the run's figures for
  ``lrm_hub_b1``, which ``signoff run ... --record`` writes.
* The antenna repair by jumpers is written but was not exercised, since the
  route left no antenna violation.
* ``make b1-scan-shift`` shifts all 3,062 scan flops on the four chains of
  the B1 hub (PASS). The four-state reset simulation was not run on the B1
  database.
* ``scripts/spare_check.py --final`` on the B1 database fails on exactly the
  six spares in use (12 inputs off their ties, 6 outputs loaded), because it
  holds every spare free. Every other rule passes, and the kept nets still
  have one driver each. The check has no list of spares taken by a stepping
  yet, so it is not part of ``make hub-b1``.
