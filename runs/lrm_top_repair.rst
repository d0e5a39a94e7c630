Top: repair stage on the routed database
========================================

The release top (run release_1_0) missed setup by 71.6 ps at SS on its
west record multiplexer, hold by 2.9 ps at FF in the encoder, had 4 pins
over the 320 ps slew limit and 1 router violation. Setup repair inside the
global-route hook had been undone by the incremental reroute of the long
record nets (top_setup_hook_grt). We added a stage between the routed
database and the final step, so that ``make top-gds`` runs it, and ran it
on a copy of the release build (runs top_repair_a, top_repair_b and
so_top_repair).

The stage
---------

It has three sessions, each at its own 4 threads
(``TOP_REPAIR_NUM_CORES``), and finds everything from the timing, slew and
router reports, so it serves a top built on new partition views.

* ``repair_extract.tcl`` extracts ``5_route.odb`` with the flow's rules
  and writes only the SPEF.
* ``repair.tcl`` reads the routed database, that SPEF for each corner and
  the flow's constraints. Cells on paths under 10 ps of setup slack change
  to SLVT, unless their output has less than 10 ps of hold slack at FF. On
  each path that still fails, the cell with the largest output delay takes
  the next drive, and a sizing round that lowers the worst slack is undone.
  The driver of each cell pin over 300 ps of slew changes to SLVT or a
  larger drive. A BUFx2 at RVT goes in ahead of each hold endpoint under
  2 ps that keeps 30 ps of setup. Only resized and new cells move in
  legalization, and only their signal nets and those of the routed
  database's own router violations lose their wires. The repair changes no
  clock net or tree cell.
* ``repair_route.tcl`` gives guides to the nets without wires, clears the
  guides of the routed nets and runs the router's first three passes,
  which route only the nets without wires. Violations on those nets would
  be taken again for up to two more rounds. Fill and supplies follow, and
  the result replaces the fill step's database (``6_1_fill.odb``), since
  the flow's fill step only copies the routed database on this platform.
  The stock finishing steps then run.

What the repair did
-------------------

From ``5_4_repair.log`` (flow extraction and constraints)::

    Routed: setup -71.6 ps (34 ends under the margin), hold -2.9 ps (4 ends under the margin), 9 pins over 300 ps
    Vt round 1, 55 cells: setup -22.1 ps (7 ends under the margin), ...
    Size round 3, 4 cells: setup 1.9 ps (3 ends under the margin), ...
    Size round 4, 3 cells undone: setup 1.9 ps (3 ends under the margin), ...
    ECO: 55 cells to SLVT for setup
    ECO: 7 cells to a larger drive for setup
    ECO: 5 cells to SLVT and 0 to a larger drive for slew
    ECO: 4 delay cells for hold
    Repaired: setup 1.9 ps (3 ends under the margin), hold 2.2 ps (0 ends under the margin), 1 pins over 300 ps
    ECO: 11 cells moved or new, 23 nets to route again (1 from router violations)

Before the repair the flow read exactly sign-off's -71.6 ps. The Vt swaps
alone took the record multiplexer from -71.6 to -22.1 ps without a wire
change, and from there the return ports set the worst slack. Sizing took
the BUFx2 port buffers of ``ret_lpm_*`` and ``ret_tcam_*``, each of which
drives a long M7 wire over bank 0 or bank 1 to the hub. A fourth sizing
round loaded the port's own driver more than it gained and was undone, so
setup stops at +1.9 ps on ``u_hub/ret_lpm_valid``, short of the 10 ps
margin.

The corner violation
--------------------

The release route's one violation is M2 spacing between net ``_03813_`` and
the hub's obstruction at x = 122.243 to 122.256 um, y = 76.014 um. The net
runs from an AND2x2 of the record multiplexer below the hub's south-west
corner (x = 131.3, y = 69.9 um) to an AO21x1 west of the hub (x = 120.7,
y = 82.4 um). It climbs on the last vertical M3 track west of the hub,
x = 122.229 um, which lies 27 nm from the hub's edge at 122.256 um, and
turns west on M2 at y = 76.023 um. The M3 wire keeps its 18 nm spacing,
but the via's M2 enclosure reaches 14 nm to each side and ends 13 nm from
the hub's M2 obstruction, which covers the whole outline. That track can
carry M3 past the hub but no via to M2. The stage routes the net afresh
with the changed nets. It now runs round the corner further south, down to
y = 61.7 um, and sign-off finds no violation on it.

Router attempts
---------------

Two routing sessions failed before this one:

* top_repair_a (commit 4bfe25c). The repair session extracted the database
  itself and then wrote it. Extraction reorders the wires of every net,
  and 15,295 of the 15,321 routed nets differed from ``5_route.odb``. The
  router also laid new wires along the flow's old guides of every net
  (58,873 vertical and 45,747 horizontal wires in track assignment)::

      Error: net6758 21 pin not visited #guides = 205
      Error: checkConnectivity break, net _00000_
          Completing 100% with 643244 violations.

  It then crashed (exit 139). Extraction now writes only the SPEF in a
  session of its own, after which no untouched net's wire differed, and
  routed nets lose their guides ahead of the router (98 and 78 wires in
  track assignment).
