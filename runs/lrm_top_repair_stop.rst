Top: the repair route stops on markers and shorts
=================================================

The top's repair stage ends with a route of its own on the routed
database (``flow/lrm_top/repair_route.tcl``, rule ``6_1_fill.odb`` in
``flow/top.mk``), and its database becomes the fill step's. Two shorts
that this route left on copies of the release_1_1 top had no found cause
(record ``lrm_top_repair_route``). This record reads whether the stage
stops the build when its route leaves a short or a marker, and makes it
stop.

What the stage did
------------------

We read the make rule and the script of commit 25fcfff:

* The rule runs the script through the flow's ``run`` target, whose shell
  has ``pipefail``, so a Tcl error in the script fails the rule. The rule
  then only greps the ``ECO:`` lines and copies the database.
* The script ran the router's passes, and once more with the wires of the
  markers' nets removed. After that second route it left its loop on any
  count of markers, without an error, and wrote ``5_5_repair.odb``.
* The route after antenna repair wrote its own report
  (``repair_route_drc_antenna.rpt``), which nothing read.
* The only stop was ``design_is_routed``, for an open net.

So a short or any other marker left after the second route, or after the
antenna route, went into the final database, and the build went on. The
router's count after the second route was printed (``ECO: N router
markers after route 2``) but judged by nobody.

Fix
---

* Markers left after the second route stop the stage with an error that
  names the report. So do markers left after the antenna route.
* Once the fill is placed, the router's own check (``drt::check_drc``)
  runs over the whole finished database, and any short or cut short in
  it stops the stage, whichever step drew it. The check also reports
  other rules: on the finished top of release_1_2, whose route reported
  no marker and which sign-off's DRC passed, it read 206 of them (144
  end-of-line keep-outs, 37 metal spacings, 11 end-of-line spacings,
  9 corner spacings, 5 minimum widths) and no short. Those are counted in
  the stage's ``ECO:`` line and left to sign-off.
* The check takes about 3 minutes on 2 threads.

On the new top of run top_places_c (record ``lrm_top_tree_places``) the
stage read::

    ECO: 27 nets to route again
    ECO: 0 router markers after route 2
    ECO: 0 shorts and 235 other markers in the check of the finished database

Bad input
---------

``make top-repair-short-case`` draws shorts into a copy of the finished
repair database (``tests/cases/repair_route_short.tcl`` copies the wire
of a register's data input into another routed signal net) and takes it
through the stage again with an empty net list, so that only the checks
run. The stage must fail. On the release_1_2 database
(``TOP_SHORT_BASE`` set to it, 1 thread, run ``top_repair_short_case``)::

    Short: the wire of u_ahb.default_q\[0\] copied into _00000_, 41 shapes
    ECO: 16 shorts and 253 other markers in the check of the finished database
    Error: repair_route.tcl, 237 16 shorts in the finished database (repair_route_check.rpt)
    top-repair-short-case: the stage stopped on the short

That run counted only the markers typed ``Short``; the report also held 9
``Cut Short`` markers, which the check now counts as shorts too. On
top_places_c's own finished database (``make top-repair-short-case``, the
target's default input)::

    ECO: 21 shorts and 267 other markers in the check of the finished database
    top-repair-short-case: the stage stopped on the short

Two first forms of the bad input drew a strip of the ground net over the
register's input pin, on M1 and then on M2. The router's check read no
short in either (206 markers, as on the clean database), so it does not
judge shorts against drawn supply shapes; sign-off's DRC does.

Hold and delay cells after the tree
-----------------------------------

From the logs of the release_1_2 top (``/var/cache/lrm-rel/lrm_top/logs``):

=============================================== ============== ===========
Step                                            Log            Cells
=============================================== ============== ===========
Clock tree stage, hold repair in the hook       4_1_cts.log    2,347
Global route stage, the flow's hold repair      5_1_grt.log    626
Global route stage, hold after the slew step    5_1_grt.log    6
Repair stage, delay cells                       5_4_repair.log 22
Total                                                          3,001
=============================================== ============== ===========

The first three are the resizer's hold buffers (RSZ-0032), the last the
repair stage's BUFx2 delay cells (``ECO: 22 delay cells for hold``). On
top_places_c the same steps put in 1,612, 71, 0 and 13, 1,696 in all.

Not run or not checked
----------------------

* The marker stop after the second route and after the antenna route was
  not seen to fire on a bad input: that needs a marker the router cannot
  clear in 20 passes, and a full route of the stage, about 25 minutes on
  4 threads. Its code is the same count that the stage printed before.
* The cause of the two shorts on the release_1_1 copies was not looked for
  again. With the checks above, a repeat stops the build at the stage.
