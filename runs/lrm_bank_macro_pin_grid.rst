Bank: macro pins on the track grid
==================================

The bank's first routing attempt stopped in the first pass of detailed
routing with DRT-0255 at the mirrored memories' pin edges. This run moved
every memory onto the track grid, rebuilt the bank from synthesis on the
committed outline and routed it.

What the reports say
--------------------

Every failure had its source access point at the edge of a routing box that
held a mirrored macro's pin column (x = 65.3 um for ``u_meta2``, 104.3 um for
``u_result0``)::

    Failed to find a path between pin u_meta2.u_macro/wd_in[18] and source aps:
    ( 309 436 5 ) (Idx) / ( 63840 48592 ) (coords)
    [ERROR DRT-0255] Maze Route cannot find path of net net4296 in worker of routeBox ( 63840 47880 ) ( 67830 51870 ).

The same log warns once for each of the 972 macro pins::

    [WARNING DRT-0419] No routing tracks pass through the center of Term u_meta0.u_macro/rd_out[0]

The cell density in the channels was 5 to 7% (260 and 166 hold buffers), so
the buffers were not what blocked the router.

Cause
-----

The memories' pins are 24 nm squares on M4 at a 48 nm pitch from the macro
origin. ``place_macro -exact`` put the macros at y = 36.18 um and 24.18 um,
where every pin centre lies 12 nm off an M4 track, and at x positions off
the M4 vertical tracks too. The router then has no legal access to a pin
and gives up once the pins crowd a routing box.

Fix
---

* The floorplan script moves each macro by less than one track (down, and
  east) so that its pin centres lie on both M4 track grids. The macros now
  stand 36 nm below the core's north edge, and the floorplan check accepts
  up to one M4 pitch there.
* The outline and pins come from the committed partition file, because the
  top is planned from it. The bank had drifted to 163.7 um wide on a later
  synthesis.
* The result pair's channel is 24 um (420 pins), the metadata channels
  15 um, and the rest of the row is a logic column between the metadata and
  result pairs. With the result pair at the east end no logic lies beyond
  the last macro. In an intermediate run with 23 um of logic east of it,
  global routing overflowed above that macro, where only M6 runs across.
* Scan chains take the flops of one clock gate in a row, and the hold margin
  is 10 ps instead of 15. At 15 ps every scan hop needed a buffer, even
  between flops on one leaf (33 ps clock-to-QN against 12 ps hold, 8 ps
  uncertainty and the margin).
* The tree's nets carry no non-default rule. With double spacing, global
  routing looped for 35 minutes over gcells that 70 gated-branch roots
  crossed together.
* After the tree a second hold pass runs when the joint repair leaves hold
  negative. The joint repair stopped at its iteration limit with the memory
  data inputs at -36 ps (RSZ-0064), and the separate pass met the margin
  with 69 buffers.

Results
-------

======================================= ================ =================
Bank, SS setup and FF hold              First attempt    This run
======================================= ================ =================
Cells after the tree                    24,475           21,469
Buffers after the tree                  8,226            5,221
Setup after the tree (``flow.sdc``)     -87.1 ps         +0.7 ps
Hold after the tree                     +14.4 ps         +9.9 ps
Global route overflow                   0                0
Setup at global route (``flow.sdc``)    -74.8 ps         +2.6 ps
Hold at global route                    -23.6 ps         +5.7 ps
Detailed route                          DRT-0255         0 violations
Setup, routed (``flow.sdc``)                             -47.1 ps
Setup, routed (``func.sdc``)                             -40.6 ps (20)
Hold at FF / SS, routed                                  +7.3 / +8.8 ps
Insertion delay SS / FF, routed                          423 / 247 ps
Clock skew SS / FF, routed                               110 / 55 ps
======================================= ================ =================

Detailed routing converged in 23 minutes. Routing cost the merge paths about
50 ps against global routing, mostly in the tree: the skew at SS read 61 ps
after the tree, 104 ps at global route and 110 ps once extracted, and the
merge paths' launching leaves (``ret_select``) now arrive up to 90 ps after
their capturing ones.

Repair on the routed database
-----------------------------

We tried a repair stage between detailed routing and the fill, on the
extracted parasitics. It failed, and it is not in the flow:

* Resizing and new buffers needed a second detailed route. It started from
  the guides with 446,306 violations in its first pass, and we stopped it.
* Flavour swaps alone crash in the global router's callback
  (``grt::GlobalRouter::addDirtyNet`` from ``dbInst::swapMaster``) unless an
  incremental global route is open. With one open, ``-end_incremental``
  took the detailed wires off the touched nets. The next extraction read
  -13.7 ps of setup and -7.1 ps of hold at SS even after every swap was
  undone, so the gain was the missing wires.

The database delivered is the one detailed routing wrote.

Still failing
-------------

* Setup in ``func.sdc``: ``adm_apply`` into an inferred gate's enable
  (-40.6 ps), ``rst_n`` into another (-13.5 ps), ``ret_field_select`` to
  ``inj_armed`` (-12.5 ps) and ``rl_entry[3]`` to ``ret_select`` (-5.2 ps).
  The merge endpoints meet ``func.sdc`` with 13 ps to spare but miss the
  60 ps flow margin by up to 47 ps (434 endpoints).
* ``test_mode`` reaches the 138 gates' test enables with 968 ps of slew.
  Held constant in the flow constraints, the net was never buffered. The
  flow constraints must cut its paths with a false path instead, so that
  design repair buffers it.
* The four ``scan_out`` pins have no output buffer. The chain's last flop
  drives the pin, because the pin was tied low when the ports were
  buffered.
