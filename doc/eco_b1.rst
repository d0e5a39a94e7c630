B1 change in layout: the timer's link-up on spare cells
=======================================================

The B1 stepping holds the hub's head-of-line timer while the release link is
down (plan, Steppings). In the RTL the compare ``u_release.due`` and the count
enable ``u_release.counting`` each take ``link_up &&`` at their last gate
(``eco/b1_timer_hold.patch``). In layout the change is made on the routed
base hub by reconnecting spare cells only: no cell is added, removed, moved
or resized, only wires and vias change, and antennas are repaired by layer
only. ``make hub-b1`` writes it as the flow variant
``results/asap7/lrm_hub/b1`` and only reads the base hub (the variant
``repair``).

The link-up
-----------

The plan defines the timer's link-up in cycle N as ``rel_block_up`` high and
``rel_receiver_up`` high at the pins in cycle N - 1, which is the product of
the registers ``receiver_up_q`` and ``rel_block_up`` (``links_now[3]`` in
``lrm_hub``). The base hub already carries that product as one net: the
output of a NOR2 whose inputs are the two registers' QN pins, one of them
through a buffer. It feeds the release credit count and the link state.

The script takes that net and proves it from the Liberty functions before it
changes anything. It traces the net back through the cells' functions to
register pins, requires exactly the QN pins of the two registers, and
evaluates the net for all four values of them. Both registers are SDFHx1,
whose QN function is ``IQN`` with next state ``!D`` while SE is low, so the
state that the RTL names is !QN and the net must be (!QN of
``receiver_up_q``) and (!QN of ``rel_block_up``). The sign-off equivalence
check against the patched RTL then proves the whole change.

Where the link-up goes
----------------------

Cutting each kept net at its driver and putting a spare AND2 behind it adds a
gate and its wire to the two latest paths of the timer: the ``TIMEOUT``
compare and, through it, the count enable into the 17 increment
multiplexers. A dry run of that form on the first routed hub of this
revision read -47.5 ps at SS from ``cfg_timeout[2]`` to ``elapsed[5]``, where
the base had about +35 ps. The script therefore puts the link-up on inputs
that arrive early and are ANDed with the kept net's function, which gives the
same function:

* The count enable's driver is an AND3 of the compare's inverse, the head's
  wait and !``elapsed[16]``. An AND of the link-up with any one input that is
  ANDed with the whole function is ``link_up && counting``, so the link-up
  goes on the input nearest to the registers, ``elapsed[16]``.
* The compare's driver is an OAI21 with no such input. Every gate that the
  compare reaches through the repair buffers takes the link-up instead, on
  an input for which ``g(due && link_up, x) = g(due, x && link_up)`` holds for
  every value: the four order AND4s on their ``head_is`` input and the
  ``fired`` logic's AO21 on the head's wait. The compare's path into the
  count enable needs no gate, because ``link_up && g(due && link_up, x) =
  link_up && g(due, x)``.

The script finds these inputs by evaluating each gate's Liberty function
with a free link-up term, and chooses among the inputs that qualify the one
with the fewest gates back to a register (an input port counts as late). It
stops if a gate that the compare reaches has no such input. Each gate then
takes the nearest spare of the plan's list, and the plan must give exactly
one spare a gate.

Spares used
-----------

An AO21x1 with its B input left on the low tie and an OA21x2 with its A2
input left on the low tie are AND2 gates. The six spares below are all LVT,
locked and don't-touch, and stay so.

.. include-figures-here

Stopping on a bad input
-----------------------

Before any edit the script checks every spare of the plan: it must exist,
be an AO21x1 or an OA21x2, be locked and don't-touch, have its output open
and every input on a low tie of its own cluster. It also checks that each
kept net has one driver and no port, and that the link-up proof holds. Any
failure stops it with a line that begins ``B1:`` and writes no database.
``make hub-b1-fails`` takes the routed base hub after an earlier fix that
drives a net from ``spare_g04_oa21_0`` (``tests/cases/b1_spare_taken.py``)
and requires the script to stop on it.
