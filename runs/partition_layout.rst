Partition layout, placement to routing
======================================

Both partitions now run from synthesis to GDS and hand-off views in one flow
(``make bank-final``, ``make hub-final``, then ``bank-views`` and
``hub-views``). Placement ends with setup repair at both corners, the clock
tree hangs below each root gate at the clock pin, and timing repair after
the tree reads the constraints again against the built tree.

Placement. Setup repair after detailed placement took the placed WNS from
-93.9 ps (bank) and -87.8 ps (hub) to +5.3 ps and -2.1 ps. The bank RTL of
this run also carries the merge-path changes, so its figure is not due to
repair alone. The bank meets its 60 ps merge margin at placement.

Clock tree, first attempts. Hold repair after the tree needs about one
buffer per flop: every scan hop and every input is short, and the derates
alone open 25 ps between the early reference and the late capture at a
215 to 290 ps tree. With BUFx2 the bank hit the resizer's cap of 20% of the
instances (RSZ-0060). The HB delay cells were then freed for the tree and
later stages. They took the bank's hold buffers from 4,253 to about 2,400,
but an HB4xp67 costs 130 to 180 ps at SS, and on nets that also carry the
merge paths the bank fell to -157.9 ps at global route, with 1,826 failing
endpoints. The HB cells were dropped again and the cap was raised to 35%.

Macro clocks. With the memories' clock pins joined to the nearest register
leaf, two register files and their four 25 fF clock pins shared one leaf
50 um away, and they were clocked 140 ps after the registers. The memory
inputs then needed 155 ps of hold, which could not be added without breaking
the merge setup, and hold repair stopped at the buffer cap after 7,103
buffers with -86 ps left. Each memory now gets a leaf buffer of its own
beside its clock pins, fed from the net above the nearest register leaf.
That brought the memories to 30 to 48 ps after the register mean at SS and
the worst memory-input hold before repair from -155 ps to -41 ps.

Hub routing. At the platform's 25% track reduction, the hub's first global
route went through seven rounds of 30 congestion iterations with about 50
tiles over by one track, all in the middle of the band (x = 82 to 93 um) where
the west record crosses. With 15% on M4 and M6 it routed without overflow in
3.4 minutes.

======================= ============ ============ ============
Hub, functional mode    Placement    Clock tree   Global route
======================= ============ ============ ============
WNS at SS               -2.1 ps      -385.3 ps    -412.7 ps
TNS at SS               -2.6 ps      -488 ps      -963 ps
Worst hold at FF        10.2 ps      14.8 ps      5.9 ps
Utilization             52.4%        61.6%        62.2%
Insertion, SS / FF                   446 / 263 ps 480 / 286 ps
Skew, SS / FF                        58 / 48 ps   59 / 57 ps
Overflow                                          0
======================= ============ ============ ============

Report lines, hub at global route::

    Startpoint: bank0_rec_ready (input port clocked by clk)
    Endpoint: u_root_gate.u_icg (rising clock gating-check end-point clocked by clk)
    -412.7   slack (VIOLATED)
    Startpoint: rst_n (input port clocked by clk)
    Endpoint: _41360_ (rising clock gating-check end-point clocked by clk)
    -71.1   slack (VIOLATED)

What failed or is open:

* The hub misses by about 400 ps on its root-gate enable, which ORs port
  inputs (``bankN_rec_ready``, ``bankN_head_wait``, ``rst_n``, ``cg_en``)
  through five levels into a gate clocked 360 ps before the registers. This is
  RTL structure; registering the enable terms removes it.
* The bank's ``cg_en`` to the root gate missed by 56 ps at the tree in the
  earlier run, for the same reason with one gate of logic.
* Hold repair adds about 3,900 buffers to the hub and 2,500 or more to the
  bank.
* The detailed route, final report, views and sign-off of both partitions
  were still running when this record was written.
