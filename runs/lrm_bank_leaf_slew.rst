Bank: clock-pin slew of the long leaves
=======================================

The bank's worst clock-pin slew was 59.7 ps at TT against the limit of 60
in release_1_2 and in the B0 bank, on ``scoreboard_field_valid[1]``. This
run finds why the clock leaf stage left it there, changes how the stage
splits a leaf, and brings the worst pin to 41.0 ps at TT in sign-off (run
``so_bank_tree``, on the bank of ``lrm_bank_tree_routing``).

Cause
-----

The leaf stage (``flow/lrm_bank/clock_leaves.tcl``) gave each register over
57 ps at SS a BUFx6f of its own, placed beside it and fed from its leaf,
and routed the leaf again. On release_1_2 that made the worst pin. Leaf
``clknet_1_0__leaf__16580_`` (driver at 104.0, 25.5 um) reached
``scoreboard_field_priority[4]`` at 131.0, 10.4 um (59.7 ps at SS) and
four ``scoreboard_field_valid`` registers at 84 um (34.4 ps). The stage put
the new buffer at the far register, so the leaf kept its full length, now
with a BUFx6f input as its far load. Routed again it ran 105.5 um, 39 um
of it on M6:

================================ ============ ============ ============
``scoreboard_field_valid[1]``    base         leaves       repair
================================ ============ ============ ============
Clock-pin slew at SS (flow)      34.4 ps      57.5 ps      63.0 ps
Clock arrival at SS              442.8 ps     450.2 ps     451.9 ps
================================ ============ ============ ============

The repair stage did not touch the leaf, and the last 5.5 ps came from the
wires routed beside it. The split buffer's own input read 80.7 ps. Each
split register was also clocked about 15 ps later, which is why the stage
had kept the port register ``u_release.head_wait`` (56.1 ps) off the list.

Fix
---

A leaf with a register over 50 ps at SS in the flow's extraction is split
in two. The registers nearer to the slow ones than to the leaf's driver
move to a copy of that driver, fed from the driver's own input net and
placed at their middle. They keep the same number of stages, so their
arrival moves by a few ps instead of 15, and the port register needs no
exception. A leaf whose registers all gather round the slow ones would
keep a single driver, moved among them. The leaf, the new net and the
parent net lose their wires and are routed again in the stage's own
session, as before.

Sign-off reads about 5% under the flow's SS figure at TT (59.7 against
63.0 ps on the worst pin of release_1_2). The 50 ps threshold leaves the
leaves that are routed again about 7 ps under the limit before they are
read at TT.

Results
-------

On the base of ``bank_tree_gates`` the worst pins read 52.9 ps at SS
(against 73.3 ps in release_1_2, whose base had the far gated branches).
The stage split two leaves and routed six nets again, clean after the
fourth pass::

    Leaf clknet_leaf_25_clk_gated_regs: 1 of its registers on clock_split1, fed from clknet_2_2__leaf_clk_gated_regs
    Leaf clknet_1_1__leaf__16599_: 3 of its registers on clock_split2, fed from clknet_0__16599_
    ECO: 2 leaf drivers new or moved, 6 nets to route again

================================== ============ ============ ==============
Pin, slew at SS (flow)             Base         Leaves       Arrival change
================================== ============ ============ ==============
``scoreboard_field_priority[156]`` 52.9 ps      14.2 ps      -6.2 ps
``scoreboard_field_priority[153]`` 52.6 ps      14.2 ps      -6.2 ps
``u_release.head_wait``            52.6 ps      14.8 ps      -1.5 ps
Rest of ``clknet_leaf_25_...``     52.6 ps      25.4 ps
Rest of ``clknet_1_1__leaf__16599_`` 52.9 ps    18.0 ps
================================== ============ ============ ==============

=================================== ================ ================
Bank, sign-off                      release_1_2      so_bank_tree
=================================== ================ ================
Clock-pin slew at TT (limit 60)     59.7 ps          41.0 ps
Worst pin at SS, flow extraction    63.0 ps          43.8 ps
Port skew at SS (limit 50)          26.8 ps          27.5 ps
Setup at SS, func                   +5.8 ps          +5.8 ps
Hold at FF                          +3.5 ps          +3.0 ps
Verdict                             PASS             PASS (28 checks)
=================================== ================ ================

The worst pin is now ``scoreboard_field_valid[258]`` at 43.8 ps at SS, on
a leaf under the threshold that the stage left alone.

Not run or not met
------------------

* The copy of ``clkbuf_leaf_25_clk_gated_regs`` hangs on a parent that was
  routed again to reach it, and its input reads 64.7 ps at SS. Sign-off
  counts register clock pins only, so it does not show, but it is the
  slowest edge in the tree.
* The stage was not run on the release_1_2 base with its route, only its
  split (``leaves_test``, six leaves, 18 nets). The figures above are from
  the new base alone.
* The B0 bank on this hand-off reads the same 41.0 ps at TT (run
  ``so_bank_eco_tree``, SIGNOFF PASS).
