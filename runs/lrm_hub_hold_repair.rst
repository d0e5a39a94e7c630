Hub: hold and a supply spacing on the routed hub
================================================

The hub built from the mended credit RTL routed clean by the router's own
count, but the sign-off run on it (so_hub_credit_a) failed slack, routing and
DRC:

::

    fail hold/func/SS: -0.014845 ns (at least 0), arrive_data[4]$_DFFE_PP_/QN to
      g_buffer[0].u_buffer.entries[256]$_DFFE_PP_/D; 43 of 6157 endpoints miss
    fail hold/func/FF: -0.001643 ns (at least 0), g_lane[1].u_lane.head_select[13]$_SDFF_PN0_/QN
      to g_lane[1].u_lane.head_select[15]$_SDFF_PN0_/SI; 1 of 6157 endpoints miss
    fail rules/Metal_Spacing/M4: 1 ... VDD and net4803 at 112.323 28.875 um
    fail rule/M4.S.1: 2 of 'Min. vertical spacing between M4 : 24nm' at (112.32, 28.87)

Cause
-----

* Hold at SS. The return registers (``arrive_data``) are clocked through
  their own gate on the free-running clock, and the buffers' entries through
  the root gate. In this build the root gate drove its 32 fF branch with a
  258 ps slew at SS, so the entries were clocked 109 ps after the registers
  that feed them, through one inverter of 91 ps. The tree's hold repair runs
  at placement, and the repair stage on the routed hub only mended setup.
* The M4 wire end of ``net4803`` (a lane data input) sits within the
  end-of-line keep-out of the VDD stripe at the hub's top edge. The router's
  passes did not mark it, and a check over the whole hub with every routing
  layer does.

Fix
---

The hub's repair stage (``flow/lrm_hub/repair.tcl``) gained two steps after
its setup passes.

* Hold: each register pin under 3 ps of hold at any corner takes a BUFx2 in
  front of it, placed on its register and then legalized, if its setup slack
  keeps the buffer's delay. Three rounds took 109 buffers. The stage's
  estimate reads -1.1 ps after the third round, because a net that loses one
  of its loads also loses its extracted parasitics until it is routed again.
* Supply spacing: the router's check (``drt::check_drc``) over the die with
  every routing layer, after which the signal nets that share a marker with
  VDD or VSS lose their wires and are routed with the stage's other nets. It
  found ``net4803`` alone.

Results
-------

The trial (run hub_hold_trial, a variant of its own on the same routed hub)
and the stage in the release build (run release_1_4) are the same script on
the same database. The stage's repair route took 141 nets from 565
violations to 0 in five passes.

================================= ================== ==========================
Figure, flow extraction           routed hub         after the repair stage
================================= ================== ==========================
Setup at SS                       -19.2 ps           +4.2 ps
Hold at FF                        -1.6 ps            +5.2 ps
Hold at SS                        -14.8 ps           +3.3 ps
Hold endpoints under 0            44                 0
Cells to SLVT, hold buffers       0, 0               12, 109
================================= ================== ==========================

The trial read +5.0 ps setup, +5.3 ps hold at FF and +3.7 ps at SS before
its nets were routed with the supply net added.

Unchecked
---------

* The root gate's slow branch itself stays. The tree is built as before,
  and we did not look for why this build's root branch is heavier than the
  hub of so_hub_int, which held +2.0 ps of hold.
* The router's check over the whole hub lists 205 markers, 203 of them
  between signal nets, which the sign-off run's routing check does not report.
  Only the markers with a supply net are acted on.
