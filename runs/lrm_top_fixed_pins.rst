lrm_top port pins and root-gate enable registers
=================================================

A rerun of the placeholder top from the floorplan, with each partition's
root-gate enable register held beside its clock pin, failed global route with
272 overflow. The overflow sat below bank 3 and in the gap between banks 2 and
3, on nets from ``adm_meta`` input buffers at the south edge. The admit pins
belong on the west edge. All figures here are on the placeholder partition
views.

Cause
-----

The floorplan placed every top port by query (admit west, returns north over
the hub's return pins, release east, AHB south) with ``place_pin
-placed_status``. ORFS removes ``FOOTPRINT_TCL`` from the environment of the
placement stages, so its io placement step did not see a footprint and ran
``place_pins`` over every pin that was only PLACED::

  place_pins -hor_layers M4 -ver_layers M5
  [INFO PPL-0002] Number of I/O             928

The pins then went wherever the pin placer found the nearest slot::

  2_floorplan:    adm_meta[73] (0.0, 98.544)   ahb_hsel (79.744, 0.0)   clk (0.0, 75.36)
  3_2_place_iop:  adm_meta[73] (192.48, 0.0)   ahb_hsel (172.32, 177.576) clk (0.0, 116.256)

Every earlier top run had this fault, so the pin sides in the global route,
clock tree and hub port records were not the floorplan's. The partitions place
their pins FIXED and were not affected (``PPL-0002 Number of I/O 0``).

Fix
---

* ``flow/lrm_top/floorplan.tcl`` places the ports FIXED, so the pin placer
  finds nothing to move (``Number of I/O 0``).
* ``flow/lrm_top/floorplan_post.tcl`` holds the register that drives each
  partition's ``cg_en``, with the inverter behind its QN, in a region of about
  6 x 6 um beside that partition's clock pin, clear of the broadcast regions.
  Before, the enables of banks 1 and 3 were placed 78 to 86 um from their pins.
  The held cells, the broadcast copies too, start on a row in that row's
  orientation, so the grid check of the floorplan (``make top-floorplan``)
  passes. With the copies at the region's centre off the rows it stopped on
  ``PSM-0069 Check connectivity failed on VDD``.

Results
-------

========================================== ================= ================
Placeholder views                          Pins re-placed    Pins FIXED
========================================== ================= ================
Placement route, wire length (um)          not run           238,961
Flow's global route, overflow              272 (GRT-0116)    0
Flow's global route, wire length (um)      341,157           270,008
Hold buffers after the tree                4,967             5,551
Setup / hold SS after the tree (ps)        0.0 / -88.5       0.1 / -89.2
Setup / hold after global route (ps)       not reached       -33.5 / -87.0
========================================== ================= ================

The misses left after global route are on the hub's port pins
(``u_hub/ret_tcam_engine_up`` setup, ``u_hub/rel_credit`` hold), where the
placeholder's arcs leave no window (record ``lrm_top_hub_port_window``).
