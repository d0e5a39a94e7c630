Hub: hold budget and clock of the return input registers
========================================================

Flat timing of release_1_2 misses setup at SS by 34.3 ps on 9 chip return
inputs into the hub's return registers (``ret_lpm_engine_up`` into
``ret_arrive_q[5]`` the worst). This round looked for the hub's part of it:
the hold delay on the return inputs, and the clock of the registers that
take them. Figures marked GRT are the global route's estimate read with
``func.sdc`` by ``flow/lrm_hub/return_report.tcl``. Routed figures are the
flow's extraction of the repair variant.

The return registers are ``arrive_data`` (tag and payload, behind the three
return gates on the free-running clock), and the ungated ``ret_arrive_q``,
``ret_valid_q`` and ``engine_up_q``. In release_1_2 every one of the 201
return inputs carried hold buffers, 904 in all::

    return inputs 201, registers 207; hold buffers 904, other buffers 204, logic 27
    mean arrival at slow: 466.6 ps
      arrive_data     189   -12.6 ps (-21.1 to -0.4)
      ret_arrive_q     12    -0.2 ps (-2.4 to +3.2)
    mean arrival at fast: 262.5 ps
      arrive_data     189    +4.5 ps (-2.2 to +14.3)
      ret_arrive_q     12   +12.7 ps (+11.1 to +13.4)
    return inputs, max at slow: 23.7 ps (arrive_data[62]$_DFFE_PP_/D)
    return inputs, min at fast: 9.6 ps (ret_arrive_q[10]$_SDFF_PP0_/D)

Hold budget
-----------

The return inputs are held to a 20 ps minimum delay from the mean arrival.
We derived the top's real earliest arrival from the top's own timing of
release_1_2 at FF with the early derate, from a chip return input at its
0 ps minimum delay to the hub pin::

    ret_em_upd1_data[23] (in)                        0.5  414.9
    input368/Y (BUFx2_ASAP7_75t_L)                  15.9  430.9
    u_hub/ret_em_upd1_data[23] (lrm_hub)             5.4  436.3

That is 21.9 ps, the fastest of the 201 inputs (EM 21.9 ps, LPM 23.2 ps,
TCAM 23.0 ps, 115 inputs under 25 ps). The 20 ps budget is therefore the
real arrival already, and it stays. The sign-off configuration would not
take more either, since it holds the return inputs' minimum delay to 20 ps
at most. ``flow/lrm_hub/ports.sdc`` now gives the derivation.

Flat timing confirms that the hold buffers are needed. At FF the paths from
the return inputs into the hub keep 11.4 ps of hold at the worst
(``ret_tcam_tag[1]`` into ``ret_arrive_q[11]``), and taking away the cell
delay of the hub's hold buffers on each input's fastest path leaves 183 of
201 inputs below zero, the worst at -45.4 ps. On ``arrive_data[23]`` the
flat check launches at the top reference's early arrival (404.9 ps) and
captures at the late one (470.0 ps), 65 ps apart, where the hub alone reads
48 ps between its reference and ``ret_arrive_q[10]``.

Clock of the return registers
-----------------------------

The return registers stand 12.6 ps ahead of the mean at SS and 4.5 ps after
it at FF (the ungated ones 0 and 13 ps after). The free-running branches
replace the root gate, an RVT ICGx2 on a heavy net (98 ps at SS, 41 ps at
FF, 193 ps of output slew at SS), with LVT delay buffers (18 and 10 ps), so
the two corners cannot both sit on the mean. Moving the registers later
costs hold delay at FF, which costs more at SS than the later capture
gains:

* Return gates' branches 31 ps after the mean at the tree instead of 20 ps
  (``hub_return_mean_a``, the tree and global route on release_1_2's
  placement). GRT: the return registers moved from -12.2 to -2.2 ps at SS
  and from +6.3 to +12.1 ps at FF, hold buffers on the return inputs rose
  from 904 to 988, and the worst return input went from +27.2 to +3.1 ps
  of setup. Dropped.
* A chain solved for both corners, part of it at RVT. RVT adds 4.8 ps at SS
  and 2.0 ps at FF to a BUFx12f, which against 18 and 10 ps for a stage
  cannot move the corners apart by the 13 to 17 ps needed. The solver at
  the tree chose no RVT stage on any chain. Not built.

