Every level with spares in one build
====================================

We built the tree with spare cells at every level in one build folder
(run ``int_spares``): the bank and the hub from synthesis with
``make bank-final bank-views`` and ``make hub-final hub-views``, then
``make signoff`` of commit 1931645 on them, at 4 threads a partition and 8
for the top. The hub was built on commit 8f86053, whose flow differs from
1931645 only in the repair route script, and its repair stage ran again
inside ``make signoff`` (below). The B1 hub of run ``hub_b1_a`` was made on
the first hub of this build (record ``lrm_hub_b1``).

Hub slew
--------

``so_hub_spares`` had failed on two select inputs of a repair buffer's
148 um net, 0.6 ps over the 320 ps limit at SS. The hub's repair stage now
reads every pin against 95% of the limit with the flow's extraction, takes
the drivers of pins over it to SLVT and then, if still over, to the next
drive (``flow/lrm_hub/repair.tcl``)::

    ECO: 1 slew drivers to SLVT, 4 pins over 304 ps left
    ECO: 1 slew drivers to a larger drive, 0 pins over 304 ps left
    Repaired: setup 2.3 ps (5 ends under the margin), hold 4.8 ps

Sign-off of that hub (run ``so_hub_int``) passed every check, 27 with the
record: setup +1.9 ps at SS, hold +2.0 ps, port-register skew 42.1 ps,
clock-pin slew 26.7 ps, 21,178 placed cells. Of the eight mutants that the
run lists, one is now caught by the ``quarantine`` run and the others are
listed with their reasons in the verification notes (record
``b1_bench_mutants``).

The bank's route with spares
----------------------------

The bank's leaf stage splits two long clock leaves and routes six nets
again. On the bank with spares its route stopped twice at DRT-1231, a pin
without an access point, on a scoreboard flop's D pin and a release flop's
SE pin, both among the BUFx24 buffers that stand beside the clock gates
around x = 120 to 130 um. Each time the script took the wires off every net
within 2 um of the pin's cell (181, then 264 nets), and the third round
stood at 1,021 violations from its fifth pass to its tenth, most of them
shorts and end-of-line keep-outs on M2 to M5 in that area. The fourth round
began at 7,140.

Lifting the ten-pass cap did not help on its own: the third round still
ended at 1,021 after its tenth pass. Taking the wires off every signal net
and routing them again with the whole schedule, as the base route does, went
from 14,970 violations to none in eight passes (about 35 minutes). The
repair stage then took 357 cells to SLVT and read +6.1 ps at SS by the flow's
extraction.

The first form of that fix routed everything again as soon as the first
round failed. The hub's repair route also fails its first round on DRT-1231
(``g_buffer[1].u_buffer.entries[248]`` and ``entries[4]``, SE pins), and
a full route after the repair stage's swaps left the hub at -15.3 ps at SS
by the flow's extraction, since the swaps had been chosen on the old wires.
The hub of the first build, whose rounds worked only round the failing
pins, signed off at +1.9 ps.

A second form routed everything again only after three failed rounds
(run ``v2_partitions``). The hub closed in its third round and its final
DEF is the same file as the first hub's. The bank's fourth round, a full
route with the whole schedule, went from 16,466 violations to 1,021 and
stayed there for the remaining 60 passes: its third round had routed the
split leaves among the pins round the clock gates, and clock nets keep their
wires. The script now takes a limit from ``REPAIR_ROUTE_FULL_ROUND``
(``flow/lrm_bank/repair_route.tcl``): the leaf stage, which comes before
the repair stage, routes everything again after its first round, and the
full route takes the stage's own nets, clock nets among them, as well. The
repair stages keep three rounds round the pins. Both paths are the ones
that closed above, the bank's in int_spares and the hub's in v2_partitions,
but the script in this form has not run end to end.

Results
-------

========================== =============== =============== ===============
Figure                     Bank            B0 bank         Hub
========================== =============== =============== ===============
Sign-off run               lrm_bank        lrm_bank_eco    so_hub_int
Checks passed              27              29              27
Failed                     record          record          none
Setup at SS                +1.3 ps         +1.3 ps         +1.9 ps
Hold                       +2.8 ps         +2.8 ps         +2.0 ps
Clock-pin slew             43.4 ps         43.4 ps         26.7 ps
Port-register skew         38.6 ps         38.6 ps         42.1 ps
Placed cells               22,754          22,834          21,178
Spares, flow report        470             470             380
========================== =============== =============== ===============

The bank's and the B0 bank's ``record`` checks fail on cell area (3,326.8
against 3,242.8 um2 recorded for release 1.3) and wire length (249,130
against 241,030 um), which the spares and their clusters' wires add. Those
figures are the release 1.3 base's and the next recorded release sets new
ones. The B0 change on the new base adds 80 cells and moves none (the goal
is at most 300), and routes 139 nets again.

The top was placed with its spares in this build: ten grid and five dense
clusters, 200 spares and 50 ties beside 9,144 other cells, every rule of the
spare check met on the placed database.
Its routed database read -20.4 ps setup at SS in its repair stage, and
+12.9 ps setup and +2.8 ps hold after it (13 cells to SLVT, 3 and 1 to a
larger drive, 9 delay cells), against +22.4 ps in release_1_3. It was built
on the hub of the full-route form and was in its repair route at the time
of this record, so neither its sign-off nor the B0 top's ran.

Not run or not met
------------------

* The bank's setup margin at sign-off fell from +5.8 ps (release_1_3) to
  +1.3 ps, and the hub's from +6.8 to +1.9 ps.
* The hub of ``make signoff`` in this build is the full-route form above,
  and its sign-off was stopped. The top of this build was built on it.
* The route script's last form has not built a bank. The bank's figures
  above are from the int_spares form, whose leaf route took the same path.
* The B1 hub was made again from the merged tree on the hub of
  v2_partitions, and had not finished at the time of this record.
* The B1 top, flat timing, idle power and the hand-off with three
  revisions were not run in this build.
