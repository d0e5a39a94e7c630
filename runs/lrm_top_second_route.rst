Top: second route on the current partition views
=================================================

The top was built again from synthesis on the current bank and hub views,
with the fixes below, and routed in detail. Its first route
(``lrm_top_first_route``) and the first sign-off had left these misses:
hold -303 ps at SS on scan-in hops, 2,372 pins over the slew limit, 9
detailed-route violations and 29 M8 spacing markers at the hub's west
edge, 137 ps of clock-pin slew on 4 registers, and 5.19% of static drop.

Causes and fixes
----------------

* ``scan_en`` and ``test_mode`` were held at 0 by case analysis in the
  flow, so design repair never buffered them (61 ns of slew on 2,222 scan
  enables) and the shift paths got no hold repair. The flow now reads
  ``flow.sdc``, which leaves both free with a one-cycle bound from the pin
  and no hold check, as the partitions do. Sign-off's ``func`` mode still
  holds both at 0.
* The hub's west edge carries 309 M6 pins. At the plan's place (y =
  73.44 um) the hub's own tracks sat half an M6 pitch off the top's, so
  the detailed router met every one of them off the grid (DRT-0418) and
  left its shorts there. The floorplan now moves each partition by the
  least step that puts all its signal pins on the top's tracks, which for
  the hub is 0.096 um up. The router's warning is gone.
* The M8 guides were not at the hub at all. The global router's top layer
  is M8 at no capacity, and its guides for nets that leave the north M7
  ports reach M8 in the port's cell (92 guides). A hook after the global
  route moves them to M7, and the detailed router's range now ends at M7.
* The tree builder's clustering left a few registers far from their leaf
  buffer (``bc_entry[21]`` 120 um away). The clock hook moves any register
  over 40 um from its driver to the nearest leaf of the same tree.
* The scan ports that the RTL leaves open (``scan_in[20]`` to
  ``scan_in[23]``, ``scan_out[20]``) had no port buffer. The stitch now
  inserts one at the pin.
* Twenty outputs of the record mux ended at up to 365 ps of slew on the
  long wires into the hub's west edge, after timing repair at the global
  route. Design repair runs once more there with a 20% margin, then hold
  repair.
* The hub's enable register: the gates that feed only its D pin join its
  region beside the hub's clock pin, and its clock comes two buffers late,
  which moves about 50 ps from the path into the hub's ``cg_en`` to its D
  path. The rest of that D path is shared logic eight levels deep behind
  the hub's outputs.
* Supply grid: see ``lrm_top_bump_grid``.

Global route
------------

=============================  ===================  ==================
figure                         first views, GRT     this run, GRT
=============================  ===================  ==================
overflow                       0                    0
M8 guides                      85                   0 (92 moved)
setup, worst                   -91.8 ps             -240.8 ps (u_hub/cg_en)
setup, top-owned worst         hub_cg_en D          ret_em_valid -8.5 ps
hub enable D path              -4 ps (sign-off)     +3.2 ps
hold fast / slow               10.0 ps              9.5 / 13.5 ps
pins over the slew limit       2,372 (sign-off)     0
=============================  ===================  ==================

The worst setup path is ``u_hub/cg_en``, whose 530 ps of setup in the
hub's view is the hub's own enable logic; the hub's RTL change removes it.

Detailed route and sign-off
---------------------------

Detailed routing took 63 minutes on 4 threads and ended after its 17th
optimization iteration::

    [INFO DRT-0199]   Number of violations = 4529.     (first pass)
    [INFO DRT-0199]   Number of violations = 17.       (last pass)
    Total wire length on LAYER M8 = 0 um.

The router reported no pin off its grid. One violation is left at the
hub's west edge (an M2 spacing to the hub's obstruction at x = 143.4 um)
and 16 at its east edge (x = 346.2 to 346.4 um, y = 81 to 98 um): shorts
and spacing on M4 to M6 between the release wires and the hub's
obstruction or the VSS strap. The hub's east edge holds an M6 pin every
0.128 um with an M4 pin between each pair, all on the top's tracks now.

Sign-off (``signoff run signoff/lrm_top.toml --only
routing,slack,clocks,electrical,drc,lvs -j 4 --out build/so_top3_route``)::

    OPEN  slack       setup/func/SS: -0.21859 ns, hub_cg_en to u_hub/cg_en; 1 of 7246 endpoints miss
                      hold/func/SS: -0.32671 ns, bc_valid[3] to u_allocator.wait_count_q[8]/SI; 24 miss
                      setup/shift/SS: -0.20592 ns, rst_n to hub_cg_en/D; 12 miss
    OPEN  electrical  slew/func/SS: 1 pins over; worst place3298/A 0.3243 ns (at most 0.32)
    OPEN  clocks      slew/func/TT: 68.563 ps (at most 60), u_reset.partition_rst_n[1]; 2 of 2225 pins over
    OPEN  routing     17 rules markers at the hub's edges (above)
    FAIL  lvs         7 of 8 items passed; the eighth says the pending row lrm_top:lvs
                      has nothing left under it

Static drop on the rebuilt top, with the scratch configuration of
``lrm_top_bump_grid`` pointed at its database::

    PASS  ir  drop/VSS 1.8979 % (at most 2.5), 13.3 mV at u_bank1
              drop/VDD 1.8261 % (at most 2.5), 12.8 mV at u_bank3

===============================  ======================  ======================
figure                           first route             this run
===============================  ======================  ======================
router violations                9 (hub west edge)       17 (1 west, 16 east)
signal wire on M8                273 um, 331 nets        0
setup func SS, endpoints missed  10, worst -223.5 ps     1, u_hub/cg_en -218.6 ps
hub enable D path, SS            -4 ps                   +15.9 ps
hold func SS                     -303 ps, 22 endpoints   -327 ps, 24 endpoints
pins over the slew limit         2,372                   1 (324 ps)
clock-pin slew TT                137 ps, 4 pins          68.6 ps, 2 pins
static drop VSS / VDD            5.19% / 4.90%           1.90% / 1.83%
LVS                              7 shorts                clean
===============================  ======================  ======================

The hold misses are not the scan enable. All of them end at
``u_allocator.wait_count_q``, behind the clock gate ``_10854_``, whose
enable is tied high. OpenSTA passes no edge through such a gate, so the
flow leaves those 17 registers untimed, and the tree builder put twelve
delay buffers ahead of the gate, 330 ps after the registers that launch
into their scan inputs. Sign-off times them. Synthesis made that gate
for the wait counter with a constant enable, so the counter is now left
out of clock gating (``CLOCK_GATE_EXCLUDE`` in the top's configuration).
That change came after this run and was checked only through synthesis
(37 gates from 38, the counter on ``clk``).

The shift-mode setup miss on ``rst_n`` into the hub's enable register was
already there in the first sign-off (-212 ps).

Not checked
-----------

* The DRC check of the run above had not finished when this was written
  (log ``build/so_top3_route.log``).
* The partitions' views are the current ones, not those due next, and
  the top's timing rests on their Liberty, not on flat timing.
* The drop figures name the partitions' power in a scratch configuration
  (``macro_mw``), since no sign-off run of the partitions lies in this
  work area, so they are estimates.
* Antennas, equivalence, the bench and the record were not run.
