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
``lrm_hub``). The base hub already carries that product as one net. It is
the output of a NOR2 whose inputs are the QN pins of the two registers, one
of them through a buffer, and it feeds the release credit count and the
link state. In the hub of run hub_b1_a it is ``_09784_``, driven by
``_24674_``.

The script proves the net from the Liberty functions before it changes
anything. It traces the net back through the cells' functions to register
pins, requires exactly the QN pins of the two registers, and evaluates the
net for all four values of them. Both registers are SDFHx1, whose QN function
is ``IQN`` with next state ``!D`` while SE is low, so the state that the RTL
names is !QN and the net must equal (!QN of ``receiver_up_q``) and (!QN of
``rel_block_up``). The sign-off equivalence check against the patched RTL
then proves the change as a whole.

Where the link-up goes
----------------------

Cutting each kept net at its driver and putting a spare AND2 behind it adds a
gate and its wire to the two latest paths of the timer: the ``TIMEOUT``
compare and, behind it, the count enable into the 17 increment
multiplexers. That form, run on the routed hub before its repair stage
(run hub_b1_cut), read -47.5 ps at SS from ``cfg_timeout[2]`` to
``elapsed[5]``: the spare OA21x2 on the compare added 45.8 ps with its wire,
the one on the count enable 34.3 ps. The script
therefore puts the link-up on inputs that arrive early and are ANDed with
the kept net, which gives the same function:

* The count enable's driver is an AND3 of the compare's inverse, the head's
  wait and ``!elapsed[16]``. An AND of the link-up with any input that is
  ANDed with the whole function gives ``link_up && counting``, so the link-up
  goes on the input nearest to the registers, the QN of ``elapsed[16]``.
* The compare's driver is an OAI21 with no such input. Each gate that the
  compare reaches through the repair buffers takes the link-up instead, on
  an input x for which ``g(due && link_up, x) = g(due, x && link_up)`` holds
  for every value. These are the four order AND4s, on their ``head_is``
  input, and the AO21 of the ``fired`` next state, on the head's wait. The
  compare's path into the count enable needs no gate, because
  ``link_up && g(due && link_up, x) = link_up && g(due, x)``.

The script finds these inputs by evaluating each gate's Liberty function
with a free link-up term, and among the inputs that qualify it takes the one
with the fewest gates back to a register (an input port counts as late). It
stops if a gate that the compare reaches has no such input. The compare and
the count enable keep their drivers, loads and wires.

Spares used
-----------

An AO21x1 with its B input left on the low tie and an OA21x2 with its A2
input left on the low tie are AND2 gates. The plan lists the spares that
each kept net may take, every one of which must be free, and gates and
spares pair off nearest first. The lists hold three spares more than this
hub needs (``spare_timer0_ao21_1``, ``spare_timer1_ao21_1`` and
``spare_timer2_ao21_1``, each farther from every gate than the spare that
it takes), for a base whose repair splits the loads once more. Every spare
takes the link-up on A1. The six spares are LVT, locked and
don't-touch, and stay so. Places are the cells' centres in the hub (run
hub_b1_a).

=================== ======== ============= =============================== ================ ===============
Spare               Cell     Place (um)    Gate fed (place, um)            Input gated      New net
=================== ======== ============= =============================== ================ ===============
spare_g04_oa21_0    OA21x2   110.13, 8.23  order[0] AND4 (101.17, 8.51)    B, head_is[0]    b1_linked_2
spare_g04_ao21_0    AO21x1   109.78, 8.23  order[1] AND4 (105.25, 8.51)    B, head_is[1]    b1_linked_0
spare_timer0_ao21_0 AO21x1   120.37, 3.38  order[2] AND4 (101.09, 6.62)    D, head_is[2]    b1_linked_1
spare_timer1_ao21_0 AO21x1   120.53, 3.65  order[3] AND4 (117.83, 5.00)    B, head_is[3]    b1_linked_3
spare_timer2_ao21_0 AO21x1   120.53, 3.10  fired next state AO21           A2, head wait    b1_linked_4
                                           (117.34, 2.56)
spare_timer3_ao21_0 AO21x1   120.37, 3.92  count enable AND3               C, elapsed[16]   b1_linked_5
                                           (117.99, 2.29)                  QN
=================== ======== ============= =============================== ================ ===============

Nets changed
------------

