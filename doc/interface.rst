Tuamotu-LRM interface
=====================

Tuamotu-LRM takes packet metadata from the parser, collects up to three lookup results for each packet from the exact-match (EM), LPM and TCAM-replacement engines, and releases each packet's merged record to the traffic manager in admission order. This note gives what is seen at the ports and registers, with the outcome wherever two requests can meet on one entry, field, memory word or credit. All numbers that verification needs are given here once.

Sizes: ``ENTRIES`` = 128 entries per bank, four banks, so 512 tags. A tag is ``{entry[6:0], bank[1:0]}``. Each return port has a buffer of ``D`` = 8 returns. ``ENTRIES`` and ``D`` are package parameters (``lrm_pkg``).

Clocks and cycles
-----------------

``clk`` is the core clock (1.0 GHz) and ``hclk`` the AHB fabric clock (500 MHz). They are asynchronous. Every port but the AHB ports is sampled and driven on the rising edge of ``clk``. In this note "cycle N" is the clock period ending at rising edge N, and an input "in cycle N" is sampled at edge N.

Top-level ports
---------------

Admit (west)
~~~~~~~~~~~~

=================== ===== ===== =============================================================
Port                Dir   Width Meaning
=================== ===== ===== =============================================================
``adm_valid``       in    1     Packet offered
``adm_meta``        in    224   Parser metadata
``adm_mask``        in    3     Lookups to wait for: bit 0 EM, bit 1 LPM, bit 2 TCAM
``adm_ready``       out   1     A packet offered in this cycle is admitted
``adm_tag``         out   9     Tag of the packet admitted in this cycle; valid while ``adm_ready`` is high
=================== ===== ===== =============================================================

A packet is admitted in every cycle in which ``adm_valid`` and ``adm_ready`` are both high. Tags are issued in order 0, 1, 2, ... 511, 0, and each tag is issued again only after its entry has become free. An entry is free once its bank has read the record, so while the release waits for a credit or the receiver's link, a tag can be issued again before the previous packet's record has left. ``adm_ready`` and ``adm_tag`` are registered outputs. ``adm_ready`` is low while the core is in reset, until the core holds the configuration after either reset, while any of the three return links is down, and while the next tag's entry is still in use or in quarantine. Once that entry is free, ``adm_ready`` rises within 16 cycles of the record of its previous packet, or within 40 cycles of the last late return of a quarantined entry at the pins. Once the other conditions hold, ``adm_ready`` rises within 3 cycles of the last return link coming up, and the core holds the configuration within 16 ``hclk`` cycles after either reset ends. A mask of zero completes the packet at admission.

Returns (north)
~~~~~~~~~~~~~~~

There are three return ports with the prefixes ``ret_em_``, ``ret_lpm_`` and ``ret_tcam_``. Each has the ports below (shown for EM).

========================== ===== ===== ==========================================================
Port                       Dir   Width Meaning
========================== ===== ===== ==========================================================
``ret_em_valid``           in    1     Return present; the engine must hold a credit
``ret_em_tag``             in    9     Tag of the packet
``ret_em_prio``            in    2     Priority of both updates, 3 highest
``ret_em_upd0_valid``      in    1     Update 0 present
``ret_em_upd0_field``      in    2     Field written by update 0
``ret_em_upd0_data``       in    24    Value of update 0
``ret_em_upd1_valid``      in    1     Update 1 present
``ret_em_upd1_field``      in    2     Field written by update 1
``ret_em_upd1_data``       in    24    Value of update 1
``ret_em_engine_up``       in    1     The engine's link-up
``ret_em_credit``          out   1     One buffer entry granted to the engine
``ret_em_block_up``        out   1     The block's link-up for this port
========================== ===== ===== ==========================================================

A return with no valid update only clears the engine's pending bit (a lookup miss). A return for a packet must not be at the pins earlier than 8 cycles after the cycle in which the packet was admitted, since the entry is allocated only then.

Release (east)
~~~~~~~~~~~~~~

