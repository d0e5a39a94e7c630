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
link state, and in the hub it also feeds the root gate's enable, the hub's
tightest path at SS. In the hub of run hub_b1_buffer it is ``_09772_``,
driven by the NOR2x1 ``_24563_``.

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

The link-up's buffer
--------------------

On the hub of run credit_build, whose hold repair put the release credit's
logic beside the root gate's enable, the six spare inputs and their wire on
the link-up net took the enable from +31.5 ps to -14.3 ps at SS: a NOR2x1
with eleven loads and a 160 ps slew. The script therefore takes one free
spare BUFx2 of the timer's clusters (``spare_timer0_buf_0`` to
``spare_timer3_buf_0``, the one nearest the plan's spares), puts its input
on the link-up and gives its output, the new net ``b1_link_up``, to the six
spare inputs. The NOR2x1 then sees one buffer input in their place, and the
enable reads +12.1 ps (run hub_b1_buffer). The spares' paths gain the
buffer's delay, and they have over 480 ps of setup. In hub_b1_buffer the
buffer is ``spare_timer2_buf_0`` (LVT) at 101.01, 4.46 um.

Spares used
-----------

An AO21x1 with its B input left on the low tie and an OA21x2 with its A2
input left on the low tie are AND2 gates. The plan lists the spares that
each kept net may take, every one of which must be free, and gates and
spares pair off nearest first. The lists hold three spares more than this
hub needs (``spare_timer0_ao21_1``, ``spare_timer1_ao21_1`` and
``spare_timer2_ao21_1``, each farther from every gate than the spare that
it takes), for a base whose repair splits the loads once more. Every spare
takes the buffered link-up on A1. The six spares are LVT, locked and
don't-touch, and stay so. Places are the cells' centres in the hub (run
hub_b1_buffer). On that base the nearest-first pairing takes two of the
reserve spares and neither spare of ``spare_g04``.

=================== ======== ============== ============================== ================== ===========
Spare               Cell     Place (um)     Gate fed (place, um)           Input gated        New net
=================== ======== ============== ============================== ================== ===========
spare_timer0_ao21_0 AO21x1   99.85, 3.38    fired next state AO21          A2, ``_00070_``    b1_linked_0
                                            ``_14616_`` (101.74, 3.10)
spare_timer1_ao21_1 AO21x1   104.76, 3.92   order AND4x2 ``_14610_``       B, head_is[1]      b1_linked_1
                                            (105.41, 5.54)
spare_timer0_ao21_1 AO21x1   104.76, 3.38   order AND4x1 ``_14608_``       B, ``net5181``     b1_linked_2
                                            (107.00, 4.72)                 (a repair BUFx3)
spare_timer2_ao21_0 AO21x1   99.85, 4.46    order AND4x1 ``_14606_``       D, head_is[2]      b1_linked_3
                                            (102.73, 5.00)
spare_timer1_ao21_0 AO21x1   99.85, 3.92    order AND4x1 ``_14603_``       B, head_is[0]      b1_linked_4
                                            (102.95, 5.54)
spare_timer3_ao21_0 AO21x1   100.22, 2.29   count enable AND3x2            C, ``_00062_``     b1_linked_5
                                            ``_14622_`` (100.68, 3.10)     (QN of elapsed[16])
=================== ======== ============== ============================== ================== ===========

Nets changed
------------

In run hub_b1_buffer 21 nets change their pins. The six ``b1_linked_*``
nets and ``b1_link_up`` are new. The link-up net gains the buffer's input,
the order and ``fired`` inputs and the QN of ``elapsed[16]`` each trade the
gate's pin for the spare's, and seven low-tie nets of the four timer
clusters lose the pins that the spares and the buffer now take elsewhere.
The 14 existing nets that had wires lose them, and all 21 are routed
again. The script writes the list to
``reports/asap7/lrm_hub/b1/connect_nets.txt`` and the spares, gates and
proof to ``connect.json`` beside it.

Routing
-------

``eco/b1_route.tcl`` gives the nets without wires guides from a plain global
route (311 um in hub_b1_buffer) and runs the detailed router on the whole hub. A
pin that loses its access point (DRT-1231) or a violation that outlasts a
round of ten iterations sends the signal nets around it through both routers
again, up to five rounds, and clock nets keep their wires. The route of
hub_b1_buffer closed in its first round, from 96 violations after the
first iteration to none after the fifth, and took up no other net. ``check_antennas`` then finds no violation. A violation there
would send its nets back through the global router with
``repair_antennas -jumper_only`` and the detailed router, which adds no
diode. The stock finishing steps write the database, the netlist,
the extraction and the GDS.

Timing of the changed paths
---------------------------

``make hub-b1`` reads the flow's extraction of the base hub and of the B1
hub against ``func.sdc`` at both corners (``eco/b1_timing.tcl``,
``reports/asap7/lrm_hub/b1/timing_base.txt`` and ``timing_b1.txt``). Worst
slack through each net, run hub_b1_buffer:

================================ =========== =========== =========== ===========
Through                          Setup SS    Setup SS    Hold FF     Hold FF
                                 base (ps)   B1 (ps)     base (ps)   B1 (ps)
================================ =========== =========== =========== ===========
compare ``u_release.due``        +37.8       +37.7       +38.4       +38.6
count enable                     +55.3       +55.5       +65.1       +65.4
link-up ``_09772_``              +31.5       +12.1       +40.7       +48.1
buffered link-up ``b1_link_up``  n/a         +486.6      n/a         +79.2
spare gates on the orders        n/a         +486.6      n/a         +100.1
spare gate on ``fired``          n/a         +89.8       n/a         +74.0
spare gate on the count enable   n/a         +500.2      n/a         +79.5
whole hub                        +4.2        +4.2        +5.2        +5.2
================================ =========== =========== =========== ===========

The compare's worst path runs from ``cfg_timeout[7]`` to ``to_valid[2]`` and
the count enable's from ``cfg_timeout[7]`` to ``elapsed[0]`` in both. The
link-up's worst setup path ends on the root gate's enable, and loses 19.4 ps
to the buffer's input and wire; with the six spare inputs on the net in
their place (run credit_build) it lost 45.8 ps. The spare gate on the
head's wait carries the latest of the new paths, from the bank's head-wait
pins into ``fired``.

The B1 sign-off run (so_hub_b1_buffer, SIGNOFF PASS with 28 checks) and the
base hub's sign-off in run credit_build, with the same configuration and
limits, read the worst slacks below. The hub's worst setup and hold paths
are outside the change, so they stay as they are. The SPEF of the sign-off
run was not read by the script above in this run.

============================ ============ ============
Figure                       Base hub     B1 hub
============================ ============ ============
Setup at SS                  +1.571 ps    +1.571 ps
Hold at SS (the worst)       +3.269 ps    +3.269 ps
Hold at TT                   +7.382 ps    +7.923 ps
Hold at FF                   +5.233 ps    +5.221 ps
Port-register skew           30.24 ps     30.24 ps
Wire length                  254,455 um   254,523 um
Power on the workload        10.021 mW    10.023 mW
============================ ============ ============

An earlier form of the change, on the hub of commit 8f86053, put the six
spare inputs straight on the link-up net (runs hub_b1_a and so_hub_b1_a).
That hub's link-up had 560 ps of setup, so the loads cost nothing that
sign-off saw.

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
