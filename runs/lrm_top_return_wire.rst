Top: the chip return inputs' wires to the hub
=============================================

The chip's return inputs (``ret_*``, 201 of them into the hub) enter at
the north edge above banks 0 and 1, and the hub's pins lie 73 um straight
south, along the hub's north edge. In run release_1_2, flat timing missed
setup by 34.3 ps at SS on 9 of them into the hub's return registers, with
188 ps from the port to the hub's input buffer on the worst
(``ret_lpm_engine_up``), where the hub's budget leaves about 100 ps for
the top's wire and port buffer. This record plans the top's part of that
path. The hub's side of it and the flat check's reference are not
changed here.

Cause
-----

Placement gave each return input one BUFx2 port buffer, and for the
inputs that also feed the top's own logic (the engines' ``*_engine_up``
and ``*_valid``) that buffer drove both the hub's pin and the top's gates,
wherever the placer put it. The hold repair after the tree then put its
delay cells between the port and that buffer for the top's late
registers (``u_allocator.adm_ready``, ``u_clock_control.pin_event_q``),
so that the hub's pin waited on them too. Read on the release_1_2 top
(its own extraction, SS, hub by its view)::

    ret_tcam_engine_up  hold6370 BUFx2_R 25.5 ps, input448 BUFx2_SL 65.9 ps (33.2 fF, 190 ps edge),
                        32.8 ps of wire: 125.6 ps to u_hub/ret_tcam_engine_up
    ret_lpm_engine_up   input381, hold6338, place3348, hold6501: 124.8 ps
    ret_em_tag[8]       input325 BUFx2_L at the port, 61 um on M3 through the gap
                        between the banks (guides 1.3 times the distance): 102.7 ps

Of the 170 inputs whose buffer stood 40 um or more from the hub's pin,
121 ran mostly on M7, the rest on M2 and M3 round bank 0 through the gap
between the banks, which the crossing step left alone below 1.4 times
the distance.

The wire
--------

Extracted, the M7 run of ``ret_tcam_tag[1]`` (71.8 um) has 1,028 ohm and
8.4 fF, about 13 ohm and 0.12 fF a micron. A BUFx6f at LVT drives about
0.9 kohm at SS, with 1.2 fF of input and about 16 ps of its own delay.
The repeater pitch that gives the least delay a micron,
sqrt((t0 + R_drive C_in) / (0.38 r c)), is then about 170 um, so a 73 um
run takes no repeater: the wire itself adds about 3 ps, and the driver's
load about 8 ps.

The plan (``flow/lrm_top/cts_pre.tcl``, before the tree):

* Each return input that reaches the hub gets a BUFx6f at LVT at its port,
  which drives the hub's pin alone (``return_driver_N``, net
  ``return_wire_N``). The port's first buffer keeps the top's own loads.
  The buffers that then drive nothing are removed (195 of them).
* The run takes an M7 column after the flow's global route once its guides
  run 10% over the distance (``flow/lrm_top/crossing.tcl``), so that the
  inputs beside the gap between the banks cross bank 0 on M7 too: 137
  crossing nets against 81 in release_1_2.
* The run is kept from repair (do-not-touch). In a first form
  (top_places_b) the hold repair after the tree put its delay cells on the
  run itself, the legalizer moved them into the gap between the banks, and
  ``ret_em_tag[0]`` took 155 ps at the tree stage. Kept, the hold cells
  that the hub's pins need go in ahead of the driver, at the port, and the
  repair stage does the same.

Results
-------

Port to hub pin at SS, the top's own timing with the hub by its view
(each top's final extraction, ``6_final.spef``):

=========================== ============= ==============
Figure                      release_1_2   top_places_c
=========================== ============= ==============
Mean over 201 inputs        59.2 ps       54.7 ps
Median                      51.3 ps       63.7 ps
Worst                       125.6 ps      113.1 ps
Over 100 ps                 7             3
``ret_lpm_engine_up``       124.8 ps      79.0 ps
``ret_tcam_engine_up``      125.6 ps      110.1 ps
``ret_em_tag[8]``           102.7 ps      38.6 ps
=========================== ============= ==============

The wire and its driver now take about 30 to 35 ps at SS. What is left is
the hold delay that the hub's pins ask for: its view holds each return
pin 250 to 320 ps after its clock pin at SS and 170 to 200 ps at FF, and
the flow adds 22 ps of hold uncertainty at the partitions' clock pins
(``cts_post.tcl``, hold margin at the partitions). On ``ret_tcam_valid``
two delay cells at the port give +23.7 ps of hold at FF by the top's
reading and +56.7 ps of setup at SS. The median rose because the inputs
that met the hub's hold window through a weak buffer and a long M3 wire
now meet it through delay cells at the port.

Flat timing of top_places_c (``make check-flat-timing`` with the func
mode at SS and FF, the partitions' release_1_2 views) reads the hub's
return registers at +11.8 ps at SS (``u_hub/ret_arrive_q[5]``), against
-34.3 ps in release_1_2; ``ret_lpm_engine_up`` and ``ret_em_tag[8]``
reach their worst endpoints with +40.2 ps and +67.2 ps. Flat setup still
misses at SS by 18.0 ps, on another chip input of the hub:
``rel_receiver_up`` into ``u_hub/u_release.rec_take[0]`` and four
``head_entry`` registers. There the hub's clock came out one stage later
than in release_1_2, and hold repair put two delay cells on the input
(record ``lrm_top_tree_places``).

Not run or not checked
----------------------

* The hold delay at the hub's pins belongs to the hub's budget and to the
  flow's partition hold margin, which were not changed.
* Flat timing in the shift mode and at TT was not run on top_places_c.
