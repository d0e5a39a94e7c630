Hub placement: shared output registers
======================================

The first placement of the hub (``make hub-place``, SS, 5% derates, 30 ps
uncertainty, ideal clocks) missed by 124 ps. The failing endpoints were
outputs whose one register served pins on several edges of the 200 x
28.6 um outline::

    u_release.to_entry -> bank0_to_entry, bank1_to_entry, bank2_to_entry, bank3_to_entry   -124 ps
    rec_take, rl_valid, west_sel, links_up                                                 -5 to -70 ps

Fix
---

Each bank now has its own time-out order, entry and take registers, which
the placer puts at that bank's pins, and the hub's own logic reads internal
copies rather than the pin registers. The timer holds its count plus one, so
no incrementer sits ahead of the compare with ``cfg_timeout``. The lockstep
comparison against the previous RTL ran 400,000 cycles with no mismatch.

What remained were the scan chain ends (``scan_out[3]`` -88 ps), whose
chains ended 221 um from their pins. The stitch now cuts the flops into
wedges around the scan pins, so both ends of each chain sit within 10 um of
them (record: partition scan chain ends).

Results
-------

====================================== ========== ========== ==========
Placed hub, SS                         First      Registers  Scan ends
====================================== ========== ========== ==========
WNS, sign-off SDC                      -123.9 ps  -87.8 ps   -2.1 ps
TNS                                    -2.48 ns   -0.33 ns   -2.6 ps
Worst path without ``scan_out``        -123.9 ps  -46.0 ps   -2.1 ps
Flip-flops                             2,912      2,940      2,940
====================================== ========== ========== ==========

The last column is the flow's placement with repair after placement, which
the first two runs did not have. After the clock tree the hub reads
-385 ps; that run is open and not covered here.
