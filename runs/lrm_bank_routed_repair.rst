Bank: slew margin, clock skew in routing and a repair stage on the routed database
==================================================================================

The bank's previous routed database missed setup by 26.3 ps at SS, all of
it on the merge paths, and had 54 pins over the 320 ps slew limit. This run
rebuilt the bank from synthesis with a slew and capacitance margin for
design repair, looked at why the clock skew grows after the tree, and tried
a repair stage on the routed database. The routed database that this run
delivers is the flow's own (``base``), without that repair.

Clock skew after the tree
-------------------------

The skew at SS is measured over the registers' clock pins. In the previous
run it went from 56 ps after the tree to 101 ps at global routing and 114 ps
extracted, so most of the growth comes before detailed routing.

* The clock layer range is not the cause. The block already carries
  M4 to M6 for clock nets, and the trunk nets are routed there. The global
  router keeps that range off the leaf nets, which took 40% of the routed
  clock wire onto M2 and M3 (8,400 of 21,300 um in the previous database).
  A ``set_routing_layers -clock M4-M6`` hook before global routing changed
  nothing and was dropped.
* The late registers sit under a few gated branches. From the tree to
  global routing the mean register arrival moved 16 ps, but the twelve
  registers behind each of four clock gates moved 25 to 43 ps. Each of those
  gates (ICGx1) stands 16 to 18 um away from the BUFx24 that starts its
  branch, while most gates stand within 2 um of it (correlation 0.51 over
  137 branches). In the worst one, the gate's output net is 17.8 um long
  and a third of it runs on M3.
* The early registers are scoreboard field registers under short branches.
  The merge paths end on them, so the skew counts fully against those paths.

Moving the clock gates next to their branch buffers after the tree, or
sizing those gates up, is the fix for the next build. It was not tried,
because it needs a new tree and a new route.

Changes
-------

* ``SLEW_MARGIN`` and ``CAP_MARGIN`` of 20% for every design repair
  (``flow/lrm_bank/config.mk``).
* A repair stage on the routed database (``flow/lrm_bank/repair.tcl``, make
  target ``bank-repair``). It reads the flow's extraction for each corner
  and the flow's constraints, removes the fill, and runs design repair,
  setup repair on the worst tenth of the failing endpoints and hold repair
  inside an incremental global route. Cells that repair left alone are
  locked during legalization, only nets whose pins changed or moved lose
  their wires, and the detailed router runs on the block. It then places
  fill, connects supplies and fails on any router violation. The stock
  finishing steps run on it as the flow variant ``repair``.
* The repair session cuts the flow-only test_mode bound at the root gate's
  test enable. The input delay counts from the mean clock arrival (472 ps)
  while the root gate is clocked at the pin (87 ps), so that path missed by
  15 to 21 ps after every repair. In a first attempt it took the setup
  repair's iterations until the run was stopped.

Results
-------

Flow reports at SS (``func.sdc``, and ``flow.sdc`` with the 60 ps merge
margin):

=================================== ================ ================
Bank                                Previous run     This run
=================================== ================ ================
Setup after the tree, func / merge  +5.1 / +1.7 ps   +1.4 / +1.3 ps
Setup at global route, func / merge +0.3 / -22.8 ps  +1.2 / +0.9 ps
Setup extracted, func               -26.3 ps (169)   -50.0 ps (72)
Setup extracted, merge margin       -86.3 ps         -53.0 ps
Hold at FF, extracted               +4.7 ps          +4.1 ps
Skew at SS: tree / global / routed  56 / 101 / 114   52 / 74 / 83 ps
Slew or capacitance violators       54 (sign-off)    0 (flow report)
Detailed route violations           0                0
Cell area                           5,299 um2        5,281 um2
=================================== ================ ================

Sign-off of this run's database (``build/so_bank3/report.json``):

=================================== ================ ================
Bank                                Previous run     This run
=================================== ================ ================
Setup at SS / TT / FF, func         -26.3 / +46.7 /  -50.0 / +44.7 /
                                    +69.6 ps         +69.5 ps
Output setup at SS, func            met              -0.14 ps (1)
Hold at FF / SS                     +4.7 / +10.4 ps  +3.2 / +12.1 ps
Pins over the 320 ps slew limit     54               0
Clock pin slew at TT (limit 60)     51.3 ps          70.9 ps (4 pins)
Clock skew at SS                    114 ps           83 ps
IR drop (limit 0.5%)                0.47%            0.46%
Router violations, DRC              0, pass          0, pass
=================================== ================ ================

The worst extracted path runs from ``ret_field_select[68]`` into
``inj_armed``, launched at 488 ps and captured at 441 ps, through four hold
buffers that repair added for the fast corner::

    488.0  ret_field_select[68]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
   1098.8  hold5823/Y (BUFx2_ASAP7_75t_R)
   1249.5  hold3896/Y (BUFx2_ASAP7_75t_R)
   1450.3  inj_armed$_SDFF_PN0_/D (SDFHx4_ASAP7_75t_L)
    -50.0  slack (VIOLATED)

The repair stage, run on this database, brought the flow's setup at SS from
-53.0 ps (998 endpoints) to 0.0 ps (1 endpoint) by its own estimate, which
times new and changed nets without wire. It sized 218 cells for setup (56
up, 162 to a faster Vt), added 19 buffers for slew and 86 for hold (+10.0 ps
at FF) and left 716 nets to reroute. The detailed router did not keep the
other wires. It ran its passes over the whole block like a new route::

    [INFO DRT-0199]   Number of violations = 22909.
    [INFO DRT-0199]   Number of violations = 8737.
    [INFO DRT-0199]   Number of violations = 6971.
    [INFO DRT-0199]   Number of violations = 6198.
    [INFO DRT-0199]   Number of violations = 5941.

That is slower than the first route of the block (1,271 after the fourth
pass), and the run was stopped after 32 minutes of detailed routing, so no
repaired database exists.

Still failing or unchecked
--------------------------

Sign-off of the delivered database (both modes):

* Setup at SS in func, -50.0 ps over 68 endpoints (0.86 ns in all). The
  worst is ``inj_armed`` from ``ret_field_select`` (-50.0 ps), the next are
  ``ret_select`` registers from the ``rst_n`` and ``rl_entry`` inputs (-36
  to -22 ps), whose budgets count from the mean clock arrival while these
  registers are clocked early. All met at global routing (+1.2 ps) and lost
  the margin in detailed routing, where the late gated branches above and
  the hold buffers on these paths count against them.
* Output setup at SS in func, -0.14 ps on ``rec_data[317]`` from
  ``u_release.rec_data[317]``.
* Clock pin slew at TT, 70.9 ps against 60 on four scoreboard priority
  registers (``scoreboard_field_priority[147]`` the worst), in both modes.
  Their leaf net (``clknet_1_1__leaf__16598_``) reaches six registers spread
  over 56 um, mostly on M2 and M3.
* The record check: the setup figure (-50.0 ps) no longer matches the
  recorded -26.3 ps.
* The electrical check passes (no pin over the slew, capacitance or fanout
  limit), so its pending row must go.

Every other check passed: function, coverage, mutants, gate-level runs,
equivalence, crossings, placement, macros, grid, routing, LVS, DRC, power
(40.4 mW), IR drop and the constraint checks.

Not done: the repair stage has no routed result, so its 0-violation rule and
its timing were not checked on a real database. The clock gates far from
their branches were found but not moved.
