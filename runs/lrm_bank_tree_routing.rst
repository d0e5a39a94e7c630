Bank: the clock tree in routing
===============================

The bank's clock skew at SS grew from 51.8 ps after the tree to 74.1 ps at
global routing and 82.9 ps routed in release_1_2, and 83.4 ps in the
database that the repair stage hands off. We measured where it grows on the
release_1_2 databases, moved the first buffer of the far gated branches
beside their gates, and rebuilt the bank from the tree (run
``bank_tree_gates``). The skew now stays at 52 ps through routing.

Measurement
-----------

Each register's clock arrival at SS (midway between early and late, as the
flow's reports and sign-off take it) was read on ``4_cts.odb`` with the
placement estimate, on ``5_1_grt.odb`` with the global routing estimate, and
on ``6_final.odb`` of the base, ``leaves`` and ``repair`` variants with the
flow's extraction. The tree is the same cell for cell in all of them, so
each stage delay can be compared net by net. Arrivals in ps, minimum, mean
and maximum:

=============================== ========= =================== =================== ===================
Registers (release_1_2)         Count     After the tree      Global route        Routed
=============================== ========= =================== =================== ===================
Free-running                    685       448.1 455.3 465.0   461.3 469.8 485.0   462.3 470.7 483.8
Gated, gate within 5 um         2,157     413.2 431.7 462.0   426.9 447.2 477.5   430.3 450.4 480.6
Gated, gate 5 to 18 um away     348       427.7 443.9 458.3   444.5 463.8 500.9   449.0 470.5 513.2
=============================== ========= =================== =================== ===================

"Gate" is the inferred ICGx1 of a scoreboard entry, and the distance is the
one from the gate to the BUFx24 that the tree builder put at the middle of
the entry's registers to start its branch. The trunk above the gates adds
14.5 ps from the tree to routing, the same for every register. The 348
registers behind 29 far gates spread from 31 to 64 ps and reach the late
end of the bank. Of the 42.6 ps that the latest 50 registers gained, the
gate stage took 17.8 ps and the branch buffer after it 6.3 ps. With the
gate stage's change taken out, the routed skew would read 57.4 ps.

Clock wire by net class, on the routed base of release_1_2 (lengths in um,
estimate at 0.172 fF and 19.3 ohm per um as ``set_wire_rc -clock -layer
M5`` gives, times the half perimeter; extracted values summed from
``6_final.spef``):

============ ===== ====== ====== ===== ===== ===== ===== ===== ========== ========== ========== ==========
Nets         Count HPWL   Routed M2    M3    M4    M5    M6    C estimate C extract  R estimate R extract
============ ===== ====== ====== ===== ===== ===== ===== ===== ========== ========== ========== ==========
Trunk        114   1,493  1,554  35    88    702   467   262   256 fF     319 fF     29 kohm    54 kohm
Gate output  136   567    607    28    51    213   192   122   97 fF      133 fF     11 kohm    28 kohm
Gated inner  142   3,329  3,566  38    167   1,397 1,156 809   571 fF     801 fF     64 kohm    106 kohm
Gated leaf   309   11,439 14,046 2,244 4,770 3,990 2,115 927   1,963 fF   2,906 fF   221 kohm   559 kohm
Free leaf    35    758    1,139  690   393   39    4     12    130 fF     221 fF     15 kohm    76 kohm
All          736   17,587 20,911 3,035 5,469 6,341 3,934 2,133 3,018 fF   4,379 fF   339 kohm   824 kohm
============ ===== ====== ====== ===== ===== ===== ===== ===== ========== ========== ========== ==========

* The clock nets carry no non-default rule (``-apply_ndr none``, for the
  reason given in ``config.mk``), so they take full coupling. Extracted
  capacitance is 1.45 times the estimate over the whole tree, on every
  class. Routed length is 1.19 times the half perimeter.
* ``MIN_CLK_ROUTING_LAYER`` (M4) reaches only nets that drive buffers. The
  leaves take the signal layers: half of the gated leaves' wire and 95% of
  the free-running leaves' wire is on M2 and M3, which is most of the
  difference in resistance.
* On nets driven by a BUFx24 the error costs a few ps and the same on every
  branch. On a far gate it does not: ``_16555_`` (ICGx1 to
  ``clkbuf_0__16555_``, 17.8 um apart) was routed 32.8 um long over M3 to
  M6 with 6.7 fF and 1.06 kohm, the gate's output slew read 84 ps after the
  tree, 133 ps at global routing and 142 ps routed, and its registers came
  56 ps later (456.6 to 513.2 ps). The 16 gates whose branches grew more
  than 5 ps all stand 6 to 18 um from their buffer (correlation 0.75
  between distance and growth).
* The clock leaf stage and the repair stage change the skew by 0.5 ps.

The merge margin was not taken by this growth. The worst merge endpoints
are the earliest entries (430 to 445 ps routed), not the far branches, and
their launch registers (``ret_select``, ``ret_field_select``) moved 7 ps
from the tree to routing while the captures moved 20 ps. What the merge
paths lose between global routing and the routed base is data path: the
worst path's data delay read 650 ps after the tree and 735 ps routed
(global routing +8.1 ps, routed -51.8 ps against the margin). In the
release_1_2 hand-off only ``inj_armed`` ended under the 60 ps margin
(-26.3 ps, launched from ``ret_field_select[4]``); the other 8 of the
repair stage's 9 endpoints lay between 0.3 and 5 ps above it, inside the
stage's own 5 ps working margin.

Fix
---

