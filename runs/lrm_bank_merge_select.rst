Bank placement: the merge select
================================

The first placement of the bank (``make bank-place``, SS, 5% derates, 30 ps
uncertainty, ideal clocks) missed the period on the merge loop alone:
-94 ps against the sign-off constraints and -154 ps against the flow-only
constraint that holds the merge endpoints 60 ps inside the period.

Cause
-----

The worst path ran from the binary entry number in the return register
through about 310 ps of buffers that fanned it out to the 2,176-bit 128:1
selection, 260 ps of multiplexer, the priority compare and 140 ps of fan-out
from each field's decision to its 30 write-mask pins::

    ret_entry[1] -> 4 buffers (233 ps) -> 128:1 mux (about 370 ps) -> compare
      -> 2 buffers -> scoreboard_field_priority[435]/D   arrival 930, required 873

Fix
---

The bank now decodes the entry one-hot in the free-running lane stage,
where the hub's register leaves most of the cycle unused, and registers two
select copies per entry, one for the lookup state and enables and one for
the fields. The 128:1 read becomes an AND-OR tree on registered selects, the
per-entry enables come straight from those registers, the priority
thresholds are precomputed in the lane stage, and the write mask is computed
from its own copy of the thresholds. The merge is still a one-cycle loop.

Results
-------

============================== ============== ==============
Placed bank, SS                Before         After
============================== ============== ==============
Design WNS, sign-off SDC       -94 ps         +5.3 ps
Scoreboard merge registers     -57 ps (flow)  +110 ps (flow)
Result write mask              -6 ps (flow)   +20 ps (flow)
Flip-flops (synthesis)         2,916          3,190
Cells after placement          19,241         18,003
SLVT share after placement     16.3%          20.2%
============================== ============== ==============

"Flow" figures are against the flow-only constraint with the 60 ps margin.
The "before" merge figures come from a placement of the bank RTL as it stood
just before the change, with the same flow. The clock tree had not been
built on the new RTL when this was written; before the change it cost about
18 ps on these endpoints.
