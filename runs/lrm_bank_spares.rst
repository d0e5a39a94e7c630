Bank: spare cells at placement and the merge endpoints
======================================================

The bank was placed with its spare clusters (run ``bank_spares_a``, build of
commit 6b20060 on this branch, ``make bank-place`` with 2 threads). The
design review record (row P6) asks whether the dense clusters, placed after
global placement at the merge compare, cost the merge endpoints the setup
margin that the base keeps for the B0 change. A second placement of the same
netlist and floorplan left the dense clusters out (run
``bank_spares_nodense``, ``SPARE_DENSE`` empty), and run ``r13_bank`` is the
bank of the full build of commit 027de15, the same tree without spares.

Clusters
--------

The grid takes 9 x 2 clusters over the logic band under the memories, and
one cluster goes into each channel between two memories that holds rows
(placement log)::

    Spares: channel cluster c0 at 25.30 45.63 um
    Spares: channel cluster c1 at 73.79 45.63 um
    Spares: channel cluster c2 at 109.43 45.63 um
    Spares: channel cluster c3 at 141.24 40.77 um
    Spares: 18 grid clusters and 4 channel clusters fixed
    Spares: group merge centred at 152.26 12.39 um on 24 named and 93 cells
    Spares: group decode centred at 136.99 20.63 um on 10 named and 29 cells

The channel between metadata memories 1 and 2 is 0.03 um wide and holds no
row, so it takes no cluster. The own spare check on the placed bank meets
every rule, with 376 spares and 94 ties. Their share of the cells before the
tree is 2.03%, which the check reports but holds to 1 to 2% only on the
final layout, where the tree and the hold buffers are counted too.
``check_floorplan.py`` passes at global placement and at placement (the
pin-access halo included), and the constraint check passes on both
constraint sets with the 36 spare flops left out of the unclocked count.
``signoff run signoff/lrm_bank.toml --early`` on the placed bank (run
``so_bank_spares_early``) passed lock, placement, exceptions, constrained
and sdc.

Merge endpoints
---------------

The merge endpoints (scoreboard next state, result write mask and enable)
carry a maximum delay of the period less 60 ps in ``flow/lrm_bank/flow.sdc``.
Their worst slack against it at SS, placement parasitics:

============================== ============ =================== ============
Figure                         r13_bank     bank_spares_nodense bank_spares_a
============================== ============ =================== ============
Spares                         none         grid and channels   all
Merge endpoints, worst slack   +44.0 ps     +33.1 ps            +38.1 ps
Merge path arrival             821.7 ps     829.5 ps            824.7 ps
Setup (flow.sdc)               +0.9 ps      +0.6 ps             +4.2 ps
Hold at FF                     +1.2 ps      +2.0 ps             +2.0 ps
Utilization without spares     52.5%        52.5%               52.5%
Utilization with spares        52.5%        52.9%               53.0%
Merge slack after the tree     0.0 ps       not built           +1.2 ps
Merge slack, global route      -1.3 ps      not built           +0.4 ps
Setup, global route            -13.6 ps     not built           -12.7 ps
Hold at FF, global route       +5.6 ps      not built           +10.0 ps
Global route overflow          \-           not built           0
============================== ============ =================== ============

After the tree and the repair that follows it, the merge figures read
against the constraint's own margin, which the repair works to, so the two
runs' figures there are near zero. ``bank_spares_a`` was taken on through
global routing (``make bank-route``, stopped before the detailed route for
lack of time), where its merge endpoints read 1.7 ps better than
``r13_bank``'s and its global route wire length is 289,218 um against
280,189 um.

The worst merge path of both runs with spares runs from
``u_scoreboard.scoreboard_timed_out[62]`` at x = 8.6 um across the band's
128:1 read to the compare beside the merge clusters (three of its cells
stand 1.3 to 2.2 um from them) and on to
``u_scoreboard.scoreboard_field_priority[905]``. The dense clusters did not
cost this path: with them the merge slack is 5.0 ps better than without
them. Against the bank without spares the grid costs 5.9 to 10.9 ps at
placement, which is within the spread of two placements of one netlist, and
the merge endpoints keep more than 33 ps over their 60 ps margin. The dense
clusters therefore stay after global placement.

Open
----

* The placed figure says little about the routed margin: the base bank of
  release_1_2 placed with +44 ps here and ended 24 ps under the margin once
  routed (``signoff/pending``, row ``b0_merge_margin``). The bank with spares
  was taken through the tree and global routing but not routed, and was not
  judged by sign-off, so ``signoff/lrm_bank.toml`` is unchanged and the
  spares' final share, the B0 bank on this base and the bank's sign-off
  items from the spares are not known.