The balance had a fault of its own. It counted a branch's lateness from the
mean, not from its target, so a free-running branch lost whole delay
stages and the BUFx4 stages below gave them back only in 22 ps steps. On
the placement of ``hub_return_inputs_a`` the return gates came out 5 to
11 ps after the mean at the tree instead of 20 ps, and 36.8 ps ahead of it
at SS after global routing. Lateness now counts from the branch's target
(``flow/lrm_hub/cts_post.tcl``).

Hold delay off the decode paths
-------------------------------

``ret_arrive_q`` takes the valid, link-up and tag bank bits through three
gate levels, and only the direct registers beside it need hold delay. Hold
repair put its buffers on the pin net ahead of the input buffer, where the
decode path carries them: ``hold6797`` on ``ret_lpm_engine_up`` took 53 ps
in flat timing. We gave the decode registers 40 ps more setup uncertainty in
the flow constraints only, so that hold repair would leave them alone.

* ``hub_return_decode_a``: the pin uncertainty also dropped the clock's 8 ps
  of hold uncertainty at those pins, and the hub read -4.9 ps of hold at FF.
* ``hub_return_decode_b``, with 8 ps of hold uncertainty set back: GRT
  decode setup +24 to +42 ps better than release_1_2 (``ret_arrive_q[5]``
  43.8 to 68.3 ps), hold +5.8 ps at FF.
* ``hub_return_decode_c``, 30 ps instead of 40: hold +2.4 ps, no better.
* Rebuilt from synthesis with 40 ps (``hub_return_inputs_a`` and, with the
  balance fix, ``hub_return_inputs_b``): on the new placement hold repair
  could not delay ``ret_valid_q[2]`` either, because the input buffer that
  drives it also drives the decode gates, and GRT read -24.3 ps of hold at
  FF. Both were stopped and the extra uncertainty was taken out again.

Rebuilt hub
-----------

``hub_return_inputs_c`` rebuilt the hub from synthesis with the balance fix
and the committed constraints (``make hub-final hub-views NUM_CORES=4``,
log ``build/lrm_hub/logs``). The placement came out as release_1_2's. The
route ended with 0 violations, and the repair stage swapped 46 cells and
one clock cell to SLVT::

    Routed: setup -11.1 ps (10 ends under the margin), hold 5.8 ps
    Repaired: setup 6.3 ps (0 ends under the margin), hold 5.8 ps

================================== ================= ====================
Hub, routed, flow extraction       release_1_2       hub_return_inputs_c
================================== ================= ====================
Hold buffers on the return inputs  904               925
Return registers, SS / FF          -11.4 / +5.2 ps   -8.6 / +8.4 ps
``arrive_data``, SS / FF           -12.6 / +4.5 ps   -9.2 / +7.7 ps
``ret_arrive_q``, SS / FF          -0.2 / +12.7 ps   -2.3 / +15.5 ps
Return inputs, setup at SS         +23.7 ps          +6.3 ps
Return inputs, hold at FF          +9.6 ps           +15.7 ps
All paths, setup SS / hold FF      +3.5 / +6.8 ps    +6.3 / +5.8 ps
================================== ================= ====================

The return registers moved 3 ps toward the mean at SS and 3 ps away from it
at FF, and the return inputs took 21 more hold buffers. The rebuilt hub is
no better for the flat miss than release_1_2's.

Not run: the sign-off run and flat timing on this hub (the build ended at
17:04), and the shift mode at every stage.

What is left
------------

* The hub's part of the flat miss is not closed. The hold delay on the
  return inputs is what flat hold at FF needs, and the clock trade between
  SS and FF is about even.
* The top's port buffers drive the 73 um M7 run with a BUFx2, which reaches
  the hub's first cell with 118 to 190 ps of slew at SS, and that first cell
  then takes 53 to 100 ps. The hub's budget assumes a BUFx4 at the pin.
* Keeping hold delay off the decode paths needs hold repair that delays one
  load of a shared net, which the stock repair does not do.
* The flat check reads the launch from the top's reference register and the
  capture at the hub register with no common-path credit.
