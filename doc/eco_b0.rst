B0 change: TCAM overwrite on a tie
==================================

In the B0 revision a return from the TCAM-replacement port overwrites a field
whose stored priority equals its own. Returns from the EM and LPM ports keep
first-write-wins, so the base rule still holds between those two. The base
revision ships without the change, and both revisions are built from one
tree: the base RTL, bench and scripts stay as they are, and the change is a
patch (``eco/b0_tcam_tie.patch``) and a script on the routed bank.

The change
----------

On a tie the scoreboard state does not change. The field was already valid,
and its priority is written with the return's priority, which is the stored
one. Only the result memory's write mask and enable see the new term, so the
scoreboard's compare and its 1,536 field registers are untouched.

================================ ==============================================================
Item                             B0 revision
================================ ==============================================================
Lane stage                       ``rl_tcam_above[s]``, a TCAM return above priority s (s = 0..2)
New registers                    ``ret_tcam_above[2:0]``, beside ``ret_above`` on its clock gate
Tie term (``lrm_bank_tie``)      a valid field k is won when ``{ret_tcam_above, tcam}`` has a 1
                                 at the stored priority and the return names the field
Write mask                       ``field_wins[k]`` ORed with the tie term
Write enable                     unchanged in form, it follows ``field_wins``
Interface text                   Merging returns: the tie rule and the pin-order sentence
Bench                            merge model, backlog tie test, a tie from each ordered port
                                 pair at every priority (``ties`` run)
Reference model                  the same rule
================================ ==============================================================

The tie term reads the scoreboard's shared priority and valid reads, and it
joins the base decision in one OR gate per field ahead of that field's mask
buffer tree. The base kept a flow-only margin of 60 ps on these endpoints for
this gate level.

How the change is made
----------------------

``make bank-eco`` runs the steps below on ``results/asap7/lrm_bank/base``
and writes the variant ``results/asap7/lrm_bank/eco``. The base database is
only read.

#. ``eco-src`` copies the tree to ``build/eco_src`` and applies the patch.
#. The flow's synthesis runs on the patched RTL (``eco/synth.tcl``), with the
   module that the patch adds kept whole through mapping, so that the rest of
   the bank maps as it did for the base and the tie term's inputs stay nets.
#. ``eco/eco_netlist.py`` compares the new netlist with the one the database
   was built from. Every net is simulated over 32,768 patterns at the
   registers, macro outputs and ports, whose names match, with bit densities
   from 1/1024 to 1023/1024, so that wide decodes take their rare values. A
   net whose value is constant over all patterns is compared by structure
   instead, and a net that reads a new register matches nothing old.
   Endpoints whose value changed are traced down both netlists to the first
   nets that differ. Where the new value is the old one combined with one net
   of the new cone, only that net's cone is copied, and a gate joins it to the
   old driver. Nets of the new cone that the database already has are reused
   by name, provided the old net reads no register that the new one does not
   read. New registers become scan flops on the clock leaf of a register of
   the same clock gate and are stitched into that register's chain after it.
   Logic left without loads is removed.
#. ``eco/eco_route.tcl`` locks every placed cell, legalizes the new cells
   with two free sites on each side, removes the wires of every net whose
   pins changed, routes those nets globally (nets that keep their wires are
   left alone), routes in detail and fills. A pin that loses its access point
   (DRT-1231), and the nets of markers that outlast a round, send their nets
   through the global and detailed router again, for three rounds at most.
#. The flow's final report and GDS steps run on the variant, and
   ``make bank-eco-views`` writes the hand-off views to
   ``build/lrm_bank/views_eco``.

The script finds everything by query, so it runs unchanged on a rerouted
base. It stops if the change would touch a clock-gate enable, remove a
register, or change an output port.

The patched tree is checked on its own: ``make eco-sim-all`` runs the twelve
bench runs on it, ``make eco-model-check`` compares its traced runs with the
patched reference model, and ``make eco-bench-fails`` shows that the patched
bench fails on the base RTL. ``signoff/lrm_bank_eco.toml`` and
``signoff/lrm_top_eco.toml`` sign off the two levels of the B0 revision with
the base's locked limits.

Cells
-----

================================ ===========================================================
Figure                           Per bank
================================ ===========================================================
Changed endpoints                123: 120 write-mask pins, 2 write enables and the injection
                                 register, because an armed result injection fires on a tie
                                 write too
Nets driven anew                 4 (``field_wins[0..3]``), each by an OR gate of the old
                                 driver and the tie term
Cells added                      39 (36 gates, 3 scan flops) in the database that was routed,
                                 211 with the corrected reuse rule below
Cells removed, old cells moved   0, 0
================================ ===========================================================

The scoreboard next state, the write enables and the injection register
need no cell of their own: with the four nets driven anew, their old logic
gives the new function.

Results
-------

The first full sign-off run of the change (``build/so_bank_eco``, 4 threads)
was made on a database that did not route clean, so its layout figures
describe that database and not a finished change. Run records:
``runs/lrm_bank_eco_netlist.rst`` and ``runs/lrm_bank_eco_route.rst``.

================================== ================ ===========================
Check                              Base bank        B0 database
================================== ================ ===========================
Bench, coverage                    pass             pass (15 of 15, 3 of 3)
Frozen floorplan, macros, tree     not applicable   pass (7 of 7)
Placement, grid, LVS               pass             pass
Router's own violations            0                293 (``eco_route_drc.rpt``)
Routing, DRC deck, LVS             pass             pass
Gate-level bench                   pass             pass (24 of 24)
Equivalence with its synthesis     pass             fail: 61 macro inputs of
                                                    ``u_result0`` and ``inj_armed``
RTL match                          pass             fail: 31 macro inputs of
                                                    ``u_result0`` (field 1 mask, write enable)
Setup at SS, func                  -26.3 ps (168)   -432.9 ps (1,476)
Hold at SS / FF                    +10.4 / +4.7 ps  -36.3 / -31.2 ps
Clock pin slew at TT               51.3 ps          116.2 ps (23 pins)
================================== ================ ===========================

What these runs show
--------------------

* Equivalence and the RTL match fail because the script reused old nets whose simulated
  value equals the new one but whose function differs when a return is
  accepted (the merge's next priority and valid bits in place of the stored
  ones). For fields 0, 2 and 3 the difference is masked, because the old
  decision is already 1 when the field is written, and for field 1 it is
  not. The bench, on the final netlist too, does not reach that case. The
  script now reuses an old net only when it reads no register that the new
  net does not read. That patch has 211 cells, because it copies the valid
  and priority reads, and its global routing stopped on congestion below the
  result memories (302 overflows on M2).
* The router's markers (shorts and end-of-line keep-outs below the result
  memories) are its own rules. Sign-off's routing check and the kit's deck
  found nothing there, but a database that the router leaves with markers is
  not taken as routed.
* The setup miss is the longer path from the scoreboard read through the
  tie gates, placed about 35 um from the read, to the write mask and on to
  the injection register.
* The hold misses are the new flops' data inputs from ``rl_port`` and
  ``rl_prio``, which have no hold buffers, and the clock slew comes from
  clock leaves that the router took again around the pin without access.

Open
----

* Routing the corrected patch: place the tie gates and their copied reads
  beside the scoreboard, so that only the four tie nets cross to the
  memories, and clear the band under the memories before the first round.
* Hold buffers on the new flops' inputs from ``rl_port`` and ``rl_prio``.
* The ECO bank's views and the top's GDS with them (``make bank-eco-views
  top-eco-gds``) have not been built, so ``signoff/lrm_top_eco.toml`` has
  passed only its lock, design and bench checks.
