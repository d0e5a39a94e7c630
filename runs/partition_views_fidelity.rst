Partition timing models against flat timing
===========================================

The top's sign-off times the partitions through their timing models
(``lrm_bank_<corner>.lib`` and ``lrm_hub_<corner>.lib`` from
``write_timing_model``). In release 1.2 the top read +23.7 ps of setup at SS
and flat timing read -34.3 ps on the same return inputs. With flat timing on
the hand-off reference pin (record ``flat_reference``) flat reads -23.7 ps, so
the models were still 50 ps kinder on the worst path.

Worst path side by side
-----------------------

``ret_lpm_engine_up`` into the hub's ``ret_arrive_q[5]`` at SS, from the top
session on the release views (``build/checks/crossing/top_release_slow.tsv.max.rpt``)
and the flat session (``flat_slow.tsv.max.rpt``). Times in ps.

=========================================== ============== ============ ============
Item                                        Top, release   Top, new     Flat
                                            views          views
=========================================== ============== ============ ============
Reference ``u_config.inj_bit_b[4]``, late   752.4          752.4        752.4
Arrival at ``place3348/Y`` (top data, late) 1420.5         1420.5       1420.5
Capture clock at ``clkbuf_partition_u_hub`` 261.1          261.1        259.0
Capture clock at the hub register, early    264.6 at the   264.6 at the 659.7
                                            pin            pin
Hub data path, late                         in the arc     in the arc   198.4
Setup check                                 arc -219.0     arc -190.5   34.4
Uncertainty, CRPR                           30.0, 0.0      30.0, 0.0    30.0, 0.0
Slack                                       +26.3          -2.2         -23.7
=========================================== ============== ============ ============

The launch and capture clock paths part at the ``clk`` port in both, so
neither gets a reconvergence credit. The top's 2.1 ps on the hub's clock
branch comes from the model's pin capacitance (21.0 fF) against the hub's
extracted clock net. The hub's own 400.7 ps of clock and 198.4 ps of data
are derated early and late in flat. The setup arc of the release model held
both underated.

Cause
-----

* ``write_timing_model`` moves every timing derate of the session aside
  while it writes (OpenSTA ``MakeTimingModel::saveSdc``). The setup and hold
  arcs therefore hold the partition's data and clock paths without the 5%
  derate (10% on the memories). The top derates its own clock up to the
  partition pin and the model's delay arcs, but never a check arc. On this
  path that was 28.5 ps.
* The models are written with no transition at the partition inputs, so the
  first cell inside sees an ideal edge. The top delivers 77.6 ps at
  ``u_hub/ret_lpm_engine_up`` and up to 318.5 ps at other partition pins at
  SS (median 29.2 ps). A setup arc is a scalar and cannot follow it.
* A clock-to-output arc has one delay, the longest path, which the top's
  early derate then scales for hold. Flat timing takes the shortest path.

Fix
---

``flow/common/views.tcl`` now reads the port budgets against the ideal edge
(``::clock_tree_built 0`` and ``set_propagated_clock`` of its own), writes
the model, then reads the worst setup and hold slack at every input with the
outputs cut off, once with the derates and once without, and adds the
difference to each setup and hold arc of the written Liberty. The views
sessions report it::

    views: 5276 checks derated, change 8.6 to 40.6 ps      (hub, slow)
    views: 5276 checks derated, change 5.1 to 22.9 ps      (hub, fast)
    views: 1448 checks derated, change 7.9 to 37.3 ps      (bank, slow)
    views: 1448 checks derated, change 4.7 to 25.7 ps      (bank, fast)

The budgets against the ideal edge also mean that no timing update runs
while ``set_load`` is in place, so the clock-to-output arcs no longer carry
the 5 fF output load on top of the table's own load axis (the hub's
``bank0_rl_entry[6]`` from 550.5 to 541.8 ps at 1.44 fF). The views no
longer print the partition's slack, which against ideal-edge budgets means
nothing.

Both traps of the closing notes still hold. The hub's slow view written
once with the BUFx4 driver (``views_driver_experiment``, outside the build)
has every clock-to-output arc and the clock tree path 41 to 42 ps longer
(``bank0_rl_entry[6]`` 584.2 against 541.8 ps, clock tree path 434.5 against
393.4 ps), so the views stay without drivers. Each corner is still written in
a session of its own, and the fast view's arcs are the fast corner's
(``ret_lpm_engine_up`` setup -119.5 ps at FF against -190.5 ps at SS). Two corners in one session
were not tried again.

