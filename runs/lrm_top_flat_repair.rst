Top: repair stage sized by flat timing
======================================

Flat timing (own check) missed setup by 82.8 ps at SS on the chip inputs
``ret_tcam_*`` into the hub's return registers, and hold by 7.1 ps at FF
on ``rel_receiver_up`` into the hub (own_checks_s7), while the top, which
times the hub by its Liberty views, read those paths as met. This run
tried to mend them in the top's repair stage on the routed database, with
the levels read flat. It ran on a copy of the release_1_1 build, from the
top's routed database of that run (run ``top_flat_repair_a``). It was
stopped in its second routing round, and the change is not in the flow.

The change (not kept)
---------------------

* ``repair_extract.tcl`` also writes the routed top's netlist.
* A new session, ``repair_flat.tcl``, reads the three levels flat as the
  flat timing check does (``scripts/flat_design.tcl``: the partitions'
  netlists and SPEF, the top's netlist and its repair extraction), one
  corner a session. At FF and TT it lists the partition input pins on hold
  paths under 2 ps. At SS it gives those pins delay cells where the setup
  slack through them leaves 30 ps a cell, and then, round by round, the
  top cell with the largest stage delay on each setup path under 10 ps
  changes to SLVT or the next drive in the timer; a round that lowers the
  worst slack is undone.
* ``repair.tcl`` applies that list first, inside its incremental global
  route, and then repairs as before against the top's own timing.
* ``repair.tcl`` also moves the only load of a net that a partition's
  output pin drives, when that net is over the slew target, to 5 um from
  the partition's edge beside the pin, at a x6 drive or more.

What it did
-----------

From ``5_4_repair_flat_*.log`` and ``5_4_repair.log``::

    Flat repair at fast: 0 partition pins under the hold margin
    Flat repair at typical: 0 partition pins under the hold margin
    Flat setup at SS: -93.6 ps
    Flat round 1: 105 cells, setup -81.5 ps
    Flat round 2: 80 cells, setup -65.5 ps
    Flat round 3: 46 cells undone, setup -65.5 ps
    Flat repair: 106 cells resized (setup -93.6 to -65.5 ps at SS), 0 partition pins with delay cells
    Routed: setup -2.3 ps (2 ends under the margin), hold -3.8 ps (20 ends under the margin), 4 pins over 300 ps
    Flat changes: setup 15.0 ps (0 ends under the margin), hold -3.8 ps (20 ends under the margin), 4 pins over 300 ps
    ECO: 0 buffers moved beside partition output pins for slew
    Repaired: setup 18.4 ps (0 ends under the margin), hold 2.0 ps (0 ends under the margin), 0 pins over 300 ps
    ECO: 127 cells moved or new, 259 nets to route again (0 from router violations)

The sizing stops 65.5 ps short. The path after it (flat, SS)::

    550.0 1313.5 v input external delay
     1    0.7   15.2    1.5 1315.0 v ret_tcam_tag[1] (in)
     1   31.8   88.5   25.2 1340.2 v input452/Y (BUFx3_ASAP7_75t_SL)
               261.4   85.4 1425.6 v u_hub/hold6903/A (BUFx2_ASAP7_75t_R)
     1    0.5   21.4   77.4 1503.0 v u_hub/hold6903/Y (BUFx2_ASAP7_75t_R)
     ...  three more buffers in the hub, then the bank decode
                            1666.0   data arrival time
                      660.6 1660.6   clock network delay (propagated)
                             -65.5   slack (VIOLATED)

The port buffer stands at the north edge (222.2, 176.9 um) and its net
runs 73.6 um straight down across bank 1 to the hub's pin at
(222.2, 103.8 um). That wire alone takes 85 ps and arrives with a 261 ps
edge, which a larger driver does not shorten, and the hub's first delay
cell then takes 77 ps. The capture registers in the hub are clocked
103 ps before the top's clock reference of the input delay. Sizing at the
top cannot close this: it needs a repeater beside the hub's pin (the
channel north of the hub is 11.9 um wide), or the hub's delay cells on
these inputs taken out in the hub's next build, since their hold slack at
FF is large.

No hold pin was listed, because the hold miss on ``rel_receiver_up``
appears only after the repair stage: before it, no flat hold path into a
partition is under 2 ps at FF or TT. The slew step moved no buffer: in
this build the port buffer of ``ret_tcam_credit`` (``output928``) is
driven by a top repeater (``wire6001``, BUFx12f in the channel between
banks 0 and 1), not by the hub's pin, and the repair's own timer reads
every pin under 300 ps.

Routing, and why it was stopped
-------------------------------

The stage took 259 nets again, against 42 in the release run's own repair
of the same routed top (127 cells moved or new, against 21). The router's
first round ended with 240 violations and 880 routed nets in them, and the
second round's first pass read 2,399. With the sizing 65.5 ps short of
flat setup, the run was stopped there, and the flow keeps the repair stage
of the release.
