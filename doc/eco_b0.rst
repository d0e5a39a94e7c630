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

The tie term in the netlist
---------------------------

The tie term is built beside the base's compare and from the same reads.
The base kept a flow-only margin of 60 ps on the merge endpoints for the
one gate level that joins it to the base decision. For field k the netlist
has:

* four thresholds T[s] = named and (TCAM, or TCAM above s - 1), one NOR2
  each on the return registers, ready long before the read
* an inverter on each read that the term takes, placed on the read's load
  nearest the old driver, so that the read gains one small pin where its
  wire already ends
* two AOI22 that select among the thresholds by one stored priority bit,
  and one AOI22 (an AO22 where the join needs the inverse) that selects by
  the other bit
* one join: for fields 2 and 3, whose old driver is an inverter, an OA21
  ahead of it (``~(m & (~valid | ~X))``), so that the compare meets one
  OA21 in place of a gate and its slow edge, and for fields 0 and 1, whose
  old driver is an AO21, an AO21 after it

The last gate of a read often stands 20 to 55 um from its loads, which are
the base's compare beside the old driver. A tap beside that gate would
drive a second long wire across the scoreboard's clock gates, and a buffer
there follows the read's slow edge through two stages. The inverter takes
the read at its far end in one stage and gives the other polarity. Where
the database reads a bit in both polarities, each read feeds one inverter,
and where it reads only one, a second inverter after the tap gives that
one. The bit that the database reads in both polarities selects first. The
script checks each joined driver against the patched synthesis over 32,768
patterns and stops if they differ, and the sign-off equivalence checks
prove it.

For fields 0 and 1 the join was also tried on the old AO21's OR input. The
tie term's own path then had five stages behind a stored-priority read that
arrives as late as the compare's, and it missed by 38.8 ps
(``so_bank_eco5``). After the old driver, the read meets its tap and three
gates, and the compare one gate more.

How the change is made
----------------------

``make bank-eco`` runs the steps below on the bank's final database (the
flow variant ``repair``) and writes the variant
``results/asap7/lrm_bank/eco``. The base database is only read.

#. ``eco-src`` copies the tree to ``build/eco_src`` and applies the patch.
#. The flow's synthesis runs on the patched RTL (``eco/synth.tcl``), with the
   module that the patch adds kept whole through mapping, so that the rest of
   the bank maps as it did for the base and the tie term's inputs stay nets.
#. ``eco/eco_netlist.py`` compares the new netlist with the one the database
   was built from, by simulated value over 32,768 patterns at the
   registers, macro outputs and ports, with bit densities from 1/1024 to
   1023/1024, and by structure where a value is constant. Endpoints whose
   value changed are traced down both netlists to the first nets that
   differ. Where the new value is the old one ORed with the tie term, the
   tie term is mapped as above. Other changed cones would be copied from
   the new netlist, reusing the database's nets by value where the old net
   reads no register that the new one does not. New registers become scan
   flops on the clock leaf of a register of the same clock gate and are
   stitched into that register's chain after it.
#. ``eco/eco_route.tcl`` puts hold buffers on the change's short paths.
   Each hold path under the flow's margin plus 10 ps (placement estimate,
   both corners) that runs through a new cell gets a BUFx2 at the first
   new-cell input on it with at least 100 ps of setup slack, so that one
   buffer serves every new load of that net and the late branch of the
   same gate keeps its setup. It then legalizes the new cells with every
   other cell locked and two free sites on each side, removes the wires of
   every net whose pins changed, and routes globally. No other net loses
   its wires, and overflow goes to the detailed router. The global router
   sees none of the base's wires as usage, so it put the tapped reads on
   M2 and M3 at up to twice their base length. A net that only gained
   pins, each within 3 um of one of its old pins, therefore gets its base
   guides back, with one box on M1 to M3 from each new pin to that old
   pin, and is routed again along its base route (23 of 28 such nets).
#. ``eco/eco_detail_route.py`` runs the detailed router. A pin without an
   access point (DRT-1231), or a marker that outlasts a round, sends the
   signal nets around it through the global and detailed router again,
   and clock nets are never taken up. It lists every net whose wires the
   router changed.
#. ``eco/eco_extract.tcl`` extracts the routed change in a session of its
   own, because the extraction rewrites the wires in its database.
   ``eco/eco_timing.tcl`` reads that extraction at both corners under
   ``func.sdc`` and swaps to SLVT the cells of every path under 5 ps of
   setup slack that runs through a cell of the change, and of every
   failing path, while a cell keeps its Vt where its output has less than
   5 ps of hold slack at FF. A Vt swap keeps the footprint and the wires.
   The step then places fill.
#. The flow's final report and GDS steps run on the variant, and
   ``make bank-eco-views`` writes the hand-off views to
   ``build/lrm_bank/views_eco``. ``make top-eco-gds`` merges the frozen top
   with them.

The script finds everything by query, so it runs unchanged on a rerouted
base. It stops if the change would touch a clock-gate enable, remove a
register, or change an output port.

The patched tree is checked on its own: ``make eco-sim-all`` runs the twelve
bench runs on it, ``make eco-model-check`` compares its traced runs with the
patched reference model, and ``make eco-bench-fails`` shows that the patched
bench fails on the base RTL. ``make eco-scan-shift`` shifts every chain of
the B0 bank alone and of the frozen top with the B0 bank inside.
``signoff/lrm_bank_eco.toml`` and ``signoff/lrm_top_eco.toml`` sign off the
two levels of the B0 revision with the base's locked limits.

