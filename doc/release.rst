Tuamotu-LRM releases
====================

After release 1.3: the release 1.4 candidate, not yet stated
------------------------------------------------------------

The release 1.4 candidate is commit d98981f. The tree after
release 1.3 holds spare cells at every level, the B1 stepping of the hub
(the head-of-line timer holds its count while the release link is down,
made in metal only on the hub's spares) and the hub's mended credit logic
at the links' edges. Its figures come from three runs on one build folder:
credit_build (a ``make signoff SIGNOFF_RECORD=--record`` of commit 26fc3d6,
stopped while the tops built), release_1_4 (record
``runs/release_1_4.rst``) and release_1_4_skew (record
``runs/release_1_4_skew.rst``), step by step rather than as one ``make
signoff``.

=============== ======== =======================================================
Configuration   Verdict  Figures (runs credit_build, release_1_4, release_1_4_skew)
=============== ======== =======================================================
lrm_bank        PASS     27 checks; setup +1.3 ps, hold +2.8 ps
lrm_hub         PASS     26 checks; setup +1.6 ps, hold +3.3 ps
lrm_bank_eco    PASS     29 checks; setup +1.3 ps, hold +2.8 ps; 80 cells
                         added, 0 moved
lrm_hub_b1      PASS     28 checks; setup +1.6 ps, hold +3.3 ps; 0 cells
                         added or moved
lrm_top         PASS     29 checks; setup +18.1 ps, hold +2.8 ps, port-register
                         skew 39.5 ps, IR drop 1.87%, DRC and router 0
lrm_top_eco     PASS     30 checks; the base top's layout with the B0 bank
lrm_top_b1      PASS     30 checks; the base top's layout with the B0 bank and
                         the B1 hub
=============== ======== =======================================================

Every level of the three revisions is signed off. ``signoff run
--release``: SIGNOFF PASS on all seven
(rel_lrm_bank, rel_lrm_hub, rel_lrm_bank_eco and rel_lrm_hub_b1 in
release_1_4; rel_lrm_top_1_4_skew, rel_lrm_top_eco_1_4_skew and
rel_lrm_top_b1_1_4_skew).

The top's repair stage now reads each port register's clock against the
mean clock arrival of clk's registers before it repairs anything, moves a
register over 35 ps to a leaf of its own tree near the mean, takes out the
delay cells that served that register alone, and stops if a port register
stays over 45 ps. On this top it moved ``u_clock_control.pin_event_q``,
which its local leaf at the end of a long feed wire had clocked 87.5 ps
after the mean at SS, to 5.5 ps before it.

Flat timing with the hand-off constraints passes on the three revisions in
both modes at every corner (func setup +12.1 ps at SS on B1, hold +2.8 ps
at FF). The crossing comparison still finds 123 partition pins at which the
views read more than 5 ps kinder than flat timing (row ``crossing_timing``).
Idle power is 10.0% of the sustained run for each revision, the release
latency 9 cycles, the SLVT share 15.9% of the chip, and the placed
utilization 52.5% for the bank and 50.0% for the hub.

Release 1.4 is not stated: ``make handoff`` and ``make check-top-model``
need the top's abstract and Liberty models at SS, TT and FF for each
revision, and the step that writes them stopped at the slow corner of the
base top, where the delays annotated by SDF gave setup 19.3 ps against
24.8 ps flat; some bad inputs had not run either (record
``runs/release_1_4_skew.rst``). Release 1.3 stays the last release.

Release 1.3
-----------

Release 1.3 is commit 027de15 and the records after it. Its figures come
from one ``make signoff SIGNOFF_RECORD=--record`` on a clean clone of that
commit with an empty build folder (run ``release_1_3``, record
``runs/release_1_3.rst``). The RTL is that of release 1.2. The flow, the
constraints, the views and the checks changed: the bank's and the top's
clock trees, the hub's return-input hold budget, the top's return port
buffers, the partitions' views with the 5% derates in their check arcs,
the top's own abstract and Liberty models in the hand-off set, flat timing
against the hand-off constraints' reference, and the crossing comparison.

=============== ======== =======================================================
Configuration   Verdict  Figures (run release_1_3)
=============== ======== =======================================================
lrm_bank        PASS     setup +5.8 ps at SS, hold +3.0 ps at FF, clock-pin
                         slew 41.0 ps at TT
lrm_hub         PASS     setup +6.8 ps, hold +5.8 ps
lrm_bank_eco    PASS     setup +2.4 ps, hold +3.0 ps, 85 cells added, 0 moved
lrm_top         PASS     setup +23.5 ps, hold +3.9 ps, port-register skew
                         23.2 ps, 0 router violations
lrm_top_eco     PASS     the base top's layout with the B0 bank's views
=============== ======== =======================================================

Every level of both revisions is signed off. ``signoff run --release`` on
the same build: SIGNOFF PASS on all five configurations as well
(runs rel_lrm_bank_1_3, rel_lrm_hub_1_3, rel_lrm_bank_eco_1_3,
rel_lrm_top_1_3 and rel_lrm_top_eco_1_3).

Flat timing across the three levels passes setup at every corner in both
modes (+11.0 ps at SS) and misses hold at FF by 0.1 ps on one chip input
into a top register (``ret_tcam_engine_up`` into
``u_clock_control.link_pins_q[2]``). In the run the flat check and the
crossing comparison ran before the rule that writes the hand-off
constraints and failed on the missing file; their figures come from the
same checks run on the same build afterwards, and the Makefile now makes
the constraints first. The top's models read the return and release
outputs 13.0 and 11.7 ps later than flat timing at SS, and the crossing
comparison finds 116 partition pins at which the views read more than 5 ps kinder than flat timing. The base bank's merge endpoints stay 24.0 ps under
the 60 ps margin held for the B0 change. Each stands in the pending list
with its cause and attempts. Idle power is 10.0% of the sustained run for
both revisions, the release latency 9 cycles, the SLVT share 16.5% of the
chip, and the placed utilization 52.5% for the bank and 50.4% for the hub.

``make handoff`` on the same build collected the hand-off set of both
revisions (72 files and the manifest under ``build/handoff/``), the top's
abstract and Liberty models at SS, TT and FF among them, with every
level's sign-off report reading PASS.

Release 1.2
-----------

Release 1.2 is commit 36594f9 and the records after it. Its figures come
from one ``make signoff SIGNOFF_RECORD=--record`` on a clean clone of that
commit with an empty build folder (run ``release_1_2``, record
``runs/release_1_2.rst``), which built every level of both revisions from
the RTL to GDS and views, ran ``signoff run`` on the five configurations,
recorded their figures in ``runs/signoff.csv`` and ran the project's own
checks with their bad inputs. It took 4 h 16 min on 15 cores. Commits after
36594f9 change only records, documents and the pending list, so ``make
signoff`` on any of them rebuilds the same databases.

=============== ======== =======================================================
Configuration   Verdict  Figures (run release_1_2)
=============== ======== =======================================================
lrm_bank        PASS     setup +5.8 ps at SS, hold +3.5 ps at FF
lrm_hub         PASS     setup +4.4 ps, hold +6.8 ps
lrm_bank_eco    PASS     setup +6.4 ps, hold +3.9 ps
lrm_top         PASS     setup +23.7 ps, hold +2.3 ps, 0 router violations,
                         0 DRC markers
lrm_top_eco     PASS     the base top's layout with the B0 bank's views
=============== ======== =======================================================

Every level of both revisions is signed off. ``signoff run --release`` on
the same build gave SIGNOFF PASS on all five configurations as well (runs
rel_lrm_bank, rel_lrm_hub, rel_lrm_bank_eco, rel_lrm_top and
rel_lrm_top_eco).

Two items stay open outside the sign-off command. The project's own flat
timing check misses setup by 34.3 ps at SS on chip return inputs into the
hub and hold by 1.5 ps at FF at one top register, in the functional mode;
its shift mode passes at every corner. The base bank keeps 9 merge endpoints under
the 60 ps margin held for the B0 change, by up to 24.3 ps, and the B0 bank
closed without it. Both stand in the pending list below with their causes
and attempts. Idle power is 10.0% of the sustained run for the base and
9.9% for B0, the release latency 9 cycles, the SLVT share 17.0% of the
chip, and the placed utilization 52.5% for the bank and 50.4% for the hub.

``make handoff`` on the same build collected the hand-off set of both
revisions (64 files and the manifest under ``build/handoff/``), with every
level's sign-off report reading PASS.

Contents are as for release 1.0 below, with the B0 change at 84 cells
added and 5 swapped, none moved (89 of 300).

Release candidate 1.1
---------------------

The tree after release 1.0 was built once more from a clean checkout of
commit bec7119 with an empty build folder: ``make signoff
SIGNOFF_RECORD=--record``, both revisions, run ``release_1_1`` (record
``runs/release_1_1.rst``). It was not released, since its tops were not
signed off:

=============== ======== =======================================================
Configuration   Verdict  Not passed in release_1_1
=============== ======== =======================================================
lrm_bank        PASS
lrm_hub         PASS
lrm_bank_eco    PASS
lrm_top         FAIL     routing, 13 router violations left by the top's repair
                         stage at the hub's south-west corner; electrical failed
                         only on the pending row of a slew pin that is met in
                         this build (the row is gone since)
lrm_top_eco     FAIL     the same
=============== ======== =======================================================

Own checks: flat timing fails in the functional mode (setup -93.6 ps at
SS into the hub's ``ret_tcam_*`` return registers, hold -5.7 ps at FF from
bank 0 into the top) and passes in the shift mode; the reset X check on
the RTL does not compile under Icarus, and passes on the placed netlists.
Idle power is 9.9% of the sustained run for both revisions, the release
latency 9 cycles, the SLVT share 16.9% of the chip, and the placed
utilization 52.5% for the bank and 50.5% for the hub. Every open item
stands in ``signoff/pending``, below. ``make handoff`` and ``signoff run
--release`` were not run on this build.

Release 1.0
-----------

Release 1.0 holds both revisions of Tuamotu-LRM, the base revision and the
B0 stepping, built from one tree. The base keeps first-write-wins on every
equal-priority tie. In B0 a return from the TCAM-replacement port wins such
a tie, as a metal-and-cell change on the routed base bank (see the B0
change note). The release is not signed off. No configuration reaches
SIGNOFF PASS: the bank, the hub and the B0 bank are OPEN, with every miss
on the pending list, and both tops FAIL in the release run.

Commit and build
----------------

The release is the tree that was tagged ``release-1.0`` where it was
made; this repository holds no tags, so the release is named here by its
run's commit. Its figures come from one
``make signoff SIGNOFF_RECORD=--record`` on a clean checkout of commit
a9f0c8b (run ``release_1_0``), which built every level of both revisions
from the RTL to GDS and views, ran ``signoff run`` on the five
configurations, recorded their figures in ``runs/signoff.csv`` and ran the
project's own checks with their bad inputs. It took 2 h 50 min on 15
cores, with the partitions on 4 threads each and the top on 8. The run
and its steps are recorded in ``runs/release_1_0.rst``.

The tagged tree differs from a9f0c8b in three things that touch a check,
each rerun on the release build:

* The scan-chain-end crossing of both tops takes any AHB register that
  reaches ``scan_out[23]`` (run lrm_top_crossings, which passes).
* The B0 idle-power check uses the bench of the patched tree (run
  idle_power_b0, which passes).
* The pending list carries the run's figures, drops the top's DRC row and
  adds the B0 top's rows.

Everything else after a9f0c8b is documentation and run records, so
``make signoff`` on the tag rebuilds the same databases.

Contents
--------

==================== ========================================================
Item                 Release 1.0
==================== ========================================================
RTL                  ``rtl/``, frozen at 21be8a5; B0 as ``eco/b0_tcam_tie.patch``
Levels               ``lrm_bank`` (placed four times), ``lrm_hub``, ``lrm_top``
Revisions            base, B0 (bank changed, hub and top frozen)
Hand-off views       GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per
                     corner, functional and shift SDC and the sign-off
                     report, per level and revision (``make handoff``)
Integration notes    Tuamotu-LRM integration notes
B0 change            B0 change note, 61 cells added and none moved against
                     the limit of 300
==================== ========================================================

Verdicts
--------

=============== ======== =======================================================
Configuration   Verdict  Not passed in release_1_0
=============== ======== =======================================================
lrm_bank        OPEN     clock-pin slew 70.9 ps at TT on 4 pins
lrm_hub         OPEN     setup -150.6 ps, hold -12.9 ps, port skew 59.8 ps,
                         316 slew pins
lrm_bank_eco    OPEN     setup -48.7 ps, hold -1.0 ps, the base's clock slew
lrm_top         FAIL     crossings and drc (both mended since, see above);
                         setup -71.6 ps, hold -2.9 ps, 4 slew pins, 1 router
                         violation, the levels below it
lrm_top_eco     FAIL     crossings (mended); the base top's setup, hold, slew
                         and routing, then without pending rows; the levels
                         below it
=============== ======== =======================================================

The own checks pass except flat timing in the functional mode (setup
-150.6 ps at SS, hold -16.0 ps at FF across a partition edge). Idle power
is 9.6% of the sustained run for both revisions, the release latency 9
cycles, the SLVT share 15.2% of the chip, and the placed utilization
52.5% for the bank and 50.2% for the hub. ``signoff run --release`` was not
run, since no configuration passes.

Open items
----------

Every check that fails stands in the pending list with its figure, its
cause and the attempts made on it. The list below is the tree's present
one. Since release 1.0 the rows of the bank, the hub and the B0 bank have
gone, since they pass whole sign-off runs, and so have the tops' slew rows
(met in run release_1_1) and their routing and DRC rows and the reset X
row (met in run release_1_2). Two rows of the project's own terms stand:
flat timing, and the B0 merge margin on the base bank:

.. literalinclude:: ../signoff/pending
   :language: none

The list as it stands after run ``release_1_2``: the rows of the tops'
routing and DRC and of the reset X check on the RTL are gone, since each
passes in that run, and the B0 merge margin has a row of its own.

Rebuilding
----------

On a machine with the tools that the README names::

    git clone <repository> lrm && cd lrm
    git checkout 36594f9                  # release 1.2's run
    ln -s /var/cache/lrm-build build      # any empty folder
    make signoff                          # 4 h 16 min on 15 cores in release_1_2
    make handoff                          # the hand-off set in build/handoff/

The builds repeat at the pinned thread counts: the bank and hub of
release_1_0 equal the earlier builds from the same scripts in every
recorded figure.
