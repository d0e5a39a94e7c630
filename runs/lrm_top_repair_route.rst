Top: the repair stage's route, and the nets that went round bank 1
==================================================================

In run release_1_1 the top's own detailed route was clean, but its repair
stage on the routed database left 13 router violations at the hub's
south-west corner and one V5 marker, so both tops failed routing and DRC.
Flat timing also missed setup by 93.6 ps at SS on the chip's return inputs
``ret_tcam_*`` into the hub, and hold by 5.7 ps at FF from bank 0's
``busy`` into the top's ``u_clock_control.hub_cg_en``. This record takes
both to their causes. Every trial ran on copies of the release_1_1 build
(commit bec7119), on 8 threads unless noted; the runs are in
``runs/runs.csv``.

The repair stage's route
------------------------

Cause. The stage's router found 684 markers after its first pass in
release_1_1 (``repair_route_drc.rpt``). 631 of them lie on the 98 clock
nets of the tree's double-spacing rule, against the supply rails on M1 and
M2, where the flow's own route had tapered the pin segments to the LEF's
spacing: read back from the database, the router holds those tapers to the
rule again. Only about 50 markers came from the change. Since every pass
then visits all of those regions (15 minutes a pass on 4 threads), the
stage ran only three passes and, after each, took the wires off every net
in a marker that touched one of its own nets: 428 routed neighbours in the
second round, 17 in the third. The violations it left lay where those
rounds had routed the corner's nets again.

Fix (``flow/lrm_top/repair_route.tcl``):

* The double-spacing rule is taken off the routed clock nets before the
  route. Their wires stay as they are; sign-off holds every net to the
  LEF's spacing.
* The router then runs its own passes, up to 20, which rip up only the
  nets around each marker; after the first pass a pass visits only the
  regions that hold markers.
* A pin without an access point (DRT-1231) takes the wires off the signal
  nets of that pin's cell only, and the route runs again.
* Markers that the passes leave are taken once more with the wires of all
  their nets removed, clock nets among them.
* The stage runs on 8 threads instead of 4.

Trials on the release_1_1 routed top:

======================= ============================================ ===========
Run                     Change                                       Markers left
======================= ============================================ ===========
release_1_1             three passes, rounds on whole nets           684 (13 at sign-off)
top_repair_route_a      rule off the clock nets (stopped after its   242 after the first
                        first pass)                                  pass
top_repair_route_c      and the crossing nets below, in the repair   27
                        stage; DRT-1231 took every net within 2 um
                        of the pin's cell (880 nets)
top_repair_route_d      rule off, 20 passes, DRT-1231 on the cell    1
                        alone, hold margins below
top_repair_route_e      and the markers' nets taken once more,       1
                        clock nets among them
top_repair_route_f      and a free site each side of each new cell   2
                        in the repair's legalization
top_repair_route_g      and the new cells in the markers moved two   2
                        rows before the last route
top_repair_route_h      and their new sites held while the           2
                        legalizer runs
======================= ============================================ ===========

In top_repair_route_d the first pass read 248 markers, the second 8 and the
third 6, and one short stood through the other 17 passes: a delay cell put
in ahead of ``u_clock_control.hub_cg_en`` at (146.9, 93.0) um stood in the
M2 wire of the clock leaf ``clknet_4_3__leaf_clk_regs``, which kept its
wire. The stage took 16 minutes. Routing both nets again from scratch left
the same short at the same place (top_repair_route_e), and so did a free
site each side of every new cell, which put that delay cell at
(146.66, 92.88) um, 0.2 um from its first site (top_repair_route_f, with a
second short between another delay cell and ``scan_in[9]``). The short
lies under the clock leaf's pin of ``u_reset.partition_rst_n[4]`` in the
row above. Moving the cells two rows did nothing in top_repair_route_g:
the legalizer took each back to the site that it had just left, the
nearest free one. With the new sites held while the legalizer ran
(top_repair_route_h), the cells stood where they were put, and the same two
shorts came back at the same boxes: (146.839, 92.916) um between
``clknet_4_3__leaf_clk_regs`` and ``repair_hold_net6039``, and one between
``scan_in[9]`` and ``repair_hold_net6014``. The shorts did not follow the
cells, and their cause was not found on this build. The moves of
top_repair_route_g and top_repair_route_h are not kept.