====================== ===== ===== =====================================================
Port                   Dir   Width Meaning
====================== ===== ===== =====================================================
``rel_valid``          out   1     Record present
``rel_data``           out   320   ``{field3, field2, field1, field0, metadata}``
``rel_status``         out   19    See the table below
``rel_block_up``       out   1     The block's link-up
``rel_credit``         in    1     One receiver buffer entry granted to the block
``rel_receiver_up``    in    1     The receiver's link-up
====================== ===== ===== =====================================================

=========== =====================================================================
Bits        ``rel_status``
=========== =====================================================================
[8:0]       Tag
[9]         Released by time-out
[12:10]     Lookups still pending at release (bit 10 EM, 11 LPM, 12 TCAM)
[16:13]     Field valid bits (bit 13 is field 0)
[17]        A corrected ECC error in the metadata or in a valid field
[18]        An uncorrectable ECC error in the metadata or in a valid field
=========== =====================================================================

AHB-Lite slave (south)
~~~~~~~~~~~~~~~~~~~~~~

``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]`` and ``ahb_hready`` are inputs, and ``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata[31:0]`` outputs, all on ``hclk``, following AMBA AHB-Lite. A transfer is taken when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are high.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

================= ===== ===== ==============================================================
Port              Dir   Width Meaning
================= ===== ===== ==============================================================
``clk``           in    1     Core clock
``rst_n``         in    1     Core reset, active low, asynchronous assertion
``hclk``          in    1     AHB clock
``hresetn``       in    1     AHB reset, active low, asynchronous assertion
``test_mode``     in    1     Bypasses the reset synchronizers and opens every clock gate
``scan_en``       in    1     Scan shift enable
``scan_in``       in    24    Scan chain inputs
``scan_out``      out   24    Scan chain outputs (chains invert): bits 4b+3 to 4b bank b, 19 to 16 the hub, 22 to 20 the top on ``clk``, 23 the top on ``hclk``
================= ===== ===== ==============================================================

Each reset must stay low for at least 4 cycles of its own clock. ``test_mode`` is 0 in functional operation.

All control outputs are known from the 4th ``clk`` cycle after ``rst_n`` falls, power-on included, and ``ahb_hreadyout`` and ``ahb_hresp`` are known while ``hresetn`` is low. The core leaves reset 3 ``clk`` cycles after ``rst_n`` rises. ``adm_ready`` and the block's link-ups are low from the 4th cycle after ``rst_n`` falls. A core-register access in the first 8 ``hclk`` cycles after ``rst_n`` rises, or one that a core reset overtakes, ends with either ERROR or a correct OKAY, and never hangs. ``adm_ready`` falls within 5 ``clk`` cycles of ``hresetn`` falling. While ``hresetn`` is low, ``ahb_hreadyout`` is high and ``ahb_hresp`` OKAY straight from the pin, and for up to 3 ``hclk`` cycles after it rises ``ahb_hreadyout`` is low, so a transfer in the first cycle after the reset waits and is then taken.

Merging returns
---------------

Each packet has, per field, a valid bit and a 2-bit priority, all clear at admission. A return for a pending lookup is merged in one step. For each of its updates that is valid, the update's field is written when the field is not yet valid or when the return's priority is higher than the stored priority. The field then becomes valid with the return's priority. On equal priority the stored value stays. Both updates are compared with the state before the return, so two updates of one return never compete, except that when both are valid and name the same field, update 1 is ignored and update 0 alone is applied. The return then clears its engine's pending bit. When no bit is left pending, the packet is complete.

Returns may arrive in any order and on all three ports in one cycle. Returns for one bank (tag bits [1:0]) are merged in the order in which they were at the pins, and returns that were at the pins in one cycle in port order EM, LPM, TCAM. So on equal priority the return that reached the pins first wins, whatever the queue in front of it.

A return is dropped, and the protocol-error counter counts it, when its tag's entry is free, when its engine is not pending for that packet, or when its entry number is ``ENTRIES`` or more. A return for a pending lookup of a packet that was released by time-out is dropped and counted as late (next section), and a return for such a packet from an engine that is not pending is a protocol error.

Release
-------