``make bank-views hub-views`` on copies of the release_1_2 databases went
straight to the views sessions, without rebuilding a stage. With the old
script the bank's views came out byte for byte the release's (SPEF apart
from its date line).

Comparison
----------

``make check-crossing-timing`` times the top as its sign-off session does
(``scripts/crossing_top.tcl``: libraries, routed database, parasitics, the sign-off
SDC procedures, ``func.sdc`` after the tree, propagated clocks, OCV, parasitics read
again) and the flat netlist with the hand-off constraints. For each
partition pin it takes the worst setup slack at SS and hold slack at FF
through that pin, read at its loads inside the partition for an input and
outside for an output, so both sessions are read at the same pins. The 20
worst pins of each kind in either session are compared, and a pair in which
the top reads more than 5 ps kinder fails the check. Before the fix the top
session reproduces the sign-off figures (setup +23.7 ps at SS, hold +19.1 ps
at SS and +2.3 ps at FF).

==================== ===================== =====================
Kind                 Release views:        New views:
                     pairs over 5 ps,      pairs over 5 ps,
                     top - flat, ps        top - flat, ps
==================== ===================== =====================
Setup into the hub   22 of 22, +20.7..+69.9  20 of 22, -0.2..+40.7
Setup out of the hub 0 of 20, -14.6..-4.2    4 of 20, -27.4..+8.6
Setup into a bank    22 of 22, +12.7..+52.3  15 of 21, +2.8..+21.8
Setup out of a bank  7 of 31, up to +48.6    9 of 28, up to +28.2
Hold into the hub    28 of 28, +19.6..+31.6  21 of 28, +4.2..+13.2
Hold out of the hub  22 of 22, +11.4..+33.9  21 of 21, +5.7..+12.1
Hold into a bank     40 of 40, +11.6..+34.2  20 of 37, -2.7..+12.1
Hold out of a bank   22 of 22, +13.1..+31.8  22 of 22, +7.1..+13.1
==================== ===================== =====================

The check still fails, with 132 pairs over the limit (163 on the release
views). ``tests/cases/crossing_timing_kind.sdc`` takes the late derate off the
hub in the top session, and ``make check-crossing-timing-fails`` sees the
comparison fail on it (147 pairs, exit 1).

The top's own timing on the new views, from the same sessions: setup -2.2 ps
at SS (``ret_lpm_engine_up`` into the hub) and +167.4 ps at FF, hold
+19.1 ps at SS and +2.3 ps at FF. The sign-off's timing groups on the same
build (``signoff run signoff/lrm_top.toml --only timing``, run
``top_timing_new_views``, folder ``build/signoff/lrm_top_timing``) agree::

    FAIL  slack        29 of 30 items passed, 158 s
            fail setup/func/SS: -0.002175 ns (at least 0), ret_lpm_engine_up to u_hub/ret_lpm_engine_up; 1 of 7246 endpoints miss, by 0.002175 ns in all

So the top no longer signs off on views that carry their derates. The miss
is the flat miss seen through the views, 21.5 ps of it still hidden by the
input transition. The B0 bank's views were written again the
same way (``make bank-eco-views``), and the B0 top reads the same four
figures.

Input transition
----------------

To separate the input transition from the rest, the hub's slow view was
written once more with the top's own slew at each hub input set for the
derated setup pass (``views_slew_experiment``, outside the build). The
top then reads every one of the 20 worst setup paths into the hub 1.4 to
5.1 ps more pessimistic than flat (``ret_lpm_engine_up`` -27.7 ps against
-23.7 ps). The input transition therefore
accounts for the rest of the setup difference into the hub. Setting the
clock pin's 18.5 ps transition at FF moved hold into the hub by about 3 ps
and left hold out of the hub as it was, so it is not the cause of the hold
difference.

Not done
--------

* The views carry no input transition. Writing the setup arcs with the slew
  that the top delivers at each partition pin closes the setup difference into
  the hub (above), but it makes the partition's views depend on the top's
  layout, and no budget for that slew is set yet.
* The hold difference of 4 to 13 ps on every kind is not fully explained.
  The worst flat hold path across an edge at FF leaves the hub from
  ``g_lane[3].u_lane.lane_data[61]`` through one inverter and the output
  buffer (43.2 ps from the clock pin to the output buffer's pin), while the
  view keeps one clock-to-output delay per pin, the longest path's, so the
  single-delay arcs are the likely cause for paths out of a partition. No fix
  was tried.
* Setup out of a bank up to +28.2 ps (``u_bank2/rec_ready``) was not read
  path by path.
* Only the timing groups of the top's sign-off were run on the new views, not
  the whole configuration, and neither the B0 top's nor the partitions'.
