Bank B0 change: reusing the base's reads
========================================

The second round of the B0 change ran ``make bank-eco`` on the third base
bank, which the committed flow routed (sign-off setup -50.0 ps at SS). The
patched RTL and its synthesis are those of the first round, so only the
netlist script and the route script changed.

Why the corrected patch had 211 cells
-------------------------------------

The tie term reads the stored priority and valid bits of the returning
entry. The patched synthesis keeps ``lrm_bank_tie`` whole, so these reads
are named nets there (``entry_field_priority[b]``, ``entry_field_valid[k]``),
each the top of a 128-input AND-OR tree. The base has the same twelve reads,
but ABC built four of them in the other polarity, as an AND of inverted
terms. The script matched nets by value alone, so for those four it found
only the merge's next priority and valid (equal by value on nearly every
pattern, wrong by function), and once the support rule barred those, it
copied the whole read tree. The copied trees were the 211 cells, and they sat
in the band below the result memories, where they overflowed M2.

The script now reuses a base net of the opposite value through one inverter,
under the same support rule. The base's own reads are then used for all
twelve bits, four of them through an inverter, and a fifth inverter serves
the lane's port decode::

    'entry_field_priority\[0\] = ~_15504_', 'entry_field_priority\[2\] = ~_14068_',
    'entry_field_valid\[2\] = ~_16110_', 'entry_field_valid\[3\] = ~_15414_'
    ECO netlist: 123 changed endpoints, 4 nets driven anew, 0 pins moved, 43 cells added (3 flops), 0 removed

Each field's tie term is six gates on the reads, and one OR2 joins it to the
old ``field_wins`` driver ahead of the mask buffer tree. The OR2 now starts
on the old driver, so that it is legalized beside it.

Hold on the new flops
---------------------

The three ``ret_tcam_above`` flops take their data from the return lane two
gates behind the input buffers, as ``ret_above`` does, and the base gave
``ret_above[1]`` four hold buffers. The route script adds buffers ahead of
each new flop until its estimated hold slack clears the flow's margin by
10 ps::

    ECO: hold slack -46.7 ps at ret_tcam_above[0]$_DFFE_PP_/D
    ...
    ECO: hold slack 20.5 ps at ret_tcam_above[0]$_DFFE_PP_/D

That took five buffers a flop, 15 in all, so the change adds 58 cells.

Global routing
--------------

With the signal nets of the change stripped (32 nets) and the clock leaves
kept, the first global route overflowed in four gcells next to the new
gates, where the base's wires leave no track::

    Total           586596          3008            0.51%             1 /  1 /  4
    ECO: global route round 1 overflows in 4 gcells, 449 nets cross them

The signal nets whose pins span those gcells lost their wires, and the
second global route had no overflow::

    Total           627053         55550            8.86%             0 /  0 /  0
    [INFO GRT-0014] Routed nets: 539

The slack that the script prints after global routing is not a figure for
the change. Only the 539 nets that it routed have global routes in that
session, and every other net is estimated without one (EST-0026 on pins of
unchanged nets), which read -178.5 ps of setup and -102.4 ps of hold.

Clock leaves
------------

The script keeps every clock wire and adds the three new clock pins to
their leaves inside an incremental global route. The two leaves that gained
flops grew (9 to 10 and 12 to 14 pins), but the detailed router still
changed the wires of 69 other clock nets of the 736, none by more than
1.1 um of length, because its repair iterations take up every net in a
window that holds a marker, clock nets included. As in the base, four clock
pins stay over the slew limit, with the same worst pin 2.1 ps worse
(73.0 ps against 70.9 ps at TT). We found no router option that holds
a net's wires. The sky130 route of holding nets as special wires from the
DEF was not tried.

First database: every read loaded
---------------------------------

The detailed router ended with 0 violations after 7 iterations and about
10 minutes on 4 threads, and the full sign-off run
(``build/so_bank_eco2``) passed equivalence, the RTL match, routing, DRC,
LVS, frozen and gatesim. Equivalence, the RTL match and routing are shown
as failed only because their pending rows now match nothing.

Setup failed by 243 ps on 1,551 endpoints, and 205 pins broke the slew
limit. The worst path shows the cause, a read's last OR4x1 with the tie
gates as extra loads::

    5   31.5595    0.2647    0.1279    1.1555 v _18721_/Y (OR4x1_ASAP7_75t_SL)
    1    2.8063    0.1087    0.1335    1.2890 ^ eco_b0_cell_49/Y (NAND2x1_ASAP7_75t_R)
    ...
                                      -0.2432   slack (VIOLATED)