* After the tree, each gated branch's first buffer that stands more than
  5 um from its gate is placed beside the gate, before the hook's
  legalization and timing repair (``flow/common/cts_post.tcl``, bank only,
  30 of 136 branches). The long wire then hangs on the BUFx24. The hub
  sources the same hook and keeps its branches as built.
* The repair stage no longer resizes cells. In this build it sized 27
  cells, and the nets of those cells, routed again in a session of their
  own around the merge logic, came back up to 2.5 times their capacitance
  (``net3423`` 10.4 to 25.4 fF, the launch net of ``ret_field_select[107]``
  23.6 to 33.0 fF with a 419 ps slew). The stage estimated -15.4 ps against
  the margins and the extracted ``func.sdc`` read -93.4 ps at SS on 390
  endpoints (run ``bank_repair_sized``). With Vt swaps only, the estimate is
  exact, since no wire changes.

Results
-------

Flow reports at SS and FF (``flow.sdc`` holds the merge margin):

======================================= ================ ================
Bank                                    release_1_2      bank_tree_gates
======================================= ================ ================
Skew after the tree                     51.8 ps          51.8 ps
Skew at global route                    74.1 ps          58.7 ps
Skew routed, base                       82.9 ps          52.6 ps
Skew routed, hand-off (``repair``)      83.4 ps          52.4 ps
Setup after the tree, func / merge      +1.4 / -21.2 ps  +0.8 / -20.6 ps
Setup at global route, func / merge     +1.2 / -15.2 ps  -2.5 / -13.6 ps
Setup routed base, func                 -50.0 ps (72)    -27.7 ps (80)
Setup hand-off, func                    +6.3 ps          +6.3 ps
Hold at FF, hand-off                    +4.2 ps          +3.0 ps
Repair stage: cells to SLVT, sized      380, 4           337, 0
Repair stage estimate, worst            -24.3 ps (9)     -24.1 ps (79)
Cell area                               5,281.5 um2      5,288.3 um2
======================================= ================ ================

The func misses at global routing are three input paths from
``rl_entry[0]`` into ``ret_select``, as in ``lrm_bank_gated_branches``.
The flow-report merge figures are the ``test_mode`` bound at the root gate,
which the repair stage relaxes.

The registers behind the 29 formerly far gates now read 417.8 to 445.3 ps
after the tree and 431.5 to 457.6 ps routed (a spread of 26 ps, against
64 ps before). The latest registers are the free-running ones (478.5 ps),
the earliest the same entries as before (426.0 ps): the remaining skew is
the one the tree builder left.

Sign-off of the hand-off (``signoff run signoff/lrm_bank.toml -j 4``, run
``so_bank_tree``, ``build/signoff/lrm_bank``): SIGNOFF PASS, 28 checks.

=================================== ================ ================
Bank                                release_1_2      so_bank_tree
=================================== ================ ================
Clock skew at SS                    83.4 ps          52.4 ps
Clock latency at SS                 457.0 ps         451.0 ps
Port skew at SS (limit 50)          26.8 ps          27.5 ps
Clock-pin slew at TT (limit 60)     59.7 ps          41.0 ps
Setup at SS / TT / FF, func         +5.8 / +46.6 /   +5.8 / +46.7 /
                                    +68.6 ps         +74.1 ps
Hold at FF / SS                     +3.5 / +12.0 ps  +3.0 / +17.4 ps
Power                               39.8 mW          39.8 mW
IR drop (limit 0.5%)                0.46%            0.46%
Router violations                   0                0
=================================== ================ ================

The B0 bank, built on this hand-off (``make bank-eco bank-eco-views``) and
signed off with ``signoff run signoff/lrm_bank_eco.toml -j 4`` (run
``so_bank_eco_tree``, ``build/signoff/lrm_bank_eco``), passes all 30 checks:
setup +2.4 ps at SS (release_1_2: +6.4 ps), hold +3.0 ps at FF (+3.9 ps),
clock skew 52.4 ps, clock-pin slew 41.0 ps at TT. Its stage found nothing to
swap::

    Routed: setup 6.3 ps, hold 3.0 ps
    ECO: 0 cells to SLVT

Merge margin
------------

Read on the hand-off with ``flow.sdc`` and the repair stage's bound on
``inj_armed``, at SS:

=================================== ================ ================
Merge endpoints under 60 ps         release_1_2      bank_tree_gates
=================================== ================ ================
Endpoints under the margin          1                36
Worst                               -26.3 ps         -24.0 ps
``inj_armed``                       -26.3 ps         -18.9 ps
=================================== ================ ================

The worst is ``scoreboard_field_priority[933]`` from ``ret_select[50]``.
Eight of the 36 sit behind the moved branches and are now clocked 17 to
40 ps earlier (``[925]``, ``[365]``, ``[717]``, ``[438]`` among them), which
took them from between +17 and +76 ps to between -22 and 0 ps.
``[821]`` was clocked 39 ps late in release_1_2 only because the leaf
stage of that build gave it a buffer of its own. The other 26 have captures
within 6 ps of release_1_2 and lost 30 to 45 ps of data path in this
build's detailed route, which the Vt swaps did not win back without sizing.

Not run or not met
------------------

* The merge margin is still missed, by up to 24.0 ps, now on 36 endpoints.
* The estimate of clock wires (M5, no coupling) was left as it is. A
  clock RC that matches the extraction changes the tree builder's whole
  characterization and was not tried.
* The hub was not rebuilt; its hook behaviour is unchanged, but its stamp
  covers ``flow/common/cts_post.tcl`` and it will rerun from the tree.
* The B0 bank's setup at SS fell from +6.4 to +2.4 ps with the narrower
  merge margin. It passes, but with less room than release_1_2.
* The top, the hub and the own checks were not rerun on this bank.
