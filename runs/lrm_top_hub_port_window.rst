lrm_top hold and setup at the hub's port pins
=============================================

After the clock tree, 203 top inputs that go straight into the hub (the three return ports, ``rel_credit`` and ``rel_receiver_up``) miss hold, and top hold buffers can't go in because the same pins have little setup slack. We timed one of them on the tree database with the functional constraints, both corners loaded, placement parasitics and the placeholder views (insertion delay 250 ps at SS).

Path at SS
----------

::

  hold   ret_em_upd1_data[20]  launch 413.3 (reference u_counters.read_data[10]/CLK, early)
         port 37.6 + buffer 20.8 -> 471.8 at u_hub
         capture u_hub/clk 254.7 + uncertainty 8.0 + library hold 270.0 = 532.7    slack -60.9
  setup  same pin  launch 475.2 (same reference, late) + 550.0 + 67.2 = 1092.4
         capture u_hub/clk 1224.2 - uncertainty 30.0 - library setup 70.0 = 1124.2    slack +31.8

The two slacks add up to -29.1 ps, so no delay on the top's wire can meet both. For ``rel_credit`` and ``rel_receiver_up`` (400 ps in, 520 ps left to the hub) the sum is -76 ps (hold -99.5, setup +23.1). At FF the worst hold is -61.0 ps on the release inputs and -41.4 ps on the returns.

Where the window goes
---------------------

For a return input the cycle of 1,000 ps less the 550 ps input budget leaves 450 ps, and the path takes:

=============================================== ========
Item                                            ps
=============================================== ========
Placeholder hub arcs, setup 70 plus hold 270    340.0
Clock uncertainty, setup plus hold              38.0
Derates on the launch reference (475.2 - 413.3) 61.9
Derates on the hub branch (254.7 - 224.2)       30.5
Port and buffer, late minus early               8.7
Total                                           479.1
=============================================== ========

The placeholder's setup arc is the hub's whole input budget (320 ps) less its insertion delay, and its hold arc is a 20 ps flop hold plus the insertion delay with no delay from the pin to the flop. The two arcs add up to the budget and the flop hold, whatever the insertion delay. The derates cost 92 ps because the reference register and the hub's clock pin share only the ``clk`` port, so about 500 ps of clock path is derated on each side.

What it takes
-------------

The miss is the placeholder's arcs, not a path of the design. The hub registers these ports at its pins, so its real setup arc will be about its flop's setup less its insertion delay, some 250 ps below the placeholder's, and that opens the window to about 200 ps. The hold requirement stays real. About 60 to 100 ps at SS on each of the 203 nets is needed, either as hold buffers at the top (some 600 to 800 cells) or as delay in front of the hub's input flops, which the hub's own constraints would have to ask for. We will repair it at the top once the hardened hub views exist, and check it with flat timing.

Not run: the hardened hub views and flat timing.
