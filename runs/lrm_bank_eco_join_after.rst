Bank B0 change: the join after the old driver, the held clock wires
===================================================================

The B0 bank of ``so_bank_eco5`` missed setup by 38.8 ps at SS on
``inj_armed`` alone. Its base held that register to +4.8 ps, because the
flow's 60 ps merge margin left it out. A new base bank is being
built with ``inj_armed`` in that margin and with its clock-pin slew
repaired. This round took the two open items of ``lrm_bank_eco_late_join``
on the old base (the repair variant of ``so_bank4b``): the tie term of
fields 0 and 1, and the clock nets that the ECO route changes. The new
base was not ready in time for a build and a sign-off, so no B0 bank of
this round is signed off. Figures below are the flow's extraction of each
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

On the new base ``inj_armed`` has the 60 ps margin that the base gave the
other merge endpoints, so the -7.9 ps of the old base is expected to
close there. That is an expectation and has not been built.

Not checked or not met
----------------------

* Nothing of this round is signed off. The new base was not ready when
  the last run had to start to end in time, so ``make bank-eco``,
  ``make bank-eco-views``, the sign-off run ``so_bank_eco6`` and
  ``make eco-scan-shift-bank`` on it are the next step. ``eco/eco.mk``
  names ``build/so_bank_eco6`` as the run folder.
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

    lrm_bank_eco:slack         setup -38.8 ps at SS in func, 1 endpoint (so_bank_eco5): inj_armed, whose base slack is +4.8 ps because the flow-only 60 ps merge margin leaves it out. Attempts: (1) the tie term behind the base's OR4 read, -265.8 ps (so_bank_eco3); (2) the tie term as one gate level beside the compare, -48.7 ps (so_bank_eco4, lrm_bank_eco_tie_select); (3) the join behind the late input with hold buffers by path and a Vt step, -38.8 ps (so_bank_eco5, lrm_bank_eco_late_join); the join after the old driver gives -7.9 ps at the flow's extraction of the old base (eco_b0_join_after, lrm_bank_eco_join_after) and waits for the new base, whose margin covers inj_armed
    lrm_bank_eco:clocks        clock-pin slew 70.886 ps at TT against 60 on the base's 4 scoreboard_field_priority registers (so_bank_eco5), as in the base bank (lrm_bank:clocks); the B0 route changes the wires of 22 to 27 other clock nets in the detailed router's repair windows without a new slew pin, and a route with the clock nets held as special wires did not converge in three forms (eco_b0_held_clocks, eco_b0_held_clocks_rect, eco_b0_held_clocks_cut)
