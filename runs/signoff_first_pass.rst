First full sign-off runs of the partitions
==========================================

We ran ``signoff run`` in full, in both modes, on the first routed bank and
hub (commit 927b56f databases). Both come out SIGNOFF FAIL. Function, logic,
layout and deck checks pass at both levels, including the gate-level bench
on the synthesized and final netlists, equivalence, crossings, DRC and LVS.
What fails is timing, electrical limits and static drop.

Bank (``build/so_int_bank``, ``-j 3``, about 15 minutes)::

    FAIL  slack        setup/func/SS: -0.040625 ns, adm_apply$_SDFF_PN0_/QN to _31024_/ENA; 20 of 7082 endpoints miss
    FAIL  clocks       slew/func/TT: 65.591 ps (at most 60); 6 of 3190 pins over
    FAIL  electrical   slew/func/SS: 177 pins over; worst _31079_/SE 0.9676 ns (at most 0.32)
                       port_buffers: scan_out[0..3] meet logic with no buffer
    FAIL  ir           drop/VDD: 1.0041 % (at most 0.5), 7.03 mV at clkbuf_macro_u_result0_u_macro
    ERROR record       runs/signoff.csv has no row for lrm_bank
    SIGNOFF FAIL lrm_bank: 23 passed; failed: ir, slack, clocks, electrical, record

Hub (``build/so_pd_lrm_hub``, ``-j 4``, about 21 minutes)::

    FAIL  slack        setup/func/SS: -0.11984 ns, g_lane[3].u_lane.pop_slot[2] to lane_data[38]; 437 of 5926 endpoints miss
                       output_setup/func/SS: -0.017876 ns to bank0_rl_upd0_data[1]
                       hold/func/FF: -0.005952 ns, arrive_data[27] to g_buffer[0].u_buffer.entries[153]
    FAIL  electrical   slew/func/SS: 445 pins over; worst _41366_/SE 0.8235 ns (at most 0.32)
    FAIL  ir           drop/VDD: 0.59543 % (at most 0.5)
    ERROR record       runs/signoff.csv has no row for lrm_hub
    SIGNOFF FAIL lrm_hub: 23 passed; failed: ir, slack, electrical, record

Causes
------

* The flow holds ``test_mode`` at 0 by case analysis, so design repair never
  buffers the net that reaches every clock gate's SE pin. Most of the slew
  misses at both levels are that net.
* The four ``scan_out`` ports are still tied low when the flow buffers the
  ports, and get their driver only when the chains are stitched.
* Scan flops are in the don't-use list, there so that synthesis does not
  map to them, which also stops repair from sizing them. The hub's worst path
  starts at an SDFHx1 whose QN drives a fanout with 321 ps of slew.
* ``cg_en`` into the root gate is budgeted from the mean register arrival
  (587 ps in the hub), while the gate is clocked at the pin. The top drives
  it from a register beside the partition's clock pin, so pin timing is the
  honest budget.
* The hub's ``bank0_rec_ready`` paths into the credit counter and the head
  entry's gate leave the 500 ps after the pin too little logic time; the
  fix is in the RTL (compute both counter results ahead and select late).
* The partition grids drop 1.0% (bank) and 0.6% (hub) against 0.5%, worst at
  the result memories' clock buffer on the bank's north edge.

Not run here: the top's sign-off (its detailed route was still going) and
``--record``, so the record check stays in error until a run records its
figures.
