Bank: first routing attempt
===========================

The bank with the one-hot merge selects went through its clock tree and
global route, and detailed routing stopped in its first pass.

What the reports say
--------------------

After global route (SS, ``func.sdc``)::

    wns_slow_ps  -74.8    tns_slow_ps  -2363.2    setup_fails 222
    hold_fast_ps -23.6    hold_fails 5
    insertion_slow_ps 447.3    skew_slow_ps 83.0
    buffers 9047    utilization 60.6 %

Detailed route::

    [ERROR DRT-0255] Maze Route cannot find path of net u_meta2.rdata\[29\] in worker of routeBox ( 63840 39900 ) ( 67830 43890 ).
    [ERROR DRT-0255] Maze Route cannot find path of net clknet_macro_u_result0_u_macro in worker of routeBox ( 103740 55860 ) ( 107730 58860 ).
    Error: detail_route.tcl, 54 DRT-0255

Diagnosis
---------

All nine failures lie in the pin-access channels between facing macros
(x = 63.8 to 67.8 um between the second metadata pair, x = 103.7 to
107.7 um beside the first result memory), where the macros' M4 pins, the
memory clock leaves and the hold buffers meet. Hold repair added about one
buffer per flop (9,047 buffers in 25,297 cells), and the channels' soft
blockages let the legalizer put many of them there. The setup misses are
the merge paths again (the tree and the buffers cost about 80 ps against
placement) and ``cg_en`` into the root gate, whose budget has since been cut
to 150 ps.

Next
----

* Keep repair buffers out of the macro channels except at the macro pins
  (hard blockage strips along the pin edges, or cell padding there), and
  widen the channels that carry the result memories' 128 mask pins.
* Cut the hold buffers at their source: stitch the chains within each
  clock-gate group, so that scan hops do not cross branches of the tree.
* Rerun from the clock tree with the 150 ps ``cg_en`` budget.
