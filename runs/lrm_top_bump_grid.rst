Top: supply grid against the bumps
==================================

The first sign-off of the routed top read a static drop of 5.19% on VSS
and 4.90% on VDD, against 2.5% for the top's share, with the bumps as the
only sources. The worst node of each rail sat inside a bank.

Where the drop was
------------------

The drop analysis draws each partition's current (40.49 mW a bank, 12 mW
the hub, from their own runs) from the middle of each of its M6 supply
pins. The top's M7 straps cross those pins every 10.8 um for each net, so
the current of a pin ran along 2 to 4 um of the partition's 0.288 um M6
pin to the nearest V6 array. The segment currents in the report show it::

    M6,261.0900,117.6930,M6,265.0320,117.6930,4.011e-03     (u_bank1, 3.9 um)
    M6,88.2900,117.6930,M6,90.5040,117.6930,4.547e-03       (u_bank0, 2.2 um)
    M9,250.2900,22.5310,M9,250.8030,22.7490,8.455e-03       (beside a bump)

At 1.32 ohm/um that M6 run alone is about 21 mV of the 36.3 mV at
``u_bank1``. The rest is the mesh itself, whose M8 and M9 straps of
1.6 um stood 10.8 um apart for each net, so that each bump fed only one
M9 strap per net and the segments next to the feed points carried up to
8.5 mA. Top cells far from a bump read 13 mV.

Fix
---

* ``straps.tcl`` adds an M7 strap of each net within 0.35 um of every
  partition's centre line where the regular straps leave it further than
  0.5 um away (VDD at 90.154 and 264.682 um, VSS at 90.854, 245.886 and
  265.382 um). The pin placement keeps its M7 pins clear of them.
* M8 and M9 carry no signal, so their straps now stand 5.4 um apart for
  each net (1.6 um wide, 1.1 um apart), which doubles the mesh and the
  V7 and V8 arrays and gives each bump three straps per net. The feed
  points were generated again (315 on VDD, 360 on VSS, from 150 and 180)
  and copied into the sign-off configuration.

The partitions' own grids are unchanged.

Check
-----

The new grid was first put on the routed database of the first route
(``pdngen -ripup``, then the flow's grid script) and judged with
``signoff run --only power,ir`` in a scratch configuration that names the
partitions' power (``macro_mw``), since this work area holds no sign-off
run of the partitions. Total power is the same 184.7 mW as in the first
sign-off::

    PASS  ir  drop/VSS 1.8981 % (at most 2.5), 13.3 mV at u_bank1 (265.032, 144.693)
              drop/VDD 1.827 % (at most 2.5), 12.8 mV at u_bank3 (265.032, 32.583)

=========================  ===========  ==========
figure                     first route  new grid
=========================  ===========  ==========
drop VSS                   5.19%        1.90%
drop VDD                   4.90%        1.83%
worst VSS node             36.3 mV      13.3 mV
feed points VDD / VSS      150 / 180    315 / 360
=========================  ===========  ==========

The drop is still worst at the banks' centres, so the rest is now mostly
the mesh. The same check on the rebuilt top is in
``lrm_top_second_route``. These figures are estimates, since the banks'
power comes from their own runs on their current views.