The same slow read feeds the scoreboard's next state, so base paths that the
change does not touch missed too. The slew misses were on wide nets that the
congestion round had routed again because their pins spanned a congested
gcell (a select line with 18 loads, ``_19059_/A1`` at 0.67 ns, and the clock
gates' test enable at 0.58 ns), and ``port_buffers`` found the lane decode
on ``rl_port[1]`` and ``rl_prio[1]`` ahead of their input buffers.

Fix: each reused net of a base gate now gets a buffer beside its driver for
the new loads, ports are read behind their input buffers, and the
congestion round takes up only nets of eight pins and 20 um at most. The
patch then has 63 cells before hold buffers.

Second database: global routing diverged
----------------------------------------

With the buffers on the reused nets, the port reads behind the input
buffers and four hold buffers a flop (the input buffer adds its own delay),
the patch had 75 cells. Taking up only local nets around the congested
gcells did not converge::

    Total           586583          3734            0.64%             1 /  1 /  3
    ECO: global route round 1 overflows in 3 gcells, 90 nets cross them
    Total           588203          8682            1.48%             2 /  2 /  8
    Total           589020         10772            1.83%             5 /  5 / 77
    Total           591908         18143            3.07%             2 /  2 / 16

Each round freed less room in the band than the nets it took up needed. In
the first database it was the long nets through the band that made room.
The third try takes up every signal net of twelve pins at most whose pins
span a congested gcell, and hands what overflow is left after three rounds
to the detailed router, with a line in the log.

Third database: routed, setup still misses
------------------------------------------

Taking up every signal net of twelve pins at most around the three
congested gcells (367 nets) cleared the global route in one round::

    Total           613638         42284            6.89%             0 /  0 /  0

The detailed router ended with 0 violations after 7 iterations (8 minutes
on 4 threads), and 43 clock nets besides the two grown leaves changed their
wires by at most 1.3 um, yet six clock pins ended over the slew limit
(80.2 ps at TT, against four at 70.9 ps in the base). Sign-off
(``build/so_bank_eco3``) passed
equivalence, the RTL match, routing, DRC, LVS, frozen and the port buffers,
but setup got no better::

     5   23.8272    0.2046    0.1029    1.1667 v _18721_/Y (OR4x1_ASAP7_75t_SL)
     1   16.8523    0.0808    0.0725    1.2391 v eco_b0_cell_73/Y (BUFx2_ASAP7_75t_SL)
     1    3.0243    0.0676    0.0771    1.3163 ^ eco_b0_cell_69/Y (NAND2x1_ASAP7_75t_R)
     1    4.9747    0.0799    0.0375    1.3538 v eco_b0_cell_53/Y (AOI211x1_ASAP7_75t_SL)
     2   13.7896    0.0671    0.0546    1.4084 v eco_b0_cell_75/Y (OR2x2_ASAP7_75t_SL)
    ...
                                      -0.2658   slack (VIOLATED)

The buffer takes the new loads off the read, but the tie cone as the patched
synthesis mapped it puts three gates and the buffer between the read and the
joining OR, where the base decision has two (AO31, AO21). The read itself is
the base's, already slow (OR4x1, 0.20 ns of slew), and the base path to
``inj_armed`` misses by 50 ps before the change. The patch therefore adds
about 215 ps to that path, against the 60 ps that the base kept for one
gate. The congestion round also routed again 367 nets, among them clock-gate
enables and scan hops, which left 100 pins over the slew limit and one hold
miss of 1.7 ps at FF (``wdata_in[48]`` of ``u_result0``).

======================== ================ ================ ================
Figure                   so_bank_eco2     local rip-up     so_bank_eco3
======================== ================ ================ ================
Cells added              58               75               75
Global-route overflow    0                16 (diverged)    0
Router violations        0                not routed       0
Setup at SS              -243.2 ps        not run          -265.8 ps
Hold at FF               +3.6 ps          not run          -1.7 ps
Pins over slew at SS     205              not run          100
Port buffers             2 ports          not run          pass
Clock pin slew at TT     73.0 ps (4)      not run          80.2 ps (6)
======================== ================ ================ ================

Next
----

* Map the tie term so that the reads enter at its last two levels, as a
  select of the early ``named`` and TCAM threshold bits by the stored
  priority, ANDed with the valid read, and join it to the old decision with
  one gate.
* Size up the reads' last gates (OR4x1) where they feed both the base
  decision and the tie term, as a resized cell of the change.
* Clear the congested gcells by placement (more free sites around the new
  gates) rather than by routing 367 nets again.