Records leave in tag order, one per packet, at most one per cycle. A packet is released when it is complete and the block holds a release credit, or after a time-out. ``rel_data`` carries the metadata and the four fields. A field that no return wrote carries the value of its ``DEFAULT_ACTIONn`` register, as held by the core when the hub takes the record.

Latency. With no other traffic in the block and a release credit held, a packet whose last return is at the pins in cycle N has ``rel_valid`` high in cycle N + 7. When all three returns of the packet are at the pins in cycle N, ``rel_valid`` is high in cycle N + 9. A packet with mask zero admitted in cycle N has ``rel_valid`` high in cycle N + 8. The limit is 10 cycles.

Sustained rate. The block admits one packet and releases one record in every cycle as long as each packet's last return is at the pins at most 503 cycles after the cycle of its admission, and waits behind no return of another packet for the same bank. This is the longest lookup latency that the block tolerates at full rate with ``ENTRIES`` = 128. We derive it as follows.

* Tags are issued in order over 4 x ``ENTRIES`` = 512 tags, so at one admission per cycle every tag is due again exactly 512 cycles after its last issue, and its entry must be free by then.
* The bank frees the entry when it reads the record. The allocator's flags and ``adm_ready`` follow while the record passes through the hub, so, with the release running, the tag is issued again at the earliest in the cycle in which the previous packet's record is at the output, one release latency after its last return.
* Three returns at the pins in one cycle give the longest release latency, 9 cycles, so the bound is 512 - 9 = 503 cycles.

Each bank merges one return per cycle, in the order given under Merging returns, and every cycle that the last return waits behind other returns to its bank comes off the 503 cycles. Counted instead to the last return's turn in its bank's queue, the bound is 512 - 7 = 505 cycles for any mix of returns. The bound limits admission only. A packet later than the bound holds ``adm_ready`` low when its tag comes round again, and with every packet at a fixed lookup latency L above 503 cycles the block admits 512 / (L + 9) packets per cycle.

ECC
~~~

The metadata is stored as four 56-bit quarters and each field as 24 bits, each with a SECDED code of an extended Hamming form. Data bit j sits at the j-th code position from 3 up that is not a power of two, check bit i covers the data bits whose position has bit i set, and an overall parity bit covers the whole word. A memory word is laid out as follows.

================================== ===================================================================
Memory                             Word
================================== ===================================================================
Metadata memory q (0 to 3)         [55:0] metadata bits 56q+55 to 56q, [61:56] check, [62] parity, [63] 0
Result memory 0                    [29:0] field 0 code word, [59:30] field 1 code word, [63:60] unused
Result memory 1                    [29:0] field 2 code word, [59:30] field 3 code word, [63:60] unused
================================== ===================================================================

A field code word is ``{parity, check[4:0], data[23:0]}`` and a metadata code word ``{parity, check[5:0], data[55:0]}``.

A single-bit error is corrected and sets the corrected flag. A double-bit error, or a syndrome that names no bit, sets the uncorrectable flag and the data is released as read. The metadata is always checked, and a field only when its valid bit is set, because an unwritten field holds whatever the memory held before. Per record, the bank's metadata counters count one corrected event if any quarter was corrected, and one uncorrectable event if any quarter was uncorrectable, and the result counters do the same over the valid fields.

Time-out and late returns
-------------------------

While the oldest unreleased packet (the head) is incomplete, the head-of-line timer counts cycles. It starts from zero when a packet becomes the head. When it reaches the ``TIMEOUT`` value or more (so a lower value written during a wait acts at once), the head is released with the lookups still pending flagged in ``rel_status``. A ``TIMEOUT`` of zero disables the timer. The record leaves between ``TIMEOUT`` and ``TIMEOUT`` + 12 cycles after the packet became the head and incomplete, given a release credit.

The timer counts up to 65,535 cycles and holds that count until the next packet becomes the head. It also counts while ``TIMEOUT`` is zero, so a nonzero value written during a wait is compared with every cycle waited so far, and one written after a wait of 65,535 cycles or more acts at once.

