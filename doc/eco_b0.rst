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
   read. Where the database has such a net only in the other polarity (the
   base reads some stored bits as an AND of inverted terms), it is reused
   through one inverter. A reused net that a gate of the base drives gets a
   buffer of its own for the new loads, and an input port is read behind its
   input buffer. New registers become scan flops on the clock leaf of
   a register of the same clock gate and are stitched into that register's
   chain after it. Logic left without loads is removed. A joining gate starts
   on the old driver that it takes over, a new flop on its partner, and any
   other new gate at the mean of the cells that drive it.
#. ``eco/eco_route.tcl`` puts hold buffers ahead of each new flop until its
   hold slack, estimated from the placement, is 10 ps above the flow's
   margin. It then locks every placed cell, legalizes the new cells with two
   free sites on each side, removes the wires of every signal net whose pins
   changed and routes globally. Where a gcell overflows, the signal nets of
   twelve pins at most whose pins span it lose their wires too and the
   global router runs again. Overflow left after three rounds goes to the
   detailed router with a line in the log. Clock nets keep their wires: the
   new flops' clock pins are taken off their leaves before the global route
   and connected again inside an incremental global route, so that the
   router only adds a branch to each leaf. The detailed router and fill
   follow, and the log lists every clock net whose wires changed. A pin that
   loses its access point (DRT-1231), and the nets of markers that outlast a
   round, send their signal nets through the global and detailed router
   again.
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
Tie term                         40 gates and 3 scan flops: 3 lane gates and an inverter,
                                 24 gates on the base's twelve priority and valid reads,
                                 4 inverters on reads that the base has in the other
                                 polarity, 4 inverters on return bits, 4 joining OR gates
Buffers                          20 on reused nets of base gates, 12 for hold on the new
                                 flops
Cells added                      75, removed 0, old cells moved 0
================================ ===========================================================

The scoreboard next state, the write enables and the injection register
need no cell of their own: with the four nets driven anew, their old logic
gives the new function.

Results
-------

Full sign-off runs of the change on the third base bank (4 threads). The
base column is that bank's own sign-off. ``build/so_bank_eco3`` judged the
database that the variant now holds. Equivalence, the RTL match and routing
are shown as failed in both runs only because their pending rows now match
nothing. Run records:
``runs/lrm_bank_eco_netlist.rst``, ``runs/lrm_bank_eco_route.rst`` (first
round, on the previous base) and ``runs/lrm_bank_eco_read_reuse.rst``.

================================== ================ ================= =================
Check                              Base bank        ``so_bank_eco2``  ``so_bank_eco3``
================================== ================ ================= =================
Cells added                        not applicable   58                75
Bench, coverage, gate-level bench  pass             pass              pass
Equivalence, RTL match             pass             pass              pass
Frozen floorplan, macros, tree     not applicable   pass              pass
Router's own violations            0                0                 0
Routing, DRC deck, LVS             pass             pass              pass
Setup at SS, func                  -50.0 ps (68)    -243.2 ps (1,551) -265.8 ps (1,628)
Hold at SS / FF                    +12.1 / +3.2 ps  +11.3 / +3.6 ps   +11.8 / -1.7 ps
Clock pin slew at TT               70.9 ps (4)      73.0 ps (4)       80.2 ps (6)
Pins over the slew limit at SS     0                205               100
Ports without an input buffer      0                2                 0
================================== ================ ================= =================

What these runs show
--------------------

* The corrected patch is right: equivalence with the patched synthesis and
  the RTL match pass. It needs no copy of the scoreboard reads, because the
  base already has all twelve, four of them in the other polarity.
* Extra loads on the reads cost more than the extra gate level. In
  ``so_bank_eco2`` the tie gates hung
  directly on the reads' last OR4x1 gates, which slowed the scoreboard's
  own next-state paths as well as the masks and ``inj_armed``. A buffer
  beside each reused driver keeps the base's loads as they were.
* The change still misses setup by about 215 ps beyond the base's own
  -50 ps on the ``inj_armed`` and mask paths. The tie cone as synthesized
  puts three gates and a buffer between a read and the joining OR, where the
  base decision has two, and the reads' last gates are OR4x1 with 0.2 ns of
  slew in the base already.
* The congested gcells beside the new gates were cleared by routing again
  the signal nets of twelve pins at most whose pins span them (367 nets).
  That left pins over the slew limit on some of those nets and one hold
  miss of 1.7 ps at FF. Taking up only short nets did not converge.
* The detailed router changes the wires of clock nets in every window where
  it repairs a marker (69 clock nets besides the two grown leaves in
  ``so_bank_eco2``, 43 in ``so_bank_eco3``, each by at most 1.3 um of
  length). The clock pin slew rose from 70.9 ps on four pins to 73.0 ps on
  four and 80.2 ps on six. We found no router setting that holds a net's
  wires.

Known weakness of the bench
---------------------------

The gate-level bench passed on the first round's netlist, which equivalence
rejected for the write mask of field 1 (it read the merge's next priority
and valid in place of the stored ones). We have not found the input
sequence that separates the two netlists, and no bench run reaches it. A
netlist change is therefore proved by the equivalence checks alone, and the
gate-level bench only shows that the patched netlist runs the workload.

Open
----

* Setup: map the tie term so that the reads enter at its last two levels (a
  select of the early ``named`` and TCAM threshold bits by the stored
  priority, ANDed with the valid read), and size up the reads' last gates.
* Slew and the hold miss on nets that the congestion round routed again:
  clear the congested gcells by placement instead.
* Clock leaves: hold the clock nets as special wires while the detailed
  router runs (from the DEF, as done elsewhere for held nets), so that the
  router cannot take them up.
* The ECO bank's views and the top's GDS with them (``make bank-eco-views
  top-eco-gds``) have not been built, so ``signoff/lrm_top_eco.toml`` has
  passed only its lock, design and bench checks.
