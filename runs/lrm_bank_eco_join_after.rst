Bank B0 change: the join after the old driver, the held clock wires
===================================================================

The B0 bank of ``so_bank_eco5`` missed setup by 38.8 ps at SS on
``inj_armed`` alone. Its base held that register to +4.8 ps, because the
flow's 60 ps merge margin left it out. The new base bank is built with
``inj_armed`` in that margin, a clock-leaf stage and the repair stage. This
round took the two open items of ``lrm_bank_eco_late_join`` on the old base
(the repair variant of ``so_bank4b``): the tie term of fields 0 and 1, and
the clock nets that the ECO route changes. The new base came late, and only a
build and a partial sign-off of it fitted in this round. Figures below are the flow's extraction of each
routed database under ``func.sdc`` (``eco/eco_timing.tcl``), before and
after its Vt step.

The tie term of fields 0 and 1
------------------------------

The miss of ``so_bank_eco5`` was the tie term's own path. A stored-priority
read that arrives as late as the compare's (998 ps, a 184 ps edge from an
OR4x1 on 21 fF) met a read tap, two selects, the join on the old AO21's OR
input and the old AO21. We tried two fixes on the old base.

* The read's last gate copied. The tie term took a copy of the read's last
  OR4 or AND4, on the same inputs and beside it, so that it started one
  stage earlier with a sharp edge and the read net kept its wires. The
  copy's four input nets gained a pin each and were routed again, and the
  base's own reads became slower, since those nets are the long hops
  between the levels of the 128:1 select::

       2   27.8172  241.8216  102.5487  920.6226 v _19030_/Y (OR4x1_ASAP7_75t_SL)
       6   11.1367   69.0856  180.1819 1100.8044 v _19073_/Y (OR4x2_ASAP7_75t_SL)

  Its net ``_15198_`` has 7.7 fF in the base's extraction and 26.7 fF
  here. Setup went to -125.5 ps before the Vt step and -80.0 ps after it,
  with the scoreboard fields at -62.3 ps, and 22 hold buffers went onto
  the copies' inputs. Dropped.
* The join after the old AO21, as ``so_bank_eco4`` had it, with the OA21
  ahead of the inverter kept for fields 2 and 3. The read then meets its
  tap and three gates, and the compare one gate more. Setup went from
  -62.6 ps before the Vt step to -7.9 ps after 68 swaps, the estimate of
  the last record (about -6 ps). The worst path is now the priority read of
  field 1 through the join::

       4   22.6334  256.3857  131.2722 1008.0305 ^ _18807_/Y (AND4x1_ASAP7_75t_SL)
       2   15.9737   60.5021   63.5565 1071.5869 ^ eco_b0_cell_56/Y (BUFx4_ASAP7_75t_SL)
       1    1.3576   38.1563   39.9331 1111.5200 v eco_b0_cell_62/Y (AOI22x1_ASAP7_75t_SL)
       1    1.2066   29.6938   20.4549 1131.9749 ^ eco_b0_cell_66/Y (AOI22x1_ASAP7_75t_SL)
       2   12.6411   78.3694   43.3392 1175.3141 ^ eco_b0_cell_71/Y (AO21x2_ASAP7_75t_SL)
      -7.9291   slack (VIOLATED)

  The scoreboard fields keep +32.4 ps. This form is in the scripts.

The rule that we take from both: every base net whose pins change is routed
again from scratch and comes out slower, so the change must touch as few
nets of the merge path as it can. The taps touch one net for each read,
the copies four.

The clock nets
--------------