When the head's last return and the expiry meet within a few cycles, the record is either complete with bit 9 clear, or flagged with bit 9 set. Either way it is consistent: each lookup of the packet is either merged into the fields or listed as pending in bits [12:10], never both and never neither. A return that is not merged is counted as late. The pending bits in the record are those that the entry had when the order took effect. A merge that completes the entry in the same cycle as the order is applied first, so the record then has bit 9 set and no pending bit, or bit 9 clear if the entry was read as complete. An order that meets the read of its entry is ignored. The hub sends at most one order per head, and no order while the head's record has been read and waits for a release credit.

After a time-out the packet's entry stays in quarantine while any of its lookups is pending. Each return that still arrives for it clears its pending bit, writes nothing and is counted as late. The entry becomes free when no lookup is pending. If the allocator reaches the entry while it is in quarantine, it waits, and frees the entry no sooner than the quarantine interval plus 32 cycles after it began to wait, and no later than 24 cycles after that. The 32 cycles cover a return that reached the pins in time but still waits in the hub's queue. The quarantine interval is the largest ``TIMEOUT`` value that the core held two cycles after a time-out order since the core reset, so a later write to ``TIMEOUT`` can neither shorten nor disable it. An order that raises the interval during a wait lengthens that wait. Engines must return every lookup at the pins within twice the smallest nonzero ``TIMEOUT`` value that the core holds from the packet's admission until its timed-out record is at the pins, counted from the admission. The order comes no sooner than that value after the admission, and the interval is at least that value, so the wait of the quarantine interval plus 32 cycles covers every such return. A ``TIMEOUT`` lowered during a wait therefore shortens the bound of the packets that wait. A return that comes later than that, after its entry was freed, is handled like any other return for that tag, so it merges into a new packet that holds the tag and waits for that engine. That packet then loses its own pending bit, and its own return can in turn land in the next packet with the tag, so one overdue return can spoil a chain of packets while the engine keeps missing the bound.

An engine reset loses the lookups that the engine holds. The packets that wait on them, including those admitted up to 4 cycles after the engine's link-up falls at the pins, complete only by time-out, so ``TIMEOUT`` must be nonzero wherever an engine can be reset while the block runs.

Credit links
------------

The three return ports and the release port are credit links, each with a registered link-up in each direction. On the return ports the block is the receiver and the engine the sender. On the release port the block is the sender.

* A link is up while both link-ups are high. A side drives its link-up low during its reset.
* The sender's credit count is zero while the receiver's link-up is low. The sender sends only while the link is up and it holds a credit, and each transfer spends one credit.
* The receiver grants its free buffer entries, one ``credit`` pulse per cycle, once it has seen the sender's link-up high. While the sender's link-up is low the receiver grants nothing and forgets what it granted earlier. Entries that are still full are granted as they free.
* Every side keeps its link-up low for at least 8 cycles once it has dropped it. The block raises its link-ups eight cycles after the core leaves reset.
* Within 2 cycles of the other side's link-up going low at its pins, a sender stops sending and clears its count, and a receiver stops granting.
* An engine that sees ``ret_*_block_up`` low must discard every lookup that it holds for this block, including requests still on their way to it, before it raises its own link-up again. The block holds ``adm_ready`` low while any return link is down, so that no packet admitted while the link is down waits on a lookup that an engine has discarded.
* A credit pulse counts only if the link is up in the cycle in which the pulse is on the wire. A transfer spends a credit counted at an earlier edge.
* A return that arrives while its link is down, or while the engine holds no credit, is dropped and counted as a protocol error, and takes no buffer entry.
* The release receiver may grant at most 255 entries. One that grants 8 or more and returns each credit within 2 cycles of the record sustains one release per cycle.
* The hub takes a record only in a cycle in which ``rel_receiver_up`` is high, the link is up and a credit is held. ``rel_valid`` is high in cycle N + 1 only if ``rel_receiver_up`` was high in cycle N, and the receiver accepts a record in the first cycle in which its link-up is low.
* The hub takes a record two cycles before it is at the output. If ``rel_receiver_up`` is low in the cycle after a take, the record is held in the output register and sent once the link is up again and a new credit is held. No other record is taken meanwhile, so no record is lost on the block's side and no record is sent twice.

