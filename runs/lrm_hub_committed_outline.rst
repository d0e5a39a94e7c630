Hub: routing on the committed outline
=====================================

The hub's global route was running on an outline that a later synthesis had
widened. We stopped it, put the hub back on the committed outline and pins,
and routed it with the fixes below.

What the reports say
--------------------

The hub's plan had grown to a 205.36 um die against 202.82 um in the
committed partition file, which the top is planned from. Its pins had moved
by up to 3.2 um and its abstract would not have fitted the top's slot.

The timing repair after global routing spent its time on the root gate's
test enable::

    1130+ | ... | -179.101 | -816.2 | -1823.7 | 85 | u_root_gate.u_icg/SE

``test_mode`` was free in the flow constraints, so its path into the root
gate at the clock pin counted against the 500 ps input budget. It is a
constant in both sign-off modes.

Global routing with the tree's default non-default rule did not converge in
35 minutes (373 extra iterations, gcells reading ``usage:204 capacity:11``
where a few gated-branch roots crossed). Without the rule and with M4 and M6
at a 15% reduction it stopped after 30 iterations::

    M2   154934   115982   74.86%   1 / 0 / 26
    M4   184426   138517   75.11%   1 / 0 / 71
    [ERROR GRT-0116] Global routing finished with congestion.

The 95 overflowing gcells lie in the middle of the band, and their nets are
the west record (``west_rec_data``) and the default actions
(``cfg_default``), which run the length of the hub.

Fix
---

* Outline and pins from the committed partition file.
* ``test_mode`` is held at 0 in the flow constraints too. This left its net
  to the clock gates' test enables unbuffered (823 ps of slew at sign-off),
  because design repair skips a constant net. A false path from the port in
  the flow constraints would serve both purposes.
* No non-default rule on the tree, and M4 and M6 at a 10% reduction.
* The head, take-tag, timer and release-status registers keep their enables
  as multiplexers instead of inferred clock gates (``CLOCK_GATE_EXCLUDE``).

Results
-------

========================================== ============= =============
Hub, SS setup and FF hold (``func.sdc``)   First run     Second run
========================================== ============= =============
Global route overflow (M4/M6 at 10%)       0             0
Setup at global route                      -361.6 ps     -89.0 ps
Setup, router's own repair at global route -44.8 ps      -94.9 ps
Hold at global route                       +10.0 ps      +4.2 ps
Detailed route                             stopped       0 violations
Setup, routed and extracted                            -119.8 ps (507)
Hold at FF / SS, routed and extracted                  -6.0 / +0.9 ps
Insertion delay SS / FF                                546 / 327 ps
========================================== ============= =============

The second run routed clean in 33 iterations. Routing cost another 30 ps
against global routing, with the insertion delay up from 523 to 546 ps.

Our report of the first run read -361.6 ps on nets from input ports
(``west_rec_data[162]``, 64.9 fF on the port), where the router's own
repair session read -44.8 ps. We have not found the cause of the
difference. The second run's two readings agree.

What is still open
------------------

Setup at the routed database fails in three groups, all set by the RTL's
depth after a port or by the hub's 546 ps insertion delay::

    g_lane[3].u_lane.pop_slot[2] -> g_lane[3].u_lane.lane_data[38]      -119.8
    cg_en -> (AND5, AND3, AND4, OR3) -> u_root_gate.u_icg/ENA            -112.8
    bank0_rec_ready -> head_entry gate / u_release.credits[5]     -110.4 / -104.2

The ``cg_en`` budget counts from the registers' mean arrival (587 ps at SS),
while the root gate is clocked at 109 ps, so six gates after the pin don't
fit. Setup fails on the paths from the banks' ``rec_ready`` pins. With the three
gates removed, the head-entry gate became the worst (-89 ps), and the
credit counter's next state misses by up to 77 ps. Both run from the pin
through the take decision: seven to nine gates after 500 ps of input budget.
The flow can't recover that. The RTL must register the ready flags, or
decide the take for each bank ahead of the pin, before the hub can close.
