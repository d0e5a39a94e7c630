Partition scan chain ends
=========================

The hub's ``scan_out[3]`` missed its functional output budget by 88 ps at
1 GHz. Its chain ended at a register at x = 190 um, while the scan pins sit
on the west edge, because the stitch cut the flops into four vertical
stripes and each chain returned only to the south end of its own stripe.
In the functional mode ``scan_out`` is a real output of that flop, so the
wire back to the pin counts against the 150 ps launch budget.

The stitch now sorts the flops by their angle around the scan pins and cuts
them into four wedges of equal count. Each chain runs out along one half of
its wedge and back along the other in 5.4 um steps of distance, so that its
first and last flops sit next to the pins. The floorplan check gained a rule
that holds both ends of every chain within 40 um of their pins. It failed
on the placed hub with the old stitch and passes on the new one in both
partitions.

Check lines, hub, old stitch::

    FAIL scan chain 3 ends: first flop 203.2 um from scan_in, last 221.4 um from scan_out (at most 40)
    4 rules failed

and with the new stitch::

    PASS scan chain 3 ends: first flop 3.8 um from scan_in, last 5.4 um from scan_out (at most 40)
    0 rules failed

================================= ============= =============
Hub, placed, ideal clocks         Old stitch    New stitch
================================= ============= =============
Last flop of chain 3 to its pin   221 um        5.4 um
Farthest chain end from its pin   221 um        9.2 um
Worst ``scan_out`` setup slack    -88 ps        not among the 12 worst paths
================================= ============= =============

After the clock tree no ``scan_out`` port appears among the hub's failing
endpoints. The bank's chains end 3.5 to 20.3 um from their pins. Not
checked: a shift simulation of the restitched chains.
