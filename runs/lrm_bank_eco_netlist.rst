Bank B0 change: the netlist patch
=================================

The B0 change (a TCAM return overwrites on a tie) was copied into the routed
bank (``results/asap7/lrm_bank/base/6_final.odb``) by ``eco/eco_netlist.py``.
Three versions of the patched RTL and its synthesis were tried before the
patch came down to the size that the requirements plan.

First try: the tie term inside the merge compare
------------------------------------------------

The tie was first written into ``lrm_bank_merge`` as a wider threshold
vector for both the scoreboard and the memory copy, and synthesized flat like
the base. ABC then mapped the bank again from scratch, and about 1,150
endpoints compared as changed, among them every field priority register:
their cones read the new registers although a tie leaves the stored
priority as it was. The scoreboard compare was put back as in the base and
the tie term went into the memory copy alone, which left 123 endpoints, but
the copied cone still held the whole read tree of the write mask::

    ECO netlist: 123 changed endpoints, 7 nets driven anew, 0 pins moved, 565 cells added (3 flops), 148 removed

ABC had rebuilt the stored-priority read for the mask in another grouping,
so that none of its partial ORs matched a net of the database.

Second try: the merge module kept whole
---------------------------------------

With ``lrm_bank_merge`` kept through mapping, its inputs stayed nets that the
database has. The first comparison by simulated value then met constant
values (a 128:1 select under independent random bits is almost always 1), so
two changes followed: bit densities from 1/1024 to 1023/1024 in blocks of the
32,768 patterns, and a structural comparison for nets whose value stays
constant. The patch came to 62 cells, but it removed 209: the base's own
read tree for the write mask died, because the kept module read the shared
priority read instead. At global routing the write enable then arrived
208 ps late::

    u_result0.u_macro/wen_in (fakeregfile_128x64) 1207.7 1415.8 -208.1 (VIOLATED)

Fix: a module of its own and a one-gate join
--------------------------------------------

The tie term is now its own module (``lrm_bank_tie``), and ``field_wins`` is
the base decision ORed with it. Only the module that the patch adds is kept
through mapping, so the rest of the bank maps as before. A plain copy of the
changed cones still took 410 cells, since the flat part had been mapped
again. The script now looks for
a patch of the form *new = OP(old, d)* with *d* one net of the new cone, and
found it for each field::

    patch field_wins\[0\] = OR2(old, tie_wins\[0\]), 13 new gates
    ...
    ECO netlist: 123 changed endpoints, 4 nets driven anew, 0 pins moved, 39 cells added (3 flops), 0 removed

The write enables and the injection register's next state (an armed result
injection fires on the first write to its memory, and a tie now writes)
follow from the four nets without a change of their own.

========================== ============ ============ ============
Patch                      First try    Second try   This run
========================== ============ ============ ============
Changed endpoints          123          123          123
Cells added                565          62           39 (3 flops)
Cells removed              148          209          0
Nets driven anew           1            7            4
========================== ============ ============ ============

Still open
----------

The comparison by simulation is a heuristic: two different functions that
agree on all 32,768 patterns would be taken as equal. The sign-off
equivalence check (``equiv`` against the patched synthesis, ``rtl`` against
the patched RTL) is the proof.
