Hub: spare cells in the base layout
===================================

The hub was built from synthesis to its repair stage with its spare
clusters (run ``hub_spares_a``, build of commit 6b20060 on this branch,
``make hub-final`` with 4 threads) and judged by ``signoff run
signoff/lrm_hub.toml`` (run ``so_hub_spares``). The B1 stepping is to be
made on this database in metal only.

Clusters
--------

``flow/common/spares.tcl`` placed 16 grid clusters and, after global
placement, seven dense ones (placement log)::

    Spares: 16 grid clusters and 0 channel clusters fixed
    Spares: group timer centred at 118.22 4.09 um on 18 named and 99 cells
    Spares: group release centred at 118.55 10.19 um on 29 named and 129 cells
    Spares: 7 dense clusters fixed

The first placement left 760 supply pins open (``check_floorplan.py``,
``FAIL supply pins connected``), because ``global_connect`` passes over
don't-touch cells. The script now joins each spare's supply pins itself
before it marks the cell. The own spare check on the final database reads
every rule met::

    PASS cluster count: 16 grid, 0 channel, 7 dense clusters
    reach: every placed cell within 14.3 um of a cluster centre
    PASS spare share: 304 spares and 76 ties beside 20798 other cells, 1.44% (allowed 1 to 2% on the final layout)
    PASS low ties at most 13 inputs of their own cluster: 0 ties over []
    PASS kept net u_release.counting: driver _14719_/Y (AND3x4_ASAP7_75t_SL), 1 drivers, 3 loads: _14662_/B, place4768/A, place4767/A
    PASS kept net u_release.due: driver _14793_/Y (OAI21x1_ASAP7_75t_SL), 1 drivers, 2 loads: rebuffer7762/A, rebuffer6416/A

Kept timer nets
---------------

A ``keep`` attribute alone left ``u_release.counting`` in the synthesized
netlist with its driver and no load: ABC had rebuilt its loads from a copy
of its logic. Cutting both nets into port pairs around the mapping gave
them loads, but ABC then took each as an input arriving at zero. The count
enable entered the increment's carry chain (an INV and four OR gates
behind it) and the placed hub read -80.9 ps on ``cfg_timeout[0]`` to
``u_release.elapsed[16]``. With the loads of each kept net mapped in a run
of their own, the placed hub read -29.5 ps, but after the tree
``cfg_timeout[0]`` to ``u_release.to_valid[0]`` was 34.7 ps short, through
a compare that ABC, seeing it alone, had built as a ripple of seven MAJx2.
The gates that drive a kept net are now mapped in a run of their own for
the least delay (``flow/common/synth.tcl``). The synthesized cell area is
2,283.9 um2 against 2,285.8 um2 in release_1_2.

Results
-------

The flow's figures are read with ``flow/lrm_hub/flow.sdc`` at SS, hold at
FF. Run ``r13_hub`` is the hub of the full build of commit 027de15, the same
tree without spares, made at the same time.

============================== ============ ================ ============
Figure                         release_1_2  r13_hub          hub_spares_a
============================== ============ ================ ============
Placed utilization             50.4%        50.4%            50.3% (51.0%
                                                             with spares)
Setup, placed                  -27.0 ps     -27.0 ps         -30.6 ps
Setup, after the tree          \-           -6.5 ps          -16.4 ps
Setup, global route            \-           -20.1 ps         +5.7 ps
Setup, repair stage (flow)     \-           -38.2 ps         +0.8 ps
Sign-off setup at SS           +4.4 ps      not run          +1.8 ps
Sign-off hold at FF            +6.8 ps      not run          +1.9 ps
Port-register skew             28.5 ps      not run          41.9 ps
Placed cells (sign-off)        20,704       not run          21,178
Sign-off verdict               PASS         not run          FAIL
============================== ============ ================ ============

Sign-off passed 26 checks, among them structure, equiv, rtl, lvs,
constrained and routing, so the spare flops with their clock on a low tie
and their open outputs need no ``[[allow]]`` entry and no exception, and
``signoff/lrm_hub.toml`` is unchanged. It failed on one check::

    FAIL  electrical   11 of 13 items passed, 709 s
            fail slew/func/SS: 2 pins over; worst _22168_/B2 0.3206 ns (at most 0.32), _22198_/B2 0.3205 ns (at most 0.32)

Both pins hang on ``net5555``, a repair buffer (BUFx5 at x = 142.7 um) that
drives 17 select inputs in two groups, round x = 80 and x = 145 um, over
148 um of wire. No spare is on the net, and its nearest cluster stands
7.7 um from the failing pins. Design repair's 20% slew margin, applied with
placement parasitics, did not cover the routed wire by 0.6 ps. The repair
stage on the routed hub sizes for setup only.

Open
----

* The slew miss of ``net5555`` is not mended. A slew pass in the hub's
  repair stage (the next drive for the drivers of pins over the limit) is
  the likely fix, and was not tried.
* The port-register skew grew from 28.5 to 41.9 ps and the flow's skew at SS
  from 50.4 to 76.6 ps, which was not traced.
* The four-state reset simulation and flat timing with this hub were not
  run, since no top was built on it.

The scan shift simulation of the final hub (``scripts/scan_shift.py`` on the
repair stage's database) shifted every chain and left the 30 spare flops
out of the count::

    3062 flops shifted on 4 chains, 3062 scan flops in the netlist
    scan shift (lrm_hub): PASS
