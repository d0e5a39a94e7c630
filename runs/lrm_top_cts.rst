lrm_top clock tree against the partitions' insertion delay
==========================================================

The top's tree must reach each partition clock pin early by that partition's own insertion delay, so that the partition's registers and the top's see the edge together. The partitions are still placeholder views here, with an estimated insertion delay of 250 ps at the slow corner written as clock tree path arcs.

Stock tree
----------

The tree builder put the five partition pins on one tree with the clock gates and balanced them with the top's registers, adding delay buffers on the partitions' side. The hub pin came at 445 ps against about 430 ps at the registers, so the hub's registers were a whole insertion delay late::

  Before repair: setup -72.0 ps at slow, hold -193.7 ps at fast, -330.1 ps at slow
  [ERROR RSZ-0060] Max buffer count reached.

Every input of the partitions failed hold by about 300 ps, and hold repair ran out of buffers.

Own partition branch
--------------------

The partition pins now leave the net before the tree is built and hang on a branch of their own afterwards: a trunk buffer at the ``clk`` port, repeaters on its net, a buffer beside each pin, and a chain of delay buffers on whichever side is early. Pin arrival plus insertion delay then lies within 10 ps of the mean arrival at the top's registers. The run below also has the broadcast copies held at the channel mouths (see the global route record)::

  Partition u_bank3: +111.2 ps against the registers before, 0 delay stages
  Register tree: 4 delay stages
  Clock pin u_bank3/clk at 262.5 ps, its registers +9.9 ps from the top's (mean 502.5 ps)
  Clock pin u_bank0/clk at 250.3 ps, its registers -2.2 ps from the top's (mean 502.5 ps)
  Repaired: setup -3.9 ps at slow, hold -43.6 ps at fast, -82.5 ps at slow

================================ ============ ============ ============ ==============
Tree                             Setup ps     Hold ps SS   Hold ps FF   Hold buffers
================================ ============ ============ ============ ==============
Stock, partitions on the tree    -72 before   -330 before  -194 before  stopped (RSZ-0060)
Own branch, before repair        -89          -92          -62          0
Own branch, repaired             -3.9         -82.5        -43.6        1,856
================================ ============ ============ ============ ==============

An earlier run of the own branch without the held broadcast copies needed 6 delay stages on the register tree and 3,691 hold buffers for the same result at the ports.

What is left
------------

The 203 hold misses left are all top inputs that go straight into the hub: the three return ports and ``rel_credit`` and ``rel_receiver_up``. Their input delay counts from the mean arrival at the top's registers, about 500 ps after the port at the slow corner, and the 5% derates on both clock paths take about 50 ps of the window that the budgets leave. These same pins miss setup by up to 9 ps, so hold buffers can't go in. The register tree is that late because it waits for the partitions' insertion delay on top of the 260 ps that the partition branch takes across the die. The window needs the hardened views' own figures, and a shorter partition branch (a trunk on M7 or a clock pin nearer the middle of the west edge) would shorten both trees.

Not run: the hardened partitions' views, detailed routing and sign-off timing.