So a reset on either side of a link restarts it, and the sender ends with exactly as many credits as the receiver has free entries.

Registers
---------

All registers are 32 bits wide at word addresses. Only 32-bit transfers (``ahb_hsize`` = 2) are supported, and any other size gets an ERROR response and writes nothing. Addresses not in the table, and bits not named in it, read as zero and ignore writes, with an OKAY response. Writes to read-only registers are ignored.

============ ====================== ===== ============= ==============================================================
Address      Name                   Type  Reset         Fields
============ ====================== ===== ============= ==============================================================
0x000        ``ID``                 RO    0x4C524D10    Block identifier
0x004        ``STATUS``             RO    0             [0] core holds the configuration, [3:1] return links up (EM, LPM, TCAM), [4] release link up, [5] injection armed, [25:16] packets admitted whose records have not left (entries in quarantine are not counted)
0x008        ``TIMEOUT``            RW    0             [15:0] head-of-line time-out in core cycles, 0 disables
0x00C        ``ECC_INJECT``         RW    0             [0] arm (write 1, reads 0), [2:1] bank, [3] memory kind (0 metadata, 1 result), [5:4] memory number (0 to 3 for metadata, 0 or 1 for results), [13:8] bit A, [21:16] bit B, [22] flip bit B too
0x010-0x01C  ``DEFAULT_ACTION0-3``  RW    0             [23:0] value released for an unwritten field n
0x020-0x03C  ``ECC_COUNT``          RO    0             Address 0x020 + 8 x bank + 4 x kind (0 metadata, 1 result): [15:0] corrected, [31:16] uncorrectable
0x040        ``LATE_COUNT``         RO    0             [15:0] late returns
0x044        ``PROTO_COUNT``        RO    0             [15:0] returns dropped as protocol errors
============ ====================== ===== ============= ==============================================================

``STATUS[4]`` is the release link as the hub's credit count sees it, one cycle late. It reads 1 when the core takes the value in a cycle N in which ``rel_block_up`` was high in cycle N - 1 and ``rel_receiver_up`` was high at the pins in cycle N - 2. The core takes ``STATUS`` in one cycle of the read's wait states, so a read whose wait states see the link change can return either value.

The counters saturate at 0xFFFF and clear only with the core reset. Every return dropped in one cycle counts once, so ``PROTO_COUNT`` can step by up to seven in a cycle. ``STATUS``, the ECC counters, ``LATE_COUNT`` and ``PROTO_COUNT`` live in the core. A read of one of them takes wait states while the value is fetched from the core, at most 16 ``hclk`` cycles. The other registers live in the AHB domain and answer with no wait state.

Configuration transfer. ``TIMEOUT`` and the default actions are copied to the core as one set through a request and acknowledge handshake. A write to either is taken with no wait state, and the core receives the new set within 16 ``hclk`` cycles. The whole set is sent again whenever either domain leaves reset.

Injection. Writing ``ECC_INJECT`` with bit 0 set arms an injection in the core. It flips bit A (and bit B when bit 22 is set) of the 64-bit word of the next write to the chosen memory of the chosen bank, and then disarms. For a result memory only bits that the write's mask covers change, and a result write always covers at least one field. An injection written while the core is in reset, or less than 8 ``hclk`` cycles before a core reset, may be discarded. A core reset disarms an armed injection, and an AHB reset leaves it armed. A write while an injection is armed replaces it when it names the same bank, and arms a second one when it names another bank.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * -
     - ``rst_n`` alone (core)
     - ``hresetn`` alone (AHB)
   * - Packets in flight
     - Discarded, records not released
     - Unaffected, keep merging and releasing
   * - Tags
     - Restart at 0
     - Unaffected
   * - Credit links
     - All four link-ups low during the reset, links restart after
     - Unaffected
   * - ``adm_ready``
     - Low during the reset and until the configuration is resent
     - Low from the reset until the configuration is resent
   * - Counters
     - Cleared
     - Kept
   * - Configuration
     - AHB values kept and resent, so they hold in the core
     - Reset values, resent to the core, so they hold in both
   * - AHB accesses
     - Core-register reads and writes get an ERROR response after up to 8 wait states, AHB registers work
     - ``ahb_hreadyout`` high, ``ahb_hresp`` OKAY, nothing is taken

