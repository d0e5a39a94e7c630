Top: the places of adm_ready and pin_event_q on the clock tree
==============================================================

In run release_1_2, flat timing missed hold by 1.5 ps at FF from the chip
input ``adm_valid`` into the top's ``u_allocator.adm_ready``, and the top's
port-register skew read 47.6 ps at SS against the limit of 50
(``u_clock_control.pin_event_q``). Both registers were the latest of the
top's port registers, and the repair stage could not delay the hold path
into ``adm_ready``, since its setup slack was 14.9 ps. This record takes
both to their places on the tree. Every run here starts from the
release_1_2 placement (``3_place.odb``, commit 36594f9) on 4 threads; run
top_places_c was carried on to sign-off.

Cause
-----

The top's register tree (``clk_regs``) ends in 16 leaves at its fourth
level. The flow's local-leaf step (``cts_post.tcl``) gives the registers
that stand in the channels (broadcast copies, root-gate enables, partition
resets) leaf buffers of their own, and hung each on the input net of the
leaf it relieved, that is on the output of a third-level buffer. Two of
those nets took five local leaves each, with up to 60 fF of channel wire,
and every register below them came 20 to 30 ps after the other leaves of
its level. From the release_1_2 top's own extraction, at SS::

    clkbuf_3_5_0_clk_regs/Y   7 loads, 60.7 fF
    clkbuf_4_10__f_clk_regs/A 73.2 ps edge, 18.0 ps of wire, the leaf 41.9 ps
    u_clock_control.pin_event_q/CLK  753.8 ps against a mean of 706.2 ps

The registers of ``clkbuf_4_4`` (``adm_ready``, ``sent_parity_q``,
``u_encoder.admitted``) and ``clkbuf_4_10`` (``pin_event_q``) were the
port registers' late end, 37.5 and 47.6 ps after the mean at SS, 24.0 and
30.1 ps at FF. Leaves of the same level elsewhere stood 10 to 24 ps after
the mean.

The early end was the admission registers (``u_encoder.meta_q``, 224 of
the 247 port registers), behind their own clock gate: 40.3 ps ahead of the
mean at SS and 41.1 ps at FF once routed. The top's mean is mostly the
1,900 registers behind the broadcast gate, which sit later.

Fix
---

In ``flow/lrm_top/cts_post.tcl``:

* Feed buffers. The local leaves of one input net hang on a feed buffer of
  their own, placed beside that net's driver and fed from the net ahead of
  it, so that they keep their level and the third-level buffers drive only
  their own leaves. Six feed buffers went in, four of them on the register
  tree's third level.
* Early gated branches. Each clock gate of ``clk`` whose registers' mean
  lies ahead of the top's mean gets delay stages at its output, as many as
  bring the worse corner nearest to zero (the rule of the partitions'
  balance). It runs before that balance, so the partitions follow the new
  mean. Two gates took one stage: ``_10960_`` (the admission registers,
  236 of them, -15.6 ps at SS and -26.9 ps at FF by the tree stage's
  estimate) and ``_10941_`` (``u_counters.corrected_count_q``, 16).

And in ``flow/lrm_top/repair.tcl``:

* The repair stage works setup to 25 ps instead of 10, for the room that a
  hand-off leaves to the chip's extraction and the memories' typical-only
  models.
* A hold delay cell goes in at the input pin nearest the path's end whose
  setup paths keep that margin with the cell's 30 ps at SS, not at the
  endpoint itself. After the route, the hold path from ``adm_valid`` read
  -1.9 ps at FF with the register 8.3 ps after the mean, and the first run of the
  stage put its cell at ``adm_ready``'s data pin, which took the setup path
  from ``ret_tcam_engine_up`` from 28.6 to 6.5 ps. The path from
  ``adm_valid`` has a gate input of its own one level up (``_07999_/B``),
  where the cell now stands.

Trials at the tree stage
------------------------

Placement estimates, read on ``4_cts.odb`` with the flow's layer values
(arrivals midway between early and late, as sign-off takes them):

==================================== =========== ============ ============
Figure                               release_1_2 top_places_a top_places_c
==================================== =========== ============ ============
``adm_ready`` from the mean, SS/FF   +33.3/+21.1 +14.5/+6.4   +11.2/+4.5
``pin_event_q`` from the mean, SS/FF +40.6/+27.2 +17.8/+9.3   +14.5/+7.4
Port-register skew, SS               40.6 ps     19.2 ps      14.5 ps
Port-register skew, FF               31.3 ps     30.6 ps      17.6 ps
Hold buffers of the tree stage       2,347       1,221        1,612
Setup after the tree stage's repair  +1.0 ps     +20.3 ps     +1.6 ps
==================================== =========== ============ ============

top_places_a had the feed buffers alone, top_places_c the feed buffers,
the early gated branches and the return inputs' own wires (record
``lrm_top_return_wire``). The setup figure of the tree stage is
``bank_cg_en[3]`` from the hub's ``rel_valid`` in both release_1_2 and
top_places_c, which the global route stage's repair then meets.

Results
-------

Sign-off of top_places_c passed 29 checks and failed one, ``record``: the
top's cell area came to 1,901.5 um2 against the recorded 1,858.9 um2, over
the record's tolerance of 37.2 um2. The 201 return drivers take 29.3 um2
of it; where the rest went was not read. The figures need recording again
with the change.

