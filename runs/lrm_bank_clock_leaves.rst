Bank: long clock leaves split after routing, and the B0 margin on inj_armed
==========================================================================

The released bank (run release_1_0) missed sign-off only on clock-pin slew:
four scoreboard registers read up to 70.9 ps at TT against 60 ps. This round
found the cause in the routed leaves, mended it with an ECO stage on the
routed database, and used the existing repair stage to hold the injection's
armed flag to the merge margin that the B0 change needs.

Cause
-----

Each scoreboard entry's twelve field registers sit behind one inferred clock
gate, and the placer spreads them over up to 47 x 31 um. The tree builder
splits such a gate's net into two leaves of six and stops there (its leaf
bound is 15 sinks). The global router keeps the clock layer range for the
nets that drive buffers and gives leaf nets the signal layers, so the worst
leaf (``clknet_1_1__leaf__16598_``, driven by a BUFx24) has its guide on M2
and M3 and runs round a memory: 104 um of wire for a half-perimeter of
56 um, 41 um of it on one M3 track::

    NEW M3 ( 133965 16929 ) ( * 57825 )
    + ROUTED M2 ( 119385 57825 ) ( 133965 * )
    NEW M3 ( 119385 41724 ) ( * 57825 )

The wire resistance, not the driver, sets the slew at the far register.
Of 736 clock nets, the leaves carry about 40% of the clock wire on M2 and
M3. The bank's earlier record (lrm_bank_routed_repair) had already seen
that the clock layer setting does not reach leaf nets.

Fix
---

* A new ECO stage on the routed base (``flow/lrm_bank/clock_leaves.tcl``,
  flow variant ``leaves``) reads the flow's extraction, and gives every
  register whose clock slew at SS is over 57 ps a BUFx6f of its own, placed
  beside it, fed from its leaf. Only the new buffers move, with a site free
  on either side. The leaf and the new nets are routed again in a session
  of their own, and the stock finishing steps extract the result.
* The repair stage then works on that extraction, as before. It also swaps
  the drivers of slew pins to SLVT before design repair (now at the limit
  itself), pads the cells it moves by a site, and lets the routing take up
  to five rounds.
* The repair stage holds ``inj_armed`` to the 60 ps merge margin. The B0
  tie term reaches it through the result write, and the flow's margin list
  left it out, so the B0 bank missed there by 48.7 ps in release_1_0.

The threshold follows the extraction: the flow read 73.3 ps at SS where
sign-off read 70.9 ps at TT on the worst pin. A split register is clocked
about 15 ps later, which a port register cannot take, so 57 ps leaves the
bank's one port register at 56.1 ps (``u_release.head_wait``) on its leaf.

What failed on the way
----------------------

* ``bankfix_timing``: the split inside the repair session, at 50 ps, on the
  released base. Clock-pin slew fell to 54.6 ps at TT and every clock item
  passed, but ``head_wait`` was split and its port skew rose from 26.8 to
  47.5 ps, output setup read -1.6 ps there, and a gate enable read -1.9 ps
  (it was +2.7 ps) after the leaves were routed again.
* ``bank_inj_margin``: the base rebuilt with ``inj_armed`` in the flow's
  margin list (``flow.sdc``). It routed at -67.2 ps against the margins
  (the released base: -53.0 ps) with 27 pins up to 345 ps over the slew
  limit on five flop-driven nets, and the repair stage's routing on it
  stopped in every round on scan pins without an access point (DRT-1231 on
  ``scoreboard_field_priority[998]``, ``[715]`` and ``[387]``), each round
  freeing more nets (374, 214, 72). The run was stopped and the released
  base kept.
* ``so_bank7a``: the split and the timing repair in one session, on the
  released base. Buffers added in that session are timed without wire, so
  a slew buffer put on the ``rl_valid`` fan-out went unseen: setup -43.4 ps
  at SS into ``ret_select[123]`` (31 endpoints), and hold -7.7 ps at FF on
  the scan input of split register ``[821]``. That is why the split now has
  its own route and extraction.

Results
-------

The routed bank of this round is the released base with the two stages on
it (runs ``bank_leaves`` and ``bank_repair7``, commit b8e7042). The
leaves stage split 4 leaves with 4 BUFx6f and routed 8 nets again, clean
after one round of ten passes. The repair stage then swapped 380 cells to
SLVT and sized 4, added no hold buffer, and routed 17 nets again, clean.
With ``inj_armed`` now under the 60 ps margin, its own estimate ended at
-24.3 ps against the margins on 9 endpoints, after 22 Vt rounds found no
more cells to swap. In the released base the stage had ended at 0.0 ps,
without that endpoint.

Sign-off (``signoff run signoff/lrm_bank.toml --record``, run so_bank7):

=================================== ================ ================
Bank                                release_1_0      so_bank7
=================================== ================ ================
Clock-pin slew at TT (limit 60)     70.9 ps (4 pins) 59.7 ps (0 pins)
Port skew at SS (limit 50)          26.8 ps          26.8 ps
Clock skew at SS                    82.9 ps          83.4 ps
Setup at SS, func                   +2.7 ps          +5.8 ps
Hold at FF                          +3.2 ps          +3.5 ps
Pins over the slew limit            0                0
IR drop (limit 0.5%)                0.46%            0.46%
Power                               39.8 mW          39.8 mW
Verdict                             OPEN (clocks)    see below
=================================== ================ ================

The first run of so_bank7 passed every item of every check, and failed
only because the pending row for the clock-pin slew still stood
("nothing fails under the pending row lrm_bank:clocks"). The row was
removed and the whole run repeated (so_bank7b) on the same database.

The worst clock pin is now ``scoreboard_field_valid[1]`` at 59.7 ps, 0.3 ps
inside the limit, on a leaf that the stage routed again but did not split
(54.6 ps in bankfix_timing, where the threshold was 50 ps).

Not run or not met
------------------

* The margin is thin: 0.3 ps of clock-pin slew and 5.8 ps of setup at SS.
* The leaf split is an ECO on the routed database. The tree builder still
  makes the long leaves, and a rebuilt base would need the stage again.
* The margins are not met in full: 9 endpoints end under them, by up to
  24.3 ps by the stage's estimate. Which endpoints, and ``inj_armed``'s own
  slack, were not read out separately. The B0 figure on this base is in
  the B0 record.
* The rebuilt base with ``inj_armed`` in the flow's margin list
  (bank_inj_margin) was not taken further, and the cause of its 27 slew
  pins was not read.
* The top, the hub and the own checks that read the bank were not rerun on
  this base in this round, except as the B0 and top records say.