The core reset ends everything in flight, so a test must not expect any packet admitted before it. In the first cycle after either reset ends, no port may be driven in a way that the link or handshake rules above do not allow, and every port behaves as stated from then on.

Clock gating
------------

Each partition has a root clock gate. The gates are held open during any reset and for 16 cycles after it, and whenever the block has work: a packet in flight, an entry in quarantine, a return in any buffer, or a link that is changing state. A return, a release credit or a link-up change that reaches an idle block is never lost. Each partition adds its own pending work to its root-gate enable (the hub its input valids, link changes and non-empty buffers, the bank its return lane and order registers), and every pulse output clears within 16 cycles of the activity that raised it. Gating is invisible at the ports, except in power.

Partition boundaries
--------------------

The top contains four instances of ``lrm_bank`` (``u_bank0`` to ``u_bank3``) and one ``lrm_hub`` (``u_hub``). Every signal between partitions leaves a flip-flop and meets at most a little logic before the first flip-flop on the other side, with one exception: the record path from a bank's record register through the pair multiplexer to the hub's output register. The west pair's multiplexer (banks 0 and 2) is top-level logic between those banks, with its select from a hub flip-flop, so that one record runs east to the hub. The east pair's multiplexer sits in the hub.

Bank ports
~~~~~~~~~~

========================== ====== ===== ==================================================================
Port                       Dir    Width Meaning
========================== ====== ===== ==================================================================
``clk``, ``rst_n``         in     1     Core clock, synchronous reset from a top register
``cg_en``                  in     1     Root gate enable from the top's gate control
``test_mode``              in     1     Opens every clock gate
``scan_en``                in     1     Scan shift enable
``scan_in``, ``scan_out``  in/out 4     Scan chains (outputs tied low in RTL)
``bc_valid``               in     1     Admission for this bank
``bc_entry``               in     7     Entry number
``bc_mask``                in     3     Lookups pending
``bc_code``                in     252   Metadata code words, quarter q in bits [63q+62:63q]
``rl_valid``               in     1     Return for this bank
``rl_entry``               in     7     Entry number (tag bits [8:2])
``rl_port``                in     2     Source port: 0 EM, 1 LPM, 2 TCAM
``rl_prio``                in     2     Priority
``rl_upd0_valid``          in     1     Update 0 present
``rl_upd0_field``          in     2     Update 0 field
``rl_upd0_data``           in     24    Update 0 value
``rl_upd1_valid``          in     1     Update 1 present
``rl_upd1_field``          in     2     Update 1 field
``rl_upd1_data``           in     24    Update 1 value
``to_valid``               in     1     Time-out order
``to_entry``               in     7     Entry that the order names
``rec_ready``              out    1     The record register holds an untaken record in the next cycle
``rec_take``               in     1     The hub captures the record at the end of this cycle
``rec_data``               out    320   Record data, as ``rel_data``
``rec_status``             out    10    [0] time-out, [3:1] pending, [7:4] field valid, [8] corrected, [9] uncorrectable
``head_wait``              out    1     The head entry is allocated, not timed out and incomplete
``tail_parity``            out    1     Number of admissions received, modulo 2
``free0``                  out    1     The next entry to allocate is free
``free1``                  out    1     The entry after it is free
``quar0``                  out    1     The next entry to allocate is in quarantine
``quar_free``              in     1     Free the next entry to allocate if it is in quarantine
``inj_valid``              in     1     Arm an injection in this bank
``inj_kind``               in     1     0 metadata, 1 result
``inj_mem``                in     2     Memory number
``inj_bit_a``              in     6     First bit to flip
``inj_bit_b``              in     6     Second bit to flip
``inj_two``                in     1     Flip the second bit too
``inj_armed``              out    1     An injection is armed
``ev_meta_corr``           out    1     Record with a corrected metadata error
``ev_meta_uncorr``         out    1     Record with an uncorrectable metadata error
``ev_res_corr``            out    1     Record with a corrected error in a valid field
``ev_res_uncorr``          out    1     Record with an uncorrectable error in a valid field
``ev_late``                out    1     Late return dropped
``ev_proto``               out    1     Return dropped as a protocol error
``busy``                   out    1     An entry is allocated or in quarantine, or a record is held
========================== ====== ===== ==================================================================

