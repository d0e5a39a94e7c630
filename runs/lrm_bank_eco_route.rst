Bank B0 change: routing the patch
=================================

The 39 cells of the patch (``runs/lrm_bank_eco_netlist.rst``) were placed in
the routed bank with every other cell locked and routed by
``eco/eco_route.tcl``. Legalization moved them 0.5 um on average, with one
free site kept on each side. Routing did not close: the best database has
293 detailed-route violations, all in the band below the result memories.

Incremental global routing gave no guides
-----------------------------------------

``global_route -start_incremental`` in a session that reads the routed
database holds no global routing of its own, so ``-end_incremental`` routed
nothing and printed nothing. The detailed router took the 36 touched nets
without guides and stopped at the same 143 violations in three runs, however
many nets were ripped up around them::

    [INFO DRT-0199]   Number of violations = 143.
    ...
    ECO: round 2 leaves 106 nets in violations, routing them again

A plain ``global_route`` after the flow's layer settings routes only the nets
without wires (``Routed nets: 75``), and gives the guides that were missing.

A pin without an access point
-----------------------------

Every run stopped once with::

    [ERROR DRT-1231] Pin u_scoreboard.scoreboard_field_valid\[228\]$_SDFFCE_PP0P_/SE does not have access point

The flop stands 30 um from the nearest new cell, and its scan enable net was
not touched. The script catches the error, removes the wires of every net on
the flop and its neighbours within 2 um (443 nets), routes them globally
again and starts the router again, which then passes that pin.

Congestion below the result memories
------------------------------------

The remaining violations (shorts and end-of-line keep-outs on M2 to M5) lie
at x = 120 to 155 um, y = 5 to 20 um, under ``u_result0`` and ``u_result1``,
where the write-mask pins already crowd the channel. The new nets run from
the scoreboard's priority and valid reads (about x = 100 um) to the tie
gates and on to the four OR gates beside the mask buffer trees.

================================== ============ ============ ============
Try                                Violations   Nets ripped  Note
================================== ============ ============ ============
Incremental, 36 nets               143          36           no guides
Incremental, 3 um neighbourhood    2,809 (13 it.) 2,031      stopped
Incremental, rounds                143          36 + 549     no guides
Global route, centroid placement   173          36 + 567     stuck after 16 iterations
Global route, input placement,     293          36 + 624     best database (``5_route_violations.odb``)
two sites of padding
================================== ============ ============ ============

The last database was filled and finished as it is (``6_final.odb``), so
that sign-off could judge the rest of the change; it is not a routed result.

The corrected patch
-------------------

Sign-off then showed that the 39-cell patch is wrong for the write mask of
field 1 (``runs/lrm_bank_eco_netlist.rst`` and the B0 note). With the reuse
rule corrected the patch copies the valid and priority reads for the tie term
and has 211 cells. Its global routing of the 629 nets without wires stopped
on congestion in the same band::

    [INFO GRT-0014] Routed nets: 629
    [ERROR GRT-0116] Global routing finished with congestion.

So the corrected patch is not placed and routed, and ``6_0_netlist.odb`` of
the variant now holds it, while ``6_final.odb`` and ``6_final.gds`` are still
the 39-cell database that ``build/so_bank_eco`` judged.

Next
----

* Place the tie gates beside the scoreboard reads and let only the four
  ``tie_wins`` nets cross to the memories, or place the whole patch in the
  free rows above the scoreboard.
* Rip up the signal wires of the band under the memories (not the clock
  leaves) before the first router round, so that the router has room there,
  or route every signal net again from its guides, which took 20 minutes
  elsewhere and kept slack within a few picoseconds.