Cells
-----

Per bank, against the requirements' limit of 300 cells added or moved. We
count the Vt swaps against the same limit. Both columns are builds on the
base bank of ``so_bank7b``, with the figures of their sign-off's
frozen-design check and the scripts' reports: ``so_bank_eco6`` with a
buffer beside each read's driver, and ``so_bank_eco7`` with the inverter
taps and the reads on their base guides.

================================ ============ ============ =======================================
Figure                           so_bank_eco6 so_bank_eco7 Cells or nets
================================ ============ ============ =======================================
Cells added                      78           84           3 scan flops, 56 tie-term cells (16
                                                           NOR2, 10 AOI22, 2 AO22, 2 AO21, 2 OA21,
                                                           16 read taps and 8 more INV), 8 lane
                                                           gates and buffers, 17 hold buffers
Cells resized                    48           5            Vt swaps to SLVT on the change's paths
Cells moved or removed           0 / 0        0 / 0        every old cell is locked while the new
                                                           ones are legalized
Added, resized or moved          126 of 300   89 of 300
Nets whose pins changed          36           36           16 reads, the return-register outputs,
                                                           the four old drivers' nets, two clock
                                                           leaves, the lane's inputs and scan hops
Nets routed                      349          140          those above, the change's new nets, and
                                                           the other nets whose wires the detailed
                                                           router changed (231 and 20)
Clock nets among them            22           0            besides the two grown leaves
================================ ============ ============ =======================================

Changed endpoints are 123: 120 write-mask pins, 2 write enables and the
injection register, because an armed result injection fires on a tie write
too. The scoreboard next state, the write enables and the injection register
need no cell of their own: with the tie term joined into the four old
``field_wins`` drivers, their old logic gives the new function.

Results
-------

Run ``release_1_2``, the clean ``make signoff`` of commit 36594f9, built
the same B0 bank again on its own rebuilt base: its ECO script reported 84
new cells and 36 nets of the database that lose their wires, and
``signoff run signoff/lrm_bank_eco.toml`` gave SIGNOFF PASS with 29 checks,
the frozen-design check reading 0 changes of ports, pins, pin order,
outline, placement and clock tree, setup +6.4 ps at SS, hold +3.9 ps at FF
and a clock-pin slew of 59.7 ps (``signoff run --release`` on the same
build: PASS, 30 checks with the record). Those figures equal the ones
below.

The B0 bank on the base bank of ``so_bank7b``, sign-off run ``so_bank_eco7``
(commit b5fa3fd), against the base's own run ``so_bank7b``. Every item of
every check passes. The run ends in FAIL only on the two pending rows of the
B0 bank, which have nothing left under them. The record is
``runs/lrm_bank_eco_read_taps.rst``, with the earlier rounds in
``runs/lrm_bank_eco_netlist.rst``, ``runs/lrm_bank_eco_route.rst``,
``runs/lrm_bank_eco_read_reuse.rst``, ``runs/lrm_bank_eco_tie_select.rst``,
``runs/lrm_bank_eco_late_join.rst`` and ``runs/lrm_bank_eco_join_after.rst``.

================================== ================ =================
Check                              Base bank        B0 bank
================================== ================ =================
Bench, coverage, gate-level bench  pass             pass
Equivalence, RTL match             pass             pass
Frozen design                      --               pass
Routing, LVS, electrical           pass             pass
DRC                                pass             pass
Setup at SS, func                  +5.8 ps          +6.4 ps
Hold at FF                         +3.5 ps          +3.9 ps
Write masks, worst at SS (1)       +120.3 ps        +94.6 ps
``inj_armed`` at SS (1)            +33.7 ps         +24.4 ps
Clock-pin slew at TT               59.7 ps          59.7 ps
Clock nets whose wires changed     --               2 (the grown leaves)
Scan shift, bank alone             3,190 flops      3,193 flops
================================== ================ =================

(1) The flow's extraction of each database under ``func.sdc``, which gives
sign-off's setup figure on these databases.

The worst setup path of both revisions is the same base path to the
``inj_armed`` output port.

Known weakness of the bench
---------------------------

The gate-level bench passed on a netlist that equivalence rejected for the
write mask of field 1 (it read the merge's next priority and valid in place
of the stored ones). We have not found the input sequence that separates
the two netlists, and no bench run reaches it. A netlist change is therefore
proved by the equivalence checks alone, and the gate-level bench only shows
that the patched netlist runs the workload.

Open
----

* The pending rows ``lrm_bank_eco:slack`` and ``lrm_bank_eco:clocks`` are
  to be removed, and the sign-off repeated, before the B0 bank reads
  SIGNOFF PASS.
* The clock-pin slew keeps 0.3 ps of margin, as in the base. A wire that
  a later change runs beside the leaf of ``scoreboard_field_valid[1]``
  can take it (0.4 ps in ``so_bank_eco6``).
* The top of the B0 revision (``signoff/lrm_top_eco.toml``) has not been
  run on this bank. Its last run (``so_top_eco7b``, with the bank of
  ``so_bank_eco6``) was OPEN only on its levels. The B0 bank's LEF equals
  the base's.
