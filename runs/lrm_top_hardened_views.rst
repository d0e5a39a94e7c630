lrm_top on the hardened partition views
=======================================

The top now reads the routed partitions' own views (LEF, slow and fast
Liberty from their timing models) and merges their GDS. Bank 0 to 3 are one
hardened view, the south row mirrored (MX), and the hub is placed once. The
views give these clock tree paths from each partition's clock pin to its
registers, at SS (min and max over the registers):

=========== ========= ========= ========= =========
Partition   SS min    SS max    FF min    FF max
=========== ========= ========= ========= =========
lrm_bank    340.3     471.3     202.2     286.1
lrm_hub     461.8     564.9     278.0     350.1
=========== ========= ========= ========= =========

All times are in ps, rising edge.

The first run on them (hub view, placeholder banks) ended the tree with
setup at -164 ps and hold fully repaired, and the first run on both views with
setup at -325 ps. Both had the same two faults in the top's own clock tree.

Cause
-----

* The balancing chain of the register tree was put in front of
  ``clkbuf_0_clk``. The tree builder had split the registers into two
  subtrees off the clock port (``clkbuf_0_clk`` and ``clkbuf_regs_0_clk``),
  so the second one stayed 13 stages (about 330 ps) early. The root-gate
  enable registers sat on it::

    u_clock_control.hub_cg_en$_SDFF_PP1_/D   clock network delay 373.7 (top mean 675.6)   slack -324.9

* The partition's latest register (the view's max clock tree path) was
  balanced against the top's mean register, both late. That leaves each
  partition about half its own register spread late, and the 26 ps stage
  estimate left the chains 1 to 2 ps a stage short, so after the tree the
  partitions were 30 to 59 ps late::

    Clock pin u_bank3/clk at 328.6 ps, its registers +58.8 ps from the top's (mean 675.6 ps)

A third fault sat in the constraints. ``rst_n``, ``test_mode`` and
``scan_in`` had their zero input delay against the mean-arrival register, so
their one-cycle ``set_max_delay -ignore_clock_latency`` bound still counted
the register tree's latency on the launch side (719 ps of 1,000 on the first
run).

Fix
---

* ``flow/lrm_top/cts_post.tcl`` puts the register chain between the ``clk``
  port and every register subtree (every load of the port net but the
  partition trunk), balances midway between early and late at SS (the top's
  mean from ``mean_clock_arrival``, the partition's from the middle of its
  view's min and max clock tree paths), and runs a second pass that trims
  what the first one's stage estimate missed.
* ``flow/lrm_top/func.sdc`` sets the zero input delay of the asynchronous,
  test and scan inputs against the ideal edge, so their bound runs from the
  pin.

Results
-------

======================================== ================ ================
Hardened views, SS setup / FF hold       First run        Fixed tree
======================================== ================ ================
Register tree chain (stages)             13 (one subtree) 13 + 1 (all)
Partitions against the top's mean (ps)   +30 to +59       +2 to +14
Top register mean at SS (ps)             675.6            727.2
Setup after the tree (ps)                -324.9           -54.0
Hold after the tree, FF / SS (ps)        9.7 / 12.8       9.7 / 12.8
Hold buffers after the tree              2,267            1,885
Setup / hold after global route (ps)     not reached      -91.8 / 10.0
Global route overflow / wire length (um) not reached      0 / 252,561
======================================== ================ ================

The hold misses of the 203 inputs that go straight into the hub are gone
with the hub's own arcs. What fails setup now are two paths around the hub's
root-gate enable:

* ``u_hub/cg_en`` (-54 ps after the tree): the enable register sits at the
  end of the top's register tree, 64 ps after the mean, and the hub's
  ``cg_en`` budget is 150 ps from the mean.
* ``u_clock_control.hub_cg_en`` D input (-41 ps after the tree, -92 ps after
  global route): ``u_hub/rel_valid`` leaves the hub 290 ps after the mean
  (809.7 ps from its clock pin) and passes eight gates of the activity OR
  before the enable register.

Both want a change in the gate control rather than in the flow (see the
open items below).

Not yet run or open
-------------------

* Detailed route was still running at the time of writing. After ten
  iterations it held 90 violations, 38 of them on M8, which carries only the
  supply mesh (22 minimum steps, 10 shorts, 6 spacing), and most of the rest
  on M7. The same flow on the placeholder views ended at 0 after ten
  iterations, its M8 markers gone by the third. The M8 markers are on signal
  nets at the hub's west pins (``u_record_mux.west_data[235]``,
  ``rl_upd1_data[57]``, x = 143.6 to 143.9 um), and both runs left signal wire
  on M8 (63 um on the placeholders, 227 um here), which the plan gives to the
  supply mesh alone. The router's top layer of M8 in ``fastroute.tcl`` reaches
  the detailed router, which was given no top layer of its own.
  ``flow/lrm_top/config.mk`` now passes ``-top_routing_layer M7`` to the
  detailed route. That has not been run, and the guides at the hub's west
  edge still want a look.
* Final report, GDS, the per-corner SPEF and sign-off on the routed top.
* The sign-off timing checks need a typical view of each partition
  (``lrm_bank_typical.lib``, ``lrm_hub_typical.lib``), which the partition
  flow does not write yet. An early run stops on it::

    ERROR sdc          error run: corner TT: there is no file build/lrm_bank/views/lrm_bank_typical.lib

* All timing figures here are from placement or global-route parasitics, not
  extracted ones, and flat timing has not been run.
