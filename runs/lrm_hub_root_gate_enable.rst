Hub clock tree: the root gate's enable
======================================

After the hub's clock tree the functional timing fell from -2.1 ps at
placement to -385 ps, and to -413 ps at global route. Every failing path
ended on the enable of the root clock gate::

    bank0_rec_ready (in, 500 ps budget) -> 5-level OR tree -> u_root_gate.u_icg/ENA
      clock network delay at the registers 517 ps, at the root gate 89 ps   slack -412.7

Cause
-----

The root gate sits at the clock pin, so its clock arrives about 430 ps ahead
of the registers at SS. A port whose budget counts from the registers' mean
clock arrival has nothing left by the time it reaches the gate. The hub fed
the reset, the banks' record and head flags and ``cg_en`` straight into the
enable.

Fix
---

* The reset and the banks' record and head flags pass a register on the
  free-running clock before they reach the enable (RTL). The top's own gate
  control already holds the gate open while packets are in flight, so the
  extra cycle costs nothing.
* ``cg_en`` keeps its direct path, because the bank's first admission after
  idle needs it in the same cycle. Its budget at the partitions is now
  150 ps, with the top's gate-control register for each partition placed
  beside that partition's clock pin.

Results
-------

==================================== =============== ===============
Hub after the tree, SS, func.sdc     Before          After
==================================== =============== ===============
WNS                                  -385.3 ps       -46.6 ps
TNS                                  -592 ps         -98 ps
Hold at FF                           14.8 ps         14.8 ps
Insertion delay SS / FF              446 / 263 ps    445 / 263 ps
==================================== =============== ===============

The worst paths left are single output registers (``bank2_to_valid``
-46.6 ps, ``bank0_rec_take`` -12 ps) and two gating checks on inferred
gates fed by ``rst_n`` and ``bank0_rec_ready`` (-22 and -16 ps). The same
budget question applies to the bank's ``cg_en`` path, which was -56 ps at
its tree before the change; the bank has not been rerun with it.