The ECO route of ``so_bank_eco5`` changed the wires of 22 clock nets besides
the two leaves that take the new flops. They are local repairs in the
detailed router's windows, 1 to 38 shapes each, around the clock gates of
the scoreboard at x = 103 to 132 um, where the rerouted read nets and the
taps' outputs cross. With the join after the old driver the same route
changed 27 (301 signal nets besides the change's own), and with the copied
reads 47 (431).

Nothing but a special net keeps the router off a net's wires, so we held
the 734 clock nets that keep their wires as special nets, each with its own
shapes as special wires, and released them after the route. The pin access
catalog is found again before each global route, as the held route of
``lrm_bank_eco_tie_select`` needed.

* Held as plain rectangles, the shapes left 1,282 violations after the first
  iteration and stalled at 255 after eight. We stopped it.
* Held as segments cut back by half their width, as before: 896 to 147
  violations in six iterations, on 84 nets, mostly shorts (53) and
  end-of-line keep-outs (48) around the read nets ``_14976_``, ``_14890_``
  and ``_15061_`` and the taps' outputs. Routing the 72 signal nets among
  them again stopped at once on a pin that the held wires cut off::

      [ERROR DRT-1231] Pin u_scoreboard.scoreboard_field_valid\[13\]$_SDFFCE_PP0P_/SI does not have access point

  With the 188 signal nets of that cell and of its neighbours within 2 um
  freed, a last round with the clock nets released and the catalog found
  again started from 3,850 violations, reached 130, and stopped on another
  pin that had lost its access points while the clock wires were held
  (``scoreboard_field_priority[383]`` SE). No routed database came out.

The route of record holds nothing, as in ``so_bank_eco5``.

Results
-------

Each column is a ``make bank-eco`` on the old base, read at the flow's
extraction. ``so_bank_eco5`` is the last record's run of record.

================================== ================ ================ ================
Figure                             so_bank_eco5     read copies      join after
                                                    (not kept)       (scripts)
================================== ================ ================ ================
Cells added                        78               85               78
Hold buffers among them            15               22               15
Cells resized (Vt)                 49               33               68
Cells moved                        0                0                0
Added, resized or moved            127 of 300       118 of 300       146 of 300
Nets whose pins changed            36               82               36
Other nets that the router changed 286              431              301
Clock nets among them              22               47               27
Setup at SS, before the Vt step    -64.8 ps         -125.5 ps        -62.6 ps
Setup at SS, after it              -38.8 ps         -80.0 ps         -7.9 ps
Hold at FF                         +3.2 ps          +2.1 ps          +3.7 ps
================================== ================ ================ ================

The ``so_bank_eco5`` setup and hold figures are its sign-off's, and the
flow's extraction gave the same there. The worst hold of the last column is
a base path (``adm_code[208]``), and the worst mask hold is +3.8 ps at FF.

A partial sign-off of the last column (``so_bank_eco_joinafter_part``,
``--only equiv,frozen,goals,slack,routing``) proves the join after the old
driver equal to the patched synthesis and agrees with the flow's timing::

    PASS  frozen       7 of 7 items passed, 40 s
    PASS  equiv        6 of 6 items passed, 100 s
    PASS  routing      6 of 6 items passed, 126 s
    OPEN  slack        35 of 36 items passed, 132 s
            fail setup/func/SS: -0.007929 ns (at least 0), ret_field_select[4]$_SDFFE_PN0P_/QN to inj_armed$_SDFF_PN0_/D; 1 of 7087 endpoints miss
    PASS  goals        2 of 2 items passed, 0 s
    figures: wire_length_um=2.4325e+05 period_ns=1 setup_slack_ns=-0.007929 hold_slack_ns=0.003184

The new base
------------

``make bank-eco`` on the new base (the repair variant after the clock-leaf
stage, main's commit "Merge branch 'wt-topeco'") and a partial sign-off
``so_bank_eco6_part`` (``--only equiv,frozen,goals,slack,routing``):

================================== ================ ================
Figure                             old base         new base
================================== ================ ================
Cells added (hold buffers)         78 (15)          78 (15)
Cells resized (Vt)                 68               48
Added, resized or moved            146 of 300       126 of 300
Nets whose pins changed            36               36
Other nets that the router changed 301              231
Clock nets among them              27               22
Setup at SS, before the Vt step    -62.6 ps         -50.1 ps
Setup at SS, sign-off              -7.9 ps          -8.2 ps
Hold at FF, sign-off               +3.2 ps          +3.9 ps
Frozen, equivalence, routing       pass             pass
================================== ================ ================

The margin that the new base gives ``inj_armed`` did not carry over,
because the miss is the tie term's own path, which the base never timed.
It is the same path as on the old base, the priority read of field 1::

     4   22.1154    0.2508    0.1417    1.0043 ^ _18807_/Y (AND4x1_ASAP7_75t_SL)
     2   17.2074    0.0639    0.0632    1.0675 ^ eco_b0_cell_56/Y (BUFx4_ASAP7_75t_SL)
     1    1.3574    0.0413    0.0445    1.1119 v eco_b0_cell_62/Y (AOI22x1_ASAP7_75t_SL)
     1    0.9656    0.0289    0.0197    1.1316 ^ eco_b0_cell_66/Y (AOI22x1_ASAP7_75t_SL)
     2   12.6613    0.0785    0.0432    1.1748 ^ eco_b0_cell_71/Y (AO21x2_ASAP7_75t_SL)
    -0.0082   slack (VIOLATED)

The Vt step stopped with no cell left to swap on it. The read's last gate
(an AND4x1 with 22 fF and a 251 ps edge) is the cause to take on next.

Not checked or not met
----------------------

* No B0 bank of this round has a full sign-off. The old-base build of
  the present scripts, on both bases, passed the partial runs above only.
  ``make bank-eco-views``, the full sign-off ``so_bank_eco6`` and
  ``make eco-scan-shift-bank`` were not run on the new base.
* The held clock route did not converge in either form, and the route of
  record still changes clock wires (27 nets on the old base). The held
  script is not in the repository. What is left to try is a route that
  keeps the read nets and the taps' outputs away from the clock gates of
  the scoreboard, or a scratch session read from the DEF whose change nets
  are spliced back, neither of which was tried.
* The Vt step reached its round limit of 12 with swaps still going in
  (4 in its last round), and the hold loop its limit of 6.
* The read copies' 22 hold buffers came from the hold loop's rule (a
  buffer at the first new-cell input with 100 ps of setup slack), which
  found short paths into the copies' inputs. Not taken further, since the
  form was dropped.

Pending lines for ``signoff/pending``, to replace the two ``lrm_bank_eco``
lines until the new base is signed off::

    lrm_bank_eco:slack         setup -8.2 ps at SS in func, 1 endpoint (so_bank_eco6_part, new base): inj_armed through the tie term's own read of field 1 (an AND4x1 with 22 fF and a 251 ps edge), its tap, two selects and the join after the old AO21; 48 Vt swaps, none left on the path; hold met (+3.9 ps at FF). Attempts: (1) the tie term behind the base's OR4 read, -265.8 ps (so_bank_eco3); (2) the tie term as one gate level beside the compare, -48.7 ps (so_bank_eco4, lrm_bank_eco_tie_select); (3) the join behind the late input, -38.8 ps (so_bank_eco5, lrm_bank_eco_late_join); (4) the join after the old driver, -7.9 ps on the old base and -8.2 ps on the new one (lrm_bank_eco_join_after)
    lrm_bank_eco:clocks        the B0 route changes the wires of 22 clock nets besides the two grown leaves on the new base (27 on the old one) in the detailed router's repair windows; a route with the clock nets held as special wires did not converge in three forms (eco_b0_held_clocks, eco_b0_held_clocks_rect, eco_b0_held_clocks_cut); the clocks check was not run on the new base