Run top_places_c went on through the flow's global and detailed route,
the repair stage, the views and sign-off (build folder
``/var/cache/lrm-hE/lrm_top``, logs in its ``logs/asap7/lrm_top/base``;
sign-off in ``build/signoff/lrm_top``; flat timing in
``build/checks/flat_timing``). Clock arrivals are read on the flow's final
extraction (``6_final.spef``), midway between early and late; they give
sign-off's own port-register skew on the release_1_2 top.

====================================== ================ ================
Figure                                 release_1_2      top_places_c
====================================== ================ ================
``adm_ready``, SS (mean)               743.7 (706.2) ps 720.7 (703.6) ps
``adm_ready``, FF (mean)               469.0 (445.0) ps 451.2 (442.8) ps
``pin_event_q``, SS                    753.8 ps, +47.6  725.1 ps, +21.5
``pin_event_q``, FF                    475.1 ps, +30.1  454.7 ps, +11.9
Port-register skew, SS                 47.6 ps          21.4 ps
Port-register skew, FF                 41.1 ps          28.1 ps
Repair stage, routed: setup, hold      -11.5, -4.5 ps   +7.6, -4.3 ps
Repair stage, repaired: setup, hold    +14.9, +2.2 ps   +28.6, +2.8 ps
Repair stage delay cells               22               13
Sign-off setup at SS, func             +23.7 ps         +19.0 ps
Sign-off hold at FF, func              +2.3 ps          +2.8 ps
Flat hold at FF, func                  -1.5 ps          +2.8 ps
Flat hold into ``adm_ready`` at FF     -1.5 ps          +15.1 ps
Flat setup at SS, func                 -34.3 ps         -18.0 ps
Hold buffers after the tree            3,001            1,696
Level means, SS (clock report)         704.0 to 722.8   703.6 to 740.7
Level means, FF (clock report)         427.0 to 449.9   431.3 to 453.7
====================================== ================ ================

The hold buffers after the tree are the tree stage's (2,347 and 1,612),
the global route stage's (632 and 71) and the repair stage's (22 and 13).
Their count fell by 1,305, mostly at the tree stage, where the top's late
registers no longer asked for delay on the chip inputs.

After the route the hold path from ``adm_valid`` into ``adm_ready`` read
-1.9 ps at FF by the top's own timing, with the register 8.3 ps after the
mean: the tree stage's hold repair had put fewer cells on it than in
release_1_2, where the register was 24 ps later. So hold on that path
still takes one delay cell, which now stands at ``_07999_/B`` on the
path from ``adm_valid`` alone. Flat, that path holds with +15.1 ps at FF,
and ``adm_ready``'s setup from ``ret_tcam_engine_up`` reads +11.6 ps at SS.

The flow's own clock report (``make check-clock-tree``) shows the cost
at SS: the levels' register means spread over 37.1 ps against 18.9 ps,
with the hub at 740.7 ps and bank 2 at 737.7 ps against the top's
703.6 ps, each one balance stage later than in release_1_2.

Limiting paths
--------------

The repair stage works setup to 25 ps and reads +28.6 ps. Sign-off's
worst setup paths at SS (func) all start in the hub:

============================================== ===========
Path                                           Slack
============================================== ===========
``u_hub`` to ``u_clock_control.hub_cg_en``      +19.0 ps
``u_hub`` to the output ``ret_em_block_up``     +27.4 ps
``u_hub`` to the output ``ret_tcam_block_up``   +29.1 ps
``u_hub`` to ``u_clock_control.bank_cg_en[3]``  +33.0 ps
============================================== ===========

In release_1_2 the worst was ``ret_tcam_engine_up`` into ``adm_ready``
(+23.7 ps), then the return inputs into the hub and ``u_hub`` to
``ret_tcam_block_up`` (+34.1 ps). The hub's enable register is clocked
two buffers late on purpose (``cts_post.tcl``), and its path waits on the
hub's release outputs.

The hub's clock pin came out 21.4 ps after the top's registers at SS and
5.8 ps before them at FF (against -0.1 and -19.1 ps in release_1_2): the
early gated branches moved the mean by 3 ps, and the partitions' balance
then took the hub four stages instead of three in its first pass, a near
tie between +11.6 and -13.9 ps. A later hub launches its paths into the
top later (``hub_cg_en`` and the ``ret_*_block_up`` outputs), and moves
the hold windows of its inputs later, which hold repair met with delay
cells (two on ``rel_receiver_up``, 60 ps at SS): flat timing then missed
setup by 18.0 ps from ``rel_receiver_up`` into the hub's release
registers (``u_hub/u_release.rec_take[0]``, 5 endpoints), which passed in
release_1_2. A balance that gives the hub the earlier of two counts
within 5 ps put it at -2.6 and -20.7 ps at the tree stage (run
top_places_d, stopped there), but its hold repair then put in 3,045
cells against 1,612; it was not carried on, and it is not kept.

Not run or not checked
----------------------

* top_places_d was not routed, so whether the hub's earlier place wins
  back the 18.0 ps on ``rel_receiver_up`` and the sign-off setup, and what
  its 1,400 extra hold cells cost, is open.
* The shift mode's flat timing and the typical corner were not run on
  top_places_c. Sign-off's shift-mode port-register skew rose from 75.7 to
  114.8 ps at SS (limit 500), at the partition resets
  (``u_reset.partition_rst_n[1]``, 818.4 ps), which stand on the local
  leaves now fed through a feed buffer.
* The delay stage on the admission registers' gate moves their launch 25 ps
  later at SS; their setup paths had 190 ps or more in release_1_2 and were
  not read again one by one.
* A comment in ``flow/lrm_top/cts_pre.tcl`` (the repeater pitch) was
  corrected after the tree stage of top_places_c had run; the script is
  otherwise the one that ran.
