lrm_top global route: M7 over the partitions
============================================

The first global route of the placed top ended with 25,361 overflow, almost all of it on M3 (20,643) and M5 (4,402) above the partitions, where those layers are obstructed and have no capacity at all. M7, the only layer that the plan gives to a top wire over a partition, carried 1.5% of its capacity.

Cause
-----

We read the capacity of single global-route cells after routing. Over the middle of ``u_bank0`` M7 had 8 tracks and 8 blocked, with the 25% layer adjustment set to 0 as well. So the adjustment was not the cause. The router extends a block's obstruction to a neighbouring layer when the layers on both sides of it are blocked, and it takes the top routing layer as blocked from above. With M7 as the top layer and the partitions' abstracts obstructed on M6, M7 is therefore dropped above every partition. The transition-layer rule (M7 halved above an M6 obstruction) only halves the layer, and the M7 straps take a few cells. Neither empties it.

Two trials on the same placement confirmed this:

* Views without the M6 obstruction: M7 over a bank had 8 tracks with 2 blocked, and M3 overflow fell from 24,036 to 4 with no rip-up rounds.
* The real abstract's obstructions, with M8 as the router's top layer at zero capacity: M7 over a bank had 8 tracks with 5 blocked (halving plus adjustment), and M3 overflow fell to 1,099 with no rip-up rounds.

The first run also stopped after 5 rip-up rounds. With the flow's 30 rounds the old setting reaches a low overflow too, but only by taking the crossing nets around the partitions through the 11.7 um gap between the banks and the die margins. M7 then carries 2.6% and the wire length grows by a third.

Fix
---

``flow/lrm_top/fastroute.tcl`` makes M8 the router's top signal layer with an adjustment of 1.0, so M8 has no capacity and no guide can use it, and M7 is no longer the top layer. The detailed router keeps ``MAX_ROUTING_LAYER`` = M7. The partitions' abstracts stay as ORFS writes them, obstructed on M1 to M6 with the M6 straps as supply pins, and the placeholders draw them the same way.

Results
-------

All figures are on one placement with the placeholder views, 30 rip-up rounds, before the clock tree.

=============================== ========== ========== ========== ========== ==============
Setting                         Overflow   M3         M6         M7 demand  Wire length um
=============================== ========== ========== ========== ========== ==============
M7 top layer, 5 rounds (first)  25,361     20,643     197        4,288      251,051
M7 top layer, 30 rounds         275        0          233        7,592      370,348
M8 top layer at zero capacity   348        0          298        38,700     283,625
=============================== ========== ========== ========== ========== ==============

What remains is on M6 and M4 at the west end of the band, where the west pair's record and the lanes of banks 0 and 2 turn into the hub's west edge. The congestion map of the last row is ``runs/img/lrm_top_congestion.png`` (the partitions read as full because their obstructed layers count as used).

After the clock tree
--------------------

The flow's own global route, after scan, the clock tree and 1,856 to 3,691 hold buffers, is far from this. Its congestion reports:

=========================================== ======= =============== ==========
Run                                         Rounds  Congested cells Overflow
=========================================== ======= =============== ==========
Broadcast copies free, 3,691 hold buffers   15      5,358           7,776
Broadcast copies free, 3,691 hold buffers   25      4,663           5,876
Broadcast copies at the channel mouths      15      11,945          58,690
Broadcast copies at the channel mouths      25      13,675          58,863
=========================================== ======= =============== ==========

With the copies free, the placer pulled both towards banks 1 and 3, and the 252 SECDED code bits that feed both copies crossed the hub's west part on M7. Holding the copies at the mouths removed that, but each ``bc_code`` net then runs the whole channel to banks 0 and 1 (or 2 and 3), and its Steiner tree runs along the banks' pin row, which lies inside the bank's obstruction. ``bc_code`` and ``u_encoder.code`` carry about 100,000 of the overflow units in that report. The floorplan gives each channel about 380 horizontal wires against 406 free M4 and M6 tracks, which the 25% adjustment cuts to about 300, so the channels can't carry the broadcast as planned at this adjustment. Both runs were stopped before their last rounds, so neither has a final report.

Open: the channel track budget against the router's adjustment, and the Steiner trees along the bank pin rows.
