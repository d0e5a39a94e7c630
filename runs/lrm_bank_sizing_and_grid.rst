Bank: pin-timed root enable, scan flop sizing and a denser M5 grid
==================================================================

The bank's first routed database missed setup by 41 ps at SS, the 0.5% drop
limit by twice over and the slew limit on ``test_mode``. This run rebuilt it
from synthesis on the committed outline and pins with the changes below,
and routed it to 0 violations in 39 minutes of detailed routing.

Changes
-------

* ``cg_en`` is timed at the pin in both modes. The root gate stands at the
  clock pin and the top's gate-control register beside it on the top leaf
  that drives the pin, so the 150 ps budget counts from the clock at the
  port. The sign-off entry says ``against = "pin"``.
* ``test_mode`` is free in the flow constraints, with a false path from it,
  so that design repair buffers the net to the 136 gates' test enables.
* Each ``scan_out`` pin gets an output buffer when the chains are stitched.
* Repair may size scan flops at placement, after the tree and after global
  routing. It sized ten (SDFHx2 and SDFHx4), among them merge select
  registers and release status registers.
* The tail registers, whose reset goes into their enable, keep the enable
  as a multiplexer instead of an inferred gate.
* The M5 straps stand at 2.7 um instead of 5.4 um, with the M6 straps and
  pins unchanged. The first drop map showed the hot spots in the short rows
  beside the memories and under the memories' clock buffers, where the
  nearest rail stack was over 4 um away and each single-cut stack carried
  the current of 5.4 um of rail.

Results
-------

Sign-off figures, func mode:

================================== ================ ================
Bank                               First route      This run
================================== ================ ================
Setup at SS                        -40.6 ps         -26.3 ps (168)
Setup at TT / FF                                    +46.7 / +69.6 ps
Hold at FF / SS                    +7.3 / +8.8 ps   +4.7 / +10.4 ps
``adm_apply`` into a gate enable   -40.6 ps         met
``rst_n`` into a gate enable       -13.5 ps         met
Merge endpoints, 60 ps margin      -47.1 ps         -86.3 ps
test_mode slew at the test enables 968 ps           365 ps
IR drop VDD / VSS (limit 0.5%)     1.00 / 0.97%     0.47 / 0.44%
Clock pin slew at TT (limit 60)    65.6 ps          51.3 ps
Clock skew at SS                   110 ps           114 ps
Cells                              21,651           22,053
Detailed route violations          0                0
================================== ================ ================

The flow's reports read +5.1 ps after the tree, +0.3 ps at global routing
and -26.3 ps once extracted. The merge margin (``flow.sdc``) went from
+1.7 ps after the tree to -22.8 ps at global routing and -86.3 ps routed.
As in the first route, the skew at SS grew from 56 ps after the tree to
101 ps at global routing and 114 ps extracted.

Still failing
-------------

* Setup at SS, 168 endpoints, worst -26.3 ps. All are merge paths:
  ``rl_entry`` into ``ret_select`` and ``ret_field_select``, and those two
  into the scoreboard's field registers. They met at global routing and
  lost the margin to the tree's skew in routing.
* Slew, 54 pins at SS, worst 367 ps against 320. Some are the gates' test
  enables: repair buffered ``test_mode`` against placement parasitics with
  no margin.
* The whole run failed the sdc check in the shift mode, where ``cg_en``
  still counted from the mean arrival. The shift constraints now time it at
  the pin too, and a run of the sdc check alone passes.
* The IR drop passes with 0.03% to spare. The worst cell is still the
  result memory's clock buffer beside ``u_result0``.

Next steps: give design repair a slew margin, and keep the tree's skew
from growing in routing (the clock nets' layer and the leaf sizes) before
the merge paths are tightened further.