Flat hold
---------

Flat timing reads hold below the top's reading on the views on two kinds
of path (release_1_1, FF): from a partition's register into a top register
(bank 0's ``busy`` into ``hub_cg_en``, -5.7 ps flat, over +9.8 ps at the
top), and from a chip input into a top register (``adm_valid`` into
``u_encoder.admitted``, -0.4 ps flat, about +2 ps at the top, because flat
timing takes its input delays from the mean clock arrival of all the
levels' registers). The repair stage (``flow/lrm_top/repair.tcl``) now
holds a top register's endpoint to 20 ps of hold slack on a path from a
partition and to 8 ps on a path from a chip input, against 2 ps elsewhere.
On the release_1_1 top this put in 26 delay cells instead of 20.

The nets that went round bank 1
-------------------------------

Cause. The chip's return inputs enter at the north edge above bank 1, and
their port buffers drive the hub's pins 73 um straight below, across the
bank. Over a partition only M7 is free, and the global router gives M7
there a few tracks a cell. In release_1_1 it sent 72 such nets round the
bank's west edge and down the gap between banks 0 and 1, largely on M2 and
M3: ``ret_tcam_tag[1]`` ran 151.4 um for a distance of 73.1 um, which took
85 ps with a 261 ps edge at the hub's pin, where the hub's first cell then
took 90 ps instead of 30 ps. The hub's own run meets that path with
+33.2 ps at its 650 ps budget; flat, it missed by 93.6 ps.

Fix (``flow/lrm_top/crossing.tcl``, run from ``grt_post.tcl`` after the
flow's global route): each net with one partition pin as its load, its
driver within 5 um of the pin's column and at least 40 um away, whose
guides run more than 1.4 times that distance, gets new guides: M7 alone
along a column 13 global-route cells wide, and every layer from the pin's
up to M7 around each end, outside the partition. The flow's detailed route
then takes those nets with all the others.

A first form did this in the repair stage, on the routed database, with a
column three cells wide on every layer (top_repair_route_b: 18,167 markers
after the first pass, with shorts through the bank's obstruction; stopped)
and then on M7 alone (top_repair_route_c: 27 markers left, on M6 and M7
against the supply straps where the crossing nets meet the banks' edges).
That is why the guides are now set before the flow's own route, and wider.

The whole stage on a new top
----------------------------

The three fixes went in together (commit 09ad083): the crossing guides
before the flow's route, the repair route's rule, passes and rounds, and
the hold margins. Run ``signoff_s10a`` then ran ``make signoff`` at that
commit, with the release_1_1 bank and the so_hub_r1 hub found up to date,
so that only the top and the B0 top were built again. The top took
103 minutes. The crossing step put 80 nets into M7 columns, the flow's
detailed route was clean, and the repair stage read::

    setup -11.5 ps -> +14.9 ps, hold -4.5 ps -> +2.2 ps, 22 delay cells
    38 nets routed again, 0 markers after its second route

The two shorts of the release_1_1 copies did not appear on this layout.
Sign-off of that top passed every check that it reported before the
machine was shut down, and failed routing only because the pending row
still stood ("remove the row"); its DRC, the flat timing check and the
recorded figures were lost with the run. The pending rows of routing and
DRC were taken out, and the whole tree was built again from a clean
checkout in run ``release_1_2`` (record ``release_1_2``), whose figures
stand in the README.

Not run or not met
------------------

* The cause of the two shorts that stood on the release_1_1 copies was not
  found; they did not come back on the new top, which is a different
  layout, not a proof that they cannot.
* The repair stage's slew step skipped a chip output in signoff_s10a
  (``scan_out[18]``, 333 ps at the west edge by the stage's own reading,
  against its target of 300 ps). Sign-off's electrical check of that top
  passed; why the two readings differ was not looked into. The stage now
  finds a chip output's port buffer through the database (commit 36594f9);
  on a copy of the signoff_s10a top that left 0 pins over 300 ps.
