Top: third route on the third bank and the second hub
=====================================================

The top was rebuilt from synthesis with the flow of ``lrm_top_second_route``
on the third bank view (``lrm_bank_routed_repair``) and the second hub view
(``lrm_hub_sizing_and_grid``), then routed in detail and signed off in full
in both modes (run ``so_topA``). The hub view predates the RTL freeze: its
netlist still ORs ``cg_en`` inside the wake logic. The freeze's two hub
changes leave the hub's cycle behaviour as it was, and the top's gate-level
runs pass on this netlist (gatesim 24 of 24).

The flow ran from ``make top-gds top-views`` with the hub's view target held
old (``-o build/lrm_hub/views/lrm_hub_slow.lib``), since the hub's RTL had
changed since that view was written. Six threads, detailed routing 48 min.

Results
-------

====================================== ================== ==================
Top, sign-off                          second route       this run
====================================== ================== ==================
Setup at SS, func                      -218.6 ps          -251.3 ps (7)
Setup at SS, shift                     -206 ps            -251.9 ps (8)
Hold at SS / FF, func                  -326.7 ps          +5.2 / +2.7 ps
Hold at SS, shift                      n/a                -42.4 ps (2)
Router violations                      17                 13
DRC markers                            n/a                2
Clock-pin slew at TT (limit 60 ps)     68.6 ps            150.0 ps (7 pins)
Static drop (limit 2.5%)               1.90% (estimate)   1.89%
Pins over the slew limit               1                  0
LVS, macros, electrical, IR            not all run        pass
====================================== ================== ==================

The inferred gate of the wait counter, whose enable synthesis had tied high,
is gone (``CLOCK_GATE_EXCLUDE``), and with it the 330 ps hold misses behind
it. Every setup miss in ``func`` is the hub's ``cg_en`` on this hub view.

Still failing
-------------

* Setup into ``u_hub/cg_en``, -251.3 ps. The frozen hub RTL moves the OR of
  ``cg_en`` next to the root gate, but its database was not under this top.
* Shift setup, -251.9 ps, from the raw ``rst_n`` through the reset
  synchronizer's scan bypass into ``u_clock_control.bank_cg_en[1]``.
* Shift hold, -42.4 ps, from ``scan_in[20]`` to ``u_encoder.bc_entry[15]/SI``.
* Clock-pin slew, 150 ps at TT on 7 registers led by
  ``u_encoder.bc_valid[1]``.
* 13 router violations and 2 M6 spacing markers at the hub's east edge
  (x = 346.2 um, y 81 to 99 um), where the hub's release pins stand every
  0.128 um on M6 with M4 between them. The west edge is clean since the hub
  stands on the top's tracks.
* The crossings check found the hclk chain now ending on
  ``u_ahb.default_q[42]``. The entry for the chain end names that register
  now, and ``--only crossings`` passes (run ``so_topA_cross``).

Flat timing on the same netlists (``make check-flat-timing``): setup
-281.0 ps at SS through ``u_hub``, hold -2.0 ps at SS and -13.3 ps at FF.