Every output is driven from a flip-flop, and ``rec_data`` and ``rec_status`` are not reset (they are qualified by ``rec_ready``). Events are one-cycle pulses. ``head_wait`` in cycle N reflects merges, orders and reads applied at edge N-1 and admissions applied at edge N-2. It is low in the cycle after the head is read and while the record register holds an untaken record. The top keeps ``cg_en`` high in every cycle in which it drives ``bc_valid``, ``quar_free`` or ``inj_valid`` to the bank. The bank accepts a return in every cycle. Admissions to one bank are at least four cycles apart, and so are ``rec_take`` pulses.

Allocation handshake. The top keeps, for each bank, the count of admissions it has sent, modulo 2. When that count equals ``tail_parity``, the bank has seen every admission and ``free0`` tells whether the next tag for this bank may be issued. When they differ, one admission is still on its way and ``free1`` tells. The top pulses ``quar_free`` once the quarantine interval has passed while it waited on an entry with ``quar0`` high.

Record handshake. ``rec_ready`` high in cycle N means that the record register holds an untaken record in cycle N + 1. The hub answers with ``rec_take`` in cycle N + 1 at the earliest, and captures ``rec_data`` and ``rec_status`` at the end of that cycle. The bank may load its next record at the same edge.

Held values. ``bankN_to_entry`` is meaningful only while ``bankN_to_valid`` is high, and ``west_sel`` only in a cycle with ``bank0_rec_take`` or ``bank2_rec_take``.

Time-out order. The hub sends ``to_valid`` with the head's entry number once the timer expires. The bank acts only if that entry is allocated, not yet read and not timed out. From then on returns for the entry are late, and the head is read and released with the pending bits it then has.

Hub ports
~~~~~~~~~

The hub carries the top-level return and release ports (``ret_*`` and ``rel_*``) under the same names, and the ports below, where ``bankN_`` stands for ``bank0_`` to ``bank3_``.

.. list-table::
   :header-rows: 1
   :widths: 40 8 8 44

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``, ``cg_en``, ``test_mode``
     - in
     - 1
     - As for the bank
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in/out
     -
     - Scan, 4 chains
   * - ``bankN_rl_*``
     - out
     -
     - Return lane to bank N, as the bank's ``rl_*``
   * - ``bankN_to_valid``, ``bankN_to_entry``
     - out
     - 1, 7
     - Time-out order
   * - ``bankN_rec_ready``
     - in
     - 1
     - From bank N
   * - ``bankN_rec_take``
     - out
     - 1
     - To bank N
   * - ``bankN_head_wait``
     - in
     - 1
     - From bank N
   * - ``bank1_rec_data``, ``bank3_rec_data``
     - in
     - 320
     - East pair records
   * - ``bank1_rec_status``, ``bank3_rec_status``
     - in
     - 10
     -
   * - ``west_rec_data``, ``west_rec_status``
     - in
     - 330
     - West pair record after the top's multiplexer (320 and 10 bits)
   * - ``west_sel``
     - out
     - 1
     - Selects bank 2 (1) or bank 0 (0) in the top's multiplexer
   * - ``cfg_timeout``
     - in
     - 16
     - From the core's configuration
   * - ``cfg_default``
     - in
     - 96
     - Default actions, field n in bits [24n+23:24n]
   * - ``timeout_event``
     - out
     - 1
     - Pulse when a time-out order is sent
   * - ``links_up``
     - out
     - 4
     - Links up: EM, LPM, TCAM, release
   * - ``proto_event``
     - out
     - 3
     - Per port (bit 0 EM), pulse when a return was dropped at the hub
