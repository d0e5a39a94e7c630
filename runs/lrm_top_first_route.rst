Top: first detailed route on the hardened views
===============================================

The top was placed, clocked and globally routed on the first hardened
views of the bank and the hub (run lrm_top_hardened_views), then routed in
detail and streamed to GDS. Before the GDS merge the partitions were
replaced by their second routed databases (runs lrm_bank_sizing_and_grid,
lrm_hub_sizing_and_grid), whose outlines and pins are the same, so the GDS
and the sign-off run carry the second partitions.

What the reports say
--------------------

Detailed route, 20 iterations on 4 threads, 68 minutes::

    [INFO DRT-0199]   Number of violations = 6094.     (first pass)
    [INFO DRT-0199]   Number of violations = 9.        (last pass)
    Total wire length on LAYER M8 = 273 um.

The nine violations (seven M7 shorts, two M8 spacing to VDD) all lie at
x = 143.5 um, the hub's west edge, where the west record and the bank 0 and
bank 2 return lanes enter the hub. The M8 wire is there too.

A first run that ended the detailed router's range at M7 stopped at once::

    [ERROR DRT-0155] Guide in net ret_em_prio[0] uses layer M8 (16) that is outside the allowed routing range [M2 (4), M7 (14)]

The global router's top layer is M8 at no capacity (the fix that let the
top route over the partitions), and 85 of its guides still use M8 there.

First sign-off run (``build/so_land_top``)::

    FAIL  slack       setup/func/SS: -0.22351 ns, u_clock_control.hub_cg_en to u_hub/cg_en
                      hold/func/SS: -0.30349 ns, link_pins_last_q[3] to u_allocator.wait_count_q[0]/SI
    FAIL  electrical  slew/func/SS: 2372 pins over; worst partition_rst_n[3]/SE 61.22 ns
    FAIL  clocks      slew/func/TT: 137.09 ps (at most 60), u_encoder.bc_entry[21]/CLK
    FAIL  macros      lef/lrm_bank: 12 differences from the LEF that the layout was made with (Vt layer obstructions)
    FAIL  drc         29 M8 spacing markers (M8.S.1, S.4, S.5) at x = 143.8 to 144.0 um
    FAIL  levels      the bank's and hub's whole runs say FAIL
    ERROR rtl, structure, crossings, equiv, power, ir, gatesim (final):
          Cannot add cell `\clkdelay_registers_0_0' because a signal with the same name was already created

Diagnosis and fixes
-------------------

* The balancing chains named each net after its buffer, which Yosys
  rejects. ``cts_post.tcl`` now names the nets apart, and a last step of
  the GDS target renames them on a database built before that
  (``net_names.tcl``, 35 nets here); the failed checks ran again on the
  renamed database (``build/so_land_top2``).
* ``scan_en`` reaches 2,222 pins with no buffer, since the flow holds it at
  0 and repair never sees the net. The top needs what the partitions got
  in their second round: the net left free in the flow with a false path,
  so that repair buffers it. The SI hold misses ride on that slew.
* ``hub_cg_en`` into the hub's ``cg_en``: the hub's output terms pass
  eight gates before the enable register, which is clocked early to meet
  the partition's pin budget. Registering those terms once is an RTL change
  still to make.
* The Vt-layer obstruction differences come from building the top on the
  first bank view and checking it against the second; the next top run
  starts from the second views.
* The M8 guides need the global route to end at M7 without losing the
  capacity over the partitions, or a guide step that moves them down.