Nineteen nets change their pins. The six ``b1_linked_*`` nets are new. The
link-up net gains six loads, the four ``head_is`` nets, the head's wait at
the AO21 and the QN of ``elapsed[16]`` each trade the gate's pin for the
spare's, and six low-tie nets of the five clusters lose the pins that the spares
now take elsewhere. The order of bank 3 takes ``head_is[3]`` behind its
repair buffer. The 13 existing nets lose their wires, and
all 19 are routed again. The script writes the list to
``reports/asap7/lrm_hub/b1/connect_nets.txt`` and the spares, gates and
proof to ``connect.json`` beside it.

Routing
-------

``eco/b1_route.tcl`` gives the nets without wires guides from a plain global
route (476 um in hub_b1_a) and runs the detailed router on the whole hub. A
pin that loses its access point (DRT-1231) or a violation that outlasts a
round of ten iterations sends the signal nets around it through both routers
again, up to five rounds, and clock nets keep their wires. The route of
hub_b1_a closed in its first round, from 169 violations after the first
iteration to none, and took up no other net. The router still moved the
wires of 65 neighbours inside its windows, so the sign-off counts 84 nets
rerouted. ``check_antennas`` then finds no violation. A violation there
would send its nets back through the global router with
``repair_antennas -jumper_only`` and the detailed router, which adds no
diode. The stock finishing steps write the database, the netlist,
the extraction and the GDS.

Timing of the changed paths
---------------------------

``make hub-b1`` reads the flow's extraction of the base hub and of the B1
hub against ``func.sdc`` at both corners (``eco/b1_timing.tcl``,
``reports/asap7/lrm_hub/b1/timing_base.txt`` and ``timing_b1.txt``). Worst
slack through each net, run hub_b1_a:

================================ =========== =========== =========== ===========
Through                          Setup SS    Setup SS    Hold FF     Hold FF
                                 base (ps)   B1 (ps)     base (ps)   B1 (ps)
================================ =========== =========== =========== ===========
compare ``u_release.due``        +50.0       +49.5       +53.6       +53.2
count enable                     +43.1       +41.1       +78.2       +84.0
link-up ``_09784_``              +558.9      +459.1      +54.6       +75.7
spare gates on the orders        n/a         +459.1      n/a         +120.1
spare gate on ``fired``          n/a         +83.8       n/a         +84.8
spare gate on the count enable   n/a         +504.0      n/a         +95.7
whole hub                        +0.8        +1.6        +2.9        +2.6
================================ =========== =========== =========== ===========

The compare's worst path runs from ``cfg_timeout[2]`` to ``timeout_event`` and
the count enable's from ``bank0_head_wait`` to ``elapsed[5]`` in both. The
link-up loses 100 ps of its 560 ps of setup to its six new loads, and its
hold at FF into the credit count grows by 21 ps with its longer wire. The spare gate on the head's wait carries the latest of
the new paths, from the bank's head-wait pins into ``fired``.

The B1 sign-off run (so_hub_b1_a) extracts the same parasitics: read by
the same script, its SPEF gives every figure above to 0.1 ps. Its own worst
slacks move by hundredths of a picosecond against the base hub's sign-off
with the same configuration and limits:

============================ ============ ============
Figure                       Base hub     B1 hub
============================ ============ ============
Setup at SS                  +1.871 ps    +1.873 ps
Hold at TT (the worst)       +1.970 ps    +1.949 ps
Hold at FF                   +2.618 ps    +2.610 ps
Port-register skew           42.13 ps     42.13 ps
Wire length                  267,956 um   268,142 um
Power on the workload        10.140 mW    10.144 mW
============================ ============ ============

Stopping on a bad input
-----------------------

Before any edit the script checks every spare of the plan: it must exist,
be an AO21x1 or an OA21x2, be locked and don't-touch, have its output open
and every input on a low tie of its own cluster. It also checks that each
kept net has one driver and no port, and that the link-up proof holds. Any
failure stops it with a line that begins ``B1:`` and writes no database, and
so does a kept net that needs more gates than its list holds.
``make hub-b1-fails`` takes the routed base hub after an earlier fix that
drives a net from ``spare_g04_oa21_0`` (``tests/cases/b1_spare_taken.py``)
and requires the script to stop on it::

    B1: spare spare_g04_oa21_0 is taken, its output drives earlier_fix_net
