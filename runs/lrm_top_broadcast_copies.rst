lrm_top global route after the clock tree: one broadcast copy per bank
======================================================================

After the clock tree the top's global route did not converge. With the two row copies of the broadcast held at the channel mouths, the flow's route still had 58,863 overflow after 25 rounds. All figures here are on the placeholder partition views.

Cause
-----

We routed the tree database once without rip-up rounds and read the router's cell grid per layer. The overflow sat in one row of global-route cells on each side, at y = 114.6 um in the north channel and y = 62.7 um in the south channel, which is the last free row before the banks' broadcast pins. There a single 0.57 um cell carried up to 122 horizontal nets against 36 tracks (M2 56/15, M4 46/12, M6 15/9 at x = 100 um), while the rows below it used about half of theirs. The congestion report named ``bc_code`` in 69,554 of its cell entries, and the buffered segments of the same nets in most of the rest.

Each ``bc_code`` bit of a row copy is a three-pin net, with the copy, bank 0's pin and bank 1's pin, and both bank pins lie on one row at the bank edge. The Steiner tree of such a net puts its trunk on the median row, which is the pin row, so the first route put all 263 trunks of a channel in the row next to the banks. At the 25% adjustment the rows below had too few spare tracks for the rip-up rounds to move them, and nets spilled into the banks' obstructed rows. So the fault was the broadcast's topology more than the channel height.

Two router settings alone did not help:

* ``set_global_routing_region_adjustment`` reduces a region's capacity on top of the layer adjustment, so it can't give the channels more tracks than the flat setting. Over the channels it also wrapped the capacity of M3 to M6 around (GRT-0053 reported M3 at "-7125.68%" reduction), and we did not use it.
* A flat 0.10 on M2 to M6 with the row copies cut the overflow before rip-up only from 70,203 to 59,802, with the same pile-up in the pin row (54 over in one M2 cell).

Fix
---

``rtl/lrm_top_encoder.sv`` now registers ``bc_entry``, ``bc_mask`` and ``bc_code`` once for each bank. ``flow/lrm_top/floorplan_post.tcl`` holds each copy in a region in the half of the channel next to its bank, straight across from that bank's broadcast pins (found by query). The copy's nets to the bank are short and vertical. The long run is the encoder's output, whose pins are the copies' D inputs spread over the region's rows, so the trunks spread too. The scan flops have only QN, and the inverter behind each copy joins its group. Without that the detailed placer failed on 86 cells stranded inside the regions (DPL-0036), and with region edges off the site grid on 4 (DPL-0033).

With the copies under the banks, the flow's route at 0.25 still did not finish in 30 rounds, and the M2 tracks were what it lacked (the same route with only M3 to M6 at 0.10 went on to a second pass too). ``flow/lrm_top/fastroute.tcl`` therefore sets M2 to M6 to 0.10. The top's own cells fill about a tenth of its rows, so pin access needs little of those layers, and over the partitions they are obstructed whatever the setting. M7 stays at 0.25.

The change adds 526 flops and 3,363 hold buffers (the bank copies now sit at the pins, so the bank views' hold arcs get no help from the wire). ``make sim-all`` passes except the three runs listed in ``tb/pending``.

Results
-------

Clock tree database, placeholder views, M8 at 1.0 throughout::

  Row copies, no rip-up:   Total  3008053  479348  15.94%  130 / 35 / 70203
  Bank copies, no rip-up:  Total  3004661  415906  13.84%   41 / 13 /  9472

=============================================== ============== ============== ==============
Figure                                          Row copies     Bank copies    Bank copies
                                                0.25           0.25           M2-M6 0.10
=============================================== ============== ============== ==============
Overflow, no rip-up                             70,203         9,472          8,077
Worst cell, horizontal, no rip-up               64             23             22
Overflow, flow's route at round 5               not kept       not kept       276
Overflow, flow's route at round 15              58,690         190            0
Overflow, flow's route, last report             58,863         251            0
Wire length (um), no rip-up                     295,861        261,648        260,638
Wire length (um), flow's route                  not finished   not finished   287,758
Overflow, router alone, 30 rounds               not run        not finished   6
Hold buffers after the tree                     1,856          5,219          5,219
Cells after the tree, taps aside                10,287         14,651         14,651
Cell area after the tree, taps in (um2)         1,570          2,040          2,040
Setup / hold at SS after the tree (ps)          -3.9 / -82.5   -10.8 / -71.2  -10.8 / -71.2
=============================================== ============== ============== ==============

The flow's route at 0.10 (``make top-grt``, pin access first) ended with no overflow before its tenth round::

  M2   589014    85310   14.48%   0 / 0 / 0
  M7   638644    44185    6.92%   0 / 0 / 0
  Total  3406630   452362   13.28%   0 / 0 / 0
  [INFO GRT-0018] Total wirelength: 287758 um

The routes at 0.25 went into a second pass after 30 rounds, with a clock net's non-default rule dropped (GRT-0273), and were stopped there; the flow's last report had 251 overflow at round 15 of that pass, mostly on ``u_encoder.code`` and the return ports' nets. The router run alone at 0.10 (no pin access) reached 6 but with a third more wire, and M7's demand fell from 54,098 to 31,806 in its rounds, so some crossing nets went round the partitions. The flow's route kept 44,185 on M7.

After the route and the flow's repair, with global-route parasitics, the misses are all on the hub's port pins (record ``lrm_top_hub_port_window``)::

  u_hub/ret_lpm_valid (lrm_hub)        1133.0 1166.5  -33.6 (VIOLATED)   setup, SS
  u_hub/rel_receiver_up (lrm_hub)       542.6  451.9  -90.7 (VIOLATED)   hold, SS
  u_hub/rel_receiver_up (lrm_hub)       334.8  281.2  -53.6 (VIOLATED)   hold, FF

About 4,000 of the 5,219 hold buffers sit in the channel rows, and the cells there still fill only 13% (north) and 20% (south) of the rows' area, so no soft blockage or padding was needed. The hold buffers come from the placeholder banks' hold arcs (the insertion delay plus 20 ps, with no delay inside the bank) and from 774 paths into the copies themselves, and both want a look on the hardened views. At 18,933 instances with taps (14,651 without) the top is near the 18,000 cells of its limits.

Not run: detailed routing, and the same experiment on the hardened views.
