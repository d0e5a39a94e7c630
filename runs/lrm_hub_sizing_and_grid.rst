Hub: pin-timed root enable, scan flop sizing and a denser M5 grid
=================================================================

The hub's first routed database missed setup by 120 ps at SS, hold by 6 ps
at FF, the 0.5% drop limit and the slew limit on ``test_mode``. This run
rebuilt it from synthesis on the committed outline and pins with the
changes below, and routed it to 0 violations.

Changes
-------

* ``cg_en`` is timed at the pin. The root gate stands at the clock pin, and
  the top's gate-control register sits beside it on the top leaf that
  drives the pin, so the budget of 150 ps now counts from the clock at the
  port and not from the registers' mean arrival. The sign-off entry says
  ``against = "pin"``, and the sdc check accepts it.
* ``test_mode`` is free in the flow constraints, with a false path from it,
  so that design repair buffers the net to the gates' test enables. Sign-off
  still holds it at 0.
* The chain stitcher adds an output buffer at each ``scan_out`` pin, which
  port buffering had skipped while the pin was tied low.
* Repair may size scan flops after the swap, at placement, after the tree
  and after global routing (33 sized). Synthesis still may not map them.
* The timeout and head entries (``u_release.to_entry``,
  ``u_release.head_entry``) keep their enables as multiplexers instead of
  inferred gates.
* The M5 straps stand at 2.7 um instead of 5.4 um. The M6 straps and pins
  are unchanged, so the top's grid connects as before.

Results
-------

Sign-off figures, func mode:

================================== ================ ================
Hub                                First route      This run
================================== ================ ================
Setup at SS                        -119.8 ps        -279.1 ps (442)
Setup at TT / FF                   +12.9 / +59.5    -187.8 / -127.6
Hold at FF / SS                    -6.0 / +0.9 ps   -1.1 / +3.3 ps
``cg_en`` into the root gate       -112.8 ps        met
Output setup at SS                 -17.9 ps         -7.4 ps (9)
Pins over the slew limit at SS     445              236
``scan_out`` port buffers          missing          present
IR drop (limit 0.5%)               0.60%            0.24%
Port register skew at SS           43.9 ps          50.3 ps (limit 50)
Cell area                          3362.6 um2       3367.1 um2
Detailed route violations          0                0
================================== ================ ================

The flow's own report after the tree read -8.1 ps and at global routing
-344.7 ps, on a single input net. Detailed routing converged in about
45 minutes.

Still failing
-------------

* Setup at SS, 442 endpoints. The worst is ``west_rec_data[153]`` at
  -279 ps: its input buffer stands next to the release register, so the
  top's driver sees 62 fF of wire from the pin (326 ps, slew 930 ps at the
  buffer). About 170 misses come from the west record inputs in this way.
  The lane select follows (-134 ps, 99 endpoints): ``pop_slot`` drives 46
  loads through one BUFx10 across the lane's data bits. ``rst_n`` reaches
  88 registers' D pins up to 65 ps late, and the lane count into the root
  gate's enable misses by 66 ps.
* Slew, 236 pins at SS. Most sit on those long input and select nets,
  which the repair after global routing did not see as violations.
* Port register skew, 50.3 ps against 50 ps, on five ``to_entry``
  registers, which now hang on a register leaf of their own.
* Hold at FF, 2 endpoints at -1.1 ps (``arrive_data`` into ``g_buffer``).

Input buffers at the pins
-------------------------

We tried one idea to global routing on a copy of this floorplan: after
global placement every input port buffer went back beside its pin (1317
buffers), and design repair then buffered 71 long wires inward. It is not in
the flow.

==================================== ================ ================
Hub at global routing, func.sdc      This run         Buffers at pins
==================================== ================ ================
WNS / TNS at SS                      -344.7 / -503    -79.6 / -527 ps
Setup endpoints failing              10               30
Hold at FF                           +10.0 ps         +4.1 ps
Overflow                             0                0
==================================== ================ ================

The west record's long input wires are gone. The worst paths then start at
``engine_up_q`` and the lane counts, and a few nets still read 720 ps of
slew. Next steps: take this into the flow, give design repair a slew
margin for routing, and split the lane select register so that each copy
drives one half of the data bits.