* top_repair_b (commit 4ec5990). The first pass read 275 markers, the
  second 230, and the third and the eight after it 229. All 229 are metal spacing
  between untouched nets and the supply straps, mostly clock root nets
  (``clknet_0_hclk``, ``delaynet_23_clk``) against VDD or VSS, and none
  involves a net that the stage routed. The flow's own route reported none
  of them. The stage then took 30 untouched signal nets again in a second
  round, which would have taken another 45 minutes, and we stopped it.
  Further rounds now take only the stage's own nets.

The router's first two passes take about 13 minutes each at 4 threads
however few nets change, because they visit every region of the top, and
each later pass about 4 minutes.

Results
-------

Sign-off of the repaired top (``signoff run signoff/lrm_top.toml -j 4
--only timing,electrical,routing --out build/so_top_repair``, run
so_top_repair, 3 minutes)::

    FAIL  electrical   13 of 14 items passed, 90 s
            fail pending/*: nothing fails under the pending row lrm_top:electrical: remove the row
    FAIL  slack        30 of 31 items passed, 91 s
            fail pending/*: nothing fails under the pending row lrm_top:slack: remove the row
    FAIL  routing      6 of 7 items passed, 116 s
            fail pending/*: nothing fails under the pending row lrm_top:routing: remove the row
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  parasitics, corners, clocks, constrained, exceptions, sdc

Each of the three checks fails only on its pending row, under which
nothing fails any more.

==================================== ==================== ====================
Top, sign-off                        release_1_0          so_top_repair
==================================== ==================== ====================
Setup at SS, func                    -71.6 ps (19 ends,   +13.5 ps
                                     -519.2 ps in all)
Worst setup endpoint                 u_hub/west_rec_data  u_hub/ret_lpm_upd1_
                                     [297]                data[0]
Setup at TT / FF, func               +89.5 / +145.4 ps    +110.7 / +158.2 ps
Setup at SS, shift                   +161.4 ps            +161.4 ps
Hold at FF, both modes               -2.9 ps (2 ends)     +2.2 ps
Hold at SS / TT                      +20.2 / +10.9 ps     +20.2 / +10.9 ps
Pins over the 320 ps slew limit      4 (334.7 ps)         0 (306.4 ps worst)
Router violations, sign-off          1                    0
Open signal nets                     0                    0
Wire length                          247,531 um           247,179 um
Clock skew, port skew at SS          129.0, 78.2 ps       129.0, 78.2 ps
Clock-pin slew at TT                 47.7 ps              47.7 ps
==================================== ==================== ====================

The netlist differs from the release in 63 cells and 4 new ones: 56 Vt
swaps, 7 port buffers sized up (for example ``input428`` from BUFx3 at LVT
to BUFx8 at SLVT) and the 4 BUFx2 delay cells. Setup now ends on the
return ports, where the worst is 13.5 ps against the repair's own 1.9 ps
estimate.

The clock nets keep their geometry, but the router rewrote the wires of
100 of the 398 clock nets on writing back, those behind the inferred gates
(``_05534_``, ``clknet_0__05534_``). Every point, layer and via is
the same, and only the TAPER mark of their pin segments is gone (840 such
segments in the release DEF, 225 now). The non-default rule of those nets
has the default widths and double spacing, so the layout is unchanged.
Sign-off holds such nets to the LEF's spacing, but a later router run on
this database will read those segments at double spacing, as this one
read the 229 markers above.

Not done or unchecked
---------------------

* Only timing (with electrical) and routing were run on the repaired top.
  DRC, LVS, IR, power, equivalence, gate-level runs, crossings, the record
  check and the own checks (flat timing, scan shift, clock tree) were not
  run, and the B0 top was not built on it.
* The stage ran on a copy of the release build with the final step at 4
  threads (``TOP_NUM_CORES=4``), not the flow's 8. The final step's
  extraction and GDS merge do not depend on it, but that was not compared.
* The 10 ps setup margin was not reached on the return ports (+1.9 ps by
  the repair's estimate, +13.5 ps at sign-off), and no buffering was tried
  on their long wires over the banks.
* The cause of the corner violation (a via on the last M3 track 27 nm
  from a partition edge) is left in the floorplan. The next top built on
  new views can meet it again wherever a via lands on that track, and the
  stage then routes that net again. Placing the partitions so that their
  edges sit at least 32 nm from the nearest M3 track would remove it.
* The routing rounds after the first were not exercised, because the
  first round left no violation on the stage's own nets.
* After the run the routing script was reindented and its comments and
  those of ``flow/top.mk`` edited (commit 40b3f67), with no change in
  behaviour. That version was not run.

Pending rows
------------

Nothing fails any more under these three rows, so we propose to remove
them::

    lrm_top:slack
    lrm_top:electrical
    lrm_top:routing

The ``lrm_top_eco`` rows for slack, electrical and routing read the base
top's layout and should follow once the B0 top's own run confirms them on
the repaired database.
