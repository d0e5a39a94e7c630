Hub: input buffers at the pins and repair on global routes
==========================================================

The hub's last routed database missed setup by 279 ps at SS, mostly on the
west record, whose input buffers stood beside the release registers at the
far end of the band. This run rebuilt the hub from synthesis on the new RTL
(the lane's ``occupied`` flag and the kept ``wake`` net) with the changes
below, and took it to detailed routing.

Changes
-------

* After global placement, every input buffer that is the only load of its
  port goes back to its pin, so that design repair buffers the long wire
  inward instead of leaving it to the top's driver (1317 buffers moved).
* The gate that joins ``cg_en`` to the wake terms is placed beside the root
  gate once that stands at the clock pin. Synthesis gives exactly one gate
  for the enable (``OR2x2`` of ``cg_en`` and ``wake``), and it now sits
  2.4 um from the root gate.
* Design repair works with a slew and a capacitance margin of 20%.
* The repair on global routes runs in a hook of the hub's own. The stock
  stage stopped with ``GRT-0116`` after setup repair, when the incremental
  route kept an overflow in the band (first try below). The hook lets the
  detailed router take the remaining overflow, keeps the repeaters during
  setup repair and runs design repair once more at the end.

Tries at global routing
-----------------------

The tree came out the same in every try: -2.0 ps in func.sdc (20
endpoints), -31.1 ps in flow.sdc, hold +9.9 ps at FF, utilization 59.4%.

The stock stage reached -125.5 ps after setup repair and then stopped::

    final | 4 | 367 | 43 | 13 | 30 | +0.3% | -125.531 | ... | 18 | u_release.rel_data\[233\]$_DFFE_PP_/D
    [ERROR GRT-0116] Global routing finished with congestion.

With the overflow allowed but the stock repair, setup repair removed the
repeaters of some west record wires, and an input buffer at the pin drove
177 um of wire to the release logic alone::

    1   75.5   19.4   35.8 1174.5 v wire3411/Y (BUFx12f_ASAP7_75t_R)
    1    0.7   88.0  671.8 1846.3 v _34958_/Y (OA211x2_ASAP7_75t_SL)
                            -505.3   slack (VIOLATED)

We stopped that one before detailed routing. With the repeaters kept, the
worst path is still a west record input, now through two repeaters::

    1    8.7   17.2   32.6 1171.8 v wire3388/Y (BUFx12f_ASAP7_75t_R)
    1   29.5   16.0   39.1 1211.0 v wire8494/Y (BUFx16f_ASAP7_75t_R)
    1   32.5   26.1  142.5 1353.4 v wire8493/Y (BUFx16f_ASAP7_75t_R)
    1    0.6   26.5  183.1 1536.5 v _34836_/Y (OA211x2_ASAP7_75t_R)
                      446.0 1446.0   clock network delay (propagated)
                            -178.2   slack (VIOLATED)

The release registers are clocked 85 to 89 ps ahead of the mean arrival
(446 against 531 ps), which the port budgets count from. They hang straight
on the root gate's branch, while most registers sit below inferred gates,
whose extra stage pulls the mean later. The west record then has about
290 ps for 180 um of band, where it would have 375 ps on a register at the
mean.

==================================== =========== =========== =========== ===========
Hub at global routing, func.sdc      Last run    Stock       No removal  This run
                                                 repair      guard
==================================== =========== =========== =========== ===========
WNS at SS                            -344.7 ps   -125.5 ps   -505.3 ps   -178.2 ps
TNS at SS                            -503 ps     (stopped)   -4089 ps    -1971 ps
Setup endpoints failing              10          18          76          93
Hold at FF                           +10.0 ps    n/a         -5.4 ps     -5.4 ps
Utilization                          59.0%       n/a         59.8%       60.2%
==================================== =========== =========== =========== ===========

The stock figures are the repair's own, before the stop. flow.sdc read
-178.2 ps over 192 endpoints in this run.

Results
-------

Detailed routing converged slowly on the overflow that global routing had
left. After 14 iterations and 75 minutes it still had 125 violations, and
we stopped it, so this run has no routed database and no sign-off run::

    32344  13368  11589  4054  2406  1620  1216  901  785  603  325  224  153  125

The previous routed database and its views stay in place (sign-off inputs
``6_final.odb`` 99b4d362, ``1_2_yosys.v`` 3bdd4452). Note that they come
from the RTL before the lane and ``wake`` changes, so the netlist in place
does not match the RTL in the tree.

Still failing
-------------

* Setup at SS on the west record. The release registers are clocked 85 ps
  ahead of the mean arrival, and the band's wires still cost about 330 ps
  with repeaters 80 um apart. The next step is to move the release
  registers' clock later (a delay stage on their leaves after the tree) or
  to take them onto the mean with the rest.
* Routability. The band's horizontal layers run at 75%, and the stock
  incremental route after repair fails on an overflow of a few tiles.
  Allowing it costs the detailed router over an hour. A smaller
  reservation on M4 and M6 or a longer core would cure it, and the first is
  a shared setting.
* Hold at FF, -5.4 ps on one scan hop in ``g_buffer[0]`` that hold repair
  could not mend (``RSZ-0064``). It counts in the shift mode.
* Utilization 60.2% at global routing against 58.0%. The clock tree is built
  of BUFx24 throughout (454 buffers, 200 um2), and hold repair after the
  tree adds 1337 BUFx2 (100 um2).
* Not checked: port register skew, slew and IR on a routed database, and
  the whole sign-off run, since no routed database came out.

Rebuild with the stock repair
-----------------------------

A second build kept only the two hooks (input buffers at the pins, the root
gate's enable gate beside the root gate) and went back to the stock repair
at global routing without the slew and capacitance margins, as in the
earlier experiment that had read -79.6 ps there.

================================== =====================
Hub, global route, func.sdc        stock repair, hooks
================================== =====================
Setup at SS                        -301.6 ps (193)
TNS                                -9405.6 ps
Hold at FF / SS                    -89.4 / -64.2 ps (180)
Clock skew at SS                   152.4 ps
Utilization                        59.6%
================================== =====================

The worst path is the one the hooks were meant to cure, in another form:
design repair put one BUFx12f at the ``west_rec_data[279]`` pin, and it
drives 70 fF of wire straight into the release multiplexer (514 ps in the
OA211 behind it). Hold misses sit on the buffer entries into the lane data
registers, where the skew reached 152 ps. The detailed route went from
32,000 violations to 1 by iteration 44, at about four minutes an
iteration, and had not ended when this record was written, so there is no
routed database and no sign-off run from it.
