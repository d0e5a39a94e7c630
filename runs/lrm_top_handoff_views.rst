lrm_top hand-off views: abstract and timing models
===================================================

The chip places ``lrm_top`` 32 times, so its hand-off set needs an abstract
and timing models, which the top's flow did not write. We now write
``lrm_top.lef`` from each revision's final top database with
``write_abstract_lef -bloat_occupied_layers``, as the partitions' abstracts
are written, and ``lrm_top_slow.lib``, ``_typical.lib`` and ``_fast.lib``
from the flat design: the three levels' netlists, every level's SPEF of the
corner (the partitions' read with ``read_spef -path``, the top's first), the
hand-off functional constraints without their ``set_driving_cell`` lines,
one ``sta`` session a corner (``flow/lrm_top/handoff_views.tcl``, run
``top_handoff_views_a`` on copies of the release_1_2 views). The B0 models
take the B0 bank's netlist and SPEF in the same sessions.

The same session reports, for every bus, the full flat path of the bit with
the least slack: setup and hold from each input, and the clock-to-output
path from a register into each output. ``flow/lrm_top/model_compare.py``
turns these into the model's own terms (setup and hold at the pin against
the clock edge at the clock pin, without uncertainty, and the delay from
that edge to the output at the constraints' 5 fF) and compares the worst
figure of each interface with the model's, failing on a pair more than
5 ps apart (``make check-top-model``). Its bad input
(``tests/cases/top_model_skewed.lib`` with its flat paths, admit hold 6 ps
off) fails as it must, with exit 1.

Causes and fixes
----------------

* ``write_timing_model`` sets the constraints' derates aside while it
  builds the model, so a first model left out the 5% on-chip variation and
  the memories' 10% (the session writes the same Liberty with and without
  ``set_timing_derate``). The session now writes its delays as SDF, scales
  early and late delays by the derates (``flow/lrm_top/sdf_derate.py``),
  annotates them back and removes the derates. The worst slacks after
  annotation equal the derated ones at every corner, for example::

    lrm_top_typical flat: setup 113.109 ps, hold 1.650 ps
    lrm_top_typical: 765326 of 765326 arcs annotated
    lrm_top_typical annotated: setup 113.109 ps, hold 1.650 ps

* OpenSTA's SDF reader matched none of the writer's conditional IOPATH
  entries (Warning 191, 103,750 lines), and the written timing checks moved
  hold at TT from +1.650 to +2.716 ps. The scaled SDF now keeps one entry
  for each pin pair that spans its conditional arcs, and no timing checks.
* The SDC's 5 fF output loads went into the annotated delay of each port
  driver, and the model then added its own load on top. The loads are now
  set to zero before the delays are written, which the flat figures do not
  see, since they are reported first.
* A bus's least-slack bit can be one that no path reaches
  (``ahb_haddr[1]``, an unread input); the next bit is reported instead.

Comparison
----------

Figures in ps at SS, run ``top_handoff_views_a``, base revision
(``build/lrm_top/views/model/``). The TT and FF tables are in the same
folder's reports and follow the same pattern.

================ ======= ========= ========= ========== ===========================
Interface        Figure  Model     Flat      Difference Port
================ ======= ========= ========= ========== ===========================
Admit, west      setup   -257.0    -257.0    0.0        ``adm_valid``
Admit, west      hold    601.3     601.3     0.0        ``adm_valid``
Admit, west      output  1050.0    1047.5    +2.5       ``adm_tag[1]``
Returns, north   setup   -291.8    -291.8    0.0        ``ret_lpm_engine_up``
Returns, north   hold    577.8     577.8     0.0        ``ret_lpm_valid``
Returns, north   output  1154.0    1140.4    +13.6      ``ret_tcam_block_up``
Release, east    setup   -195.2    -195.2    0.0        ``rel_receiver_up``
Release, east    hold    580.3     580.3     0.0        ``rel_receiver_up``
Release, east    output  1065.1    1053.5    +11.6      ``rel_status[2]``
AHB, south       setup   197.1     197.1     0.0        ``ahb_haddr[8]``
AHB, south       hold    170.4     170.4     0.0        ``ahb_haddr[3]``
AHB, south       output  1083.3    1080.7    +2.6       ``ahb_hrdata[0]``
================ ======= ========= ========= ========== ===========================

At TT the two output rows are +9.7 and +8.2 ps apart and the release setup
+2.3 ps, and at FF +7.1 and +7.2 ps; every input figure lies within 2.3 ps.
The comparison therefore fails on the outputs of the returns and release
interfaces at all three corners, and ``make handoff``, which needs it to
pass, fails with it.

The cause lies in the model's output arcs. The worst output of each failing
interface leaves a BUFx2 port buffer (``output927`` for
``ret_tcam_block_up``), and ``write_timing_model`` takes that buffer's own
delay at the port pin's capacitance alone, then adds its table from that
point along the load axis. The model's delay at 1.44 fF (1,144.4 ps on the
falling edge) already lies above the flat arrival with the full 5 fF
(1,140.4 ps), so the arc runs 7 to 14 ps pessimistic for the chip's setup
and optimistic by as much for its hold checks, as the model holds one
(latest) clock-to-output delay per edge. We did not find a fix in the
remaining time.

Ports that are not judged
-------------------------

In the functional mode ``hresetn`` into the registers, ``scan_in`` and
``scan_out`` are held only by ``set_max_delay -ignore_clock_latency``, which
no Liberty arc carries, and the model times them against the clock edge
instead (``hresetn`` setup -97.8 ps in the model against 1,012.9 ps in the
flat bound path). They are printed and not judged. Scan needs models from
the shift constraints, which were not written.

What was not checked
--------------------

* The B0 models (``build/lrm_top/views_eco/``) give the same figures as
  the base at every corner to 0.1 ps, the same two output rows failing. The
  two abstracts are identical files (355.32 x 177.66 um, 930 pins with
  ``VDD`` and ``VSS``), since the B0 top database is a copy of the base's.
* ``make handoff-collect`` was not run on this build for lack of time.
* Only the least-slack bit of each bus is reported flat, so a bit whose
  model arc is wrong while another bit holds the bus's worst slack is not
  seen.
* The sign-off command judges a macro's LEF against the layout that the
  design using it was made with (``macros``), and a cell library's LEF
  against its layout (``lef``). It has no check of a block's own abstract
  against its own layout, so the top's abstract is not judged by it.
* The sessions take about 25 min each on one thread and 3 GB.
