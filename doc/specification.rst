========================
Towhee-PTG specification
========================

Towhee-PTG turns the sampled packets of four egress pipes into postcard
telemetry reports. Each pipe presents one 640-bit candidate per pipe clock
cycle, made of the first 64 header bytes of a packet and a 128-bit hop record.
A partition per pipe parses the candidate, hashes its 5-tuple, filters repeats
in a flow table and builds a 96-byte record. The top queues the records per
pipe, shares the collector port between the queues by token buckets, prepends
a 64-byte Ethernet, IPv4 and UDP header and sends each 160-byte report as five
256-bit beats.

The block is built in ASAP7 for 1.0625 GHz and a faster grade of 1.125 GHz
(Speed grades). The chip has eight egress pipes
and two of these blocks. Ports, handshakes and registers are given in the
Towhee-PTG interface description.

Levels
======

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells
     - Macros
   * - Pipe partition
     - ``ptg_pipe``
     - ``u_pipe0`` to ``u_pipe3``
     - 30,184 each as routed, planned at 25,000
     - 2 x ``fakeregfile_128x64`` (flow table)
   * - Top
     - ``towhee_ptg``
     - 1
     - 33,885 at the top level as routed, planned at 17,000
     - 8 x ``fakeram_256x128`` (report queues)

The requirements estimate the block at about 117,000 cells as placed, with
16 macros. The table below gives the standard cells of the frozen RTL
without taps, fillers and macros, counted by ``make reports`` in the
partition's layout of run 10 (``runs/10_release.rst``), which release 1.1
reuses, and the top's layout of run 12 (``runs/12_top_outline.rst``).

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized
     - Placed
     - Routed
   * - ``ptg_pipe``, each
     - 25,408
     - 27,583
     - 30,184
   * - ``towhee_ptg``, own cells
     - 22,278
     - 29,706
     - 33,885
   * - block, top and four partitions
     - 123,910
     - 140,038
     - 154,621

The block as placed is about 140,000 cells and as routed 155,000, over the
estimate. The first synthesis (run 01) already gave 25,268 cells for the
partition at depth 4 and 27,355 for the top's own logic. At the top,
placement adds the port buffers (2,933, and 32 scan port buffers with the
chains) and the buffers of design and setup
repair, and routing adds the clock trees and the hold buffers (2,159 in each
partition and 3,643 at the top). Release 1.0.1's top placed 36,945 cells,
because the placer kept its own repair (runs 11 and 12). No function was cut
or padded to approach the estimate.

The partition is hardened once and placed four times, and its RTL has no
parameter that the top overrides. The sizing parameter is ``FIFO_DEPTH`` of
``ptg_cdc_fifo`` (4 or 6 beats). It was set to 4 after the first synthesis,
because depth 4 brings the placed total nearest 117,000 cells (run 01).
Depth 4 builds three 258-bit entries fewer than depth 6 and halves the record
rate of a pipe that has the collector port to itself (see Record FIFO).

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Logic
     - Insertion delay from block pin
   * - ``pclk0`` to ``pclk3``
     - port on the south edge, under partition N
     - 941 ps, 888 ps at 1.125 GHz
     - capture, flow table, record builder, FIFO write side
     - 595 ps
   * - ``cclk``
     - port on the north edge
     - 941 ps, 888 ps at 1.125 GHz
     - FIFO read sides, queues, arbiter, assembly, egress
     - 595 ps
   * - ``aclk``
     - ``cclk`` through an ICG near the ``cclk`` root in ``ptg_aclk_gen``
     - 1,882 ps, 1,776 ps at 1.125 GHz
     - AXI4-Lite slave and register file
     - 420 ps
   * - ``tclk``
     - the tester, on all five clock ports, shift mode only
     - 5 ns
     - every scan flop
     -

The pipe clocks are asynchronous to each other and to ``cclk``. Every clock
must run throughout the functional mode, also that of an unused pipe. ``aclk`` is
``cclk`` divided by two and synchronous to it. Its ICG is enabled in every
other cycle by a toggle register. Because that register is an ordinary ``cclk``
sink, the divider needs no early clock. ``aclk_phase`` is registered on
``cclk`` and is high in the ``cclk`` cycle that ends with a rising edge of
``aclk``. The neighbours align their ``aclk`` dividers to it. The toggle
register is held at 0, with ``aclk`` stopped, only once the synchronized
``crst_n`` and ``s_axil_aresetn`` have both been low at four consecutive
``cclk`` edges, which keeps ``aclk`` and ``aclk_phase`` running through a
reset of either alone. ``aclk`` has its last edge at most seven ``cclk``
edges after both resets are low, and its first edge after the hold at most
five ``cclk`` edges after either is released.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``pclk0`` to ``pclk3``, ``cclk``, ``aclk``
   * - ``shift``
     - 1
     - 1
     - ``tclk``

In the shift mode one SDC clock ``tclk`` is created on all five clock ports.
``test_mode`` drives the test enable of the ``aclk`` ICG, which then passes
every edge. Every other clock gate has ``scan_en`` on its test enable. The
constraints give the ``aclk`` tree a generated clock ``tclk_axi`` with the same
edges at the top, and the partition's ``cclk`` pin a clock ``tclk_core`` with
the same edges as ``tclk`` on its ``pclk`` pin. Each port's shift budget then
counts from the registers of the tree that takes it. At the top the
partition's ``cclk`` pin is fed about 250 ps after its ``pclk`` pin, which
lines the two trees up, so a single clock at the partition's pins would
misplace the record outputs by that much.

Speed grades
------------

The block is signed off at two speed grades, 1.0625 GHz and 1.125 GHz. The
grades are one design, with the same RTL, outline, macros, pins and scan
chains, and differ only in their clock periods and in the figures that scale
with the clock. ``pclk0`` to ``pclk3`` and ``cclk`` have a period of 941 ps or
888 ps, and ``aclk`` twice that. The test
clock stays at 5 ns, and the insertion delays and skew targets are the same
at both grades.

Each level has one layout, which is signed off with the configurations of
both grades. The constraints take the period in ps from ``PERIOD_PS``, which
each configuration gives its functional mode, and every figure derived from
the period follows from it (see Budgets). Both levels are laid out at 888 ps,
so that one layout meets both grades.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.0625 GHz
     - 1.125 GHz
   * - period of ``pclk0`` to ``pclk3`` and ``cclk``
     - 941 ps
     - 888 ps
   * - period of ``aclk``
     - 1,882 ps
     - 1,776 ps
   * - sign-off configurations
     - ``signoff/ptg_pipe.toml``, ``signoff/towhee_ptg.toml``
     - ``signoff/ptg_pipe_1125.toml``, ``signoff/towhee_ptg_1125.toml``
   * - the top's own standard-cell power at TT on the workload run
       (``test=workload``)
     - at most 8.23 mW
     - at most 8.71 mW
   * - ``fakeram_256x128`` for IR analysis
     - 2.5 mW
     - 2.65 mW
   * - ``fakeregfile_128x64`` for IR analysis
     - 1.2 mW
     - 1.28 mW

Dynamic power scales with the clock, so the figures at 1.125 GHz are those at
1.0625 GHz scaled by 1.125 / 1.0625, the macros' figures rounded up. The IR
drop shares stay 1.0% in each partition and 1.5% at the top.

aclk and cclk
-------------

``cclk`` is balanced to 595 ps and ``aclk`` to 420 ps, as separate trees. The
egress and ``egr_ready`` budgets assume the neighbours' 595 ps ``cclk`` trees,
and the AXI budgets their 420 ps ``aclk`` trees. An ``aclk`` edge therefore
reaches its sinks about 175 ps before the ``cclk`` edge that it was gated
from.

.. list-table::
   :header-rows: 1

   * - Path
     - Rule
     - Setup time left after 30 ps uncertainty, at 1.0625 GHz and 1.125 GHz
   * - ``cclk`` to ``aclk``
     - none, the capturing ``aclk`` edge is the earlier clock
     - 941 - 175 - 30 = 736 ps, 888 - 175 - 30 = 683 ps
   * - ``aclk`` to ``cclk``
     - the capturing register loads only in ``cclk`` cycles in which
       ``aclk_phase`` is low, or the data passes a gate that ``cfg_load``
       opens
     - 941 + 175 - 30 = 1,086 ps, 888 + 175 - 30 = 1,033 ps

A ``cclk`` cycle in which ``aclk_phase`` is low ends at the ``cclk`` edge
between two ``aclk`` edges. A register that takes data from an ``aclk``
register is disabled at the ``cclk`` edge that follows an ``aclk`` edge by
175 ps and does not sample the same-edge race. These are the ``cclk`` copies
behind the settings clock gates of ``ptg_arbiter`` and ``ptg_assembly``. One
further path leaves ``CTRL.enable`` for the grant, through the cell
``u_enable_clearing``, whose other input is ``cfg_load``. It blocks the grant
at an edge at which the copy of the enable loads 0, and at an ``aclk`` edge
its output is held low by ``cfg_load``. The constraints give a multicycle
hold of one cycle to the paths into those copies and to the paths through
that cell's enable input, and to no other path from ``aclk`` to ``cclk``. The
RTL asserts that neither settings gate is enabled, and that the output of
``u_enable_clearing`` is low, at a ``cclk`` edge at which ``aclk_phase`` was
high, outside reset.

The top keeps a ``cclk`` copy of every register that ``cclk`` logic uses
(``CTRL``, ``IPID_START``, ``SEQ_START``, ``RATE``, ``DEPTH``, the template,
and the template's part of the checksum update, ~C + ~L + 146 + ~I, which the
register file works out at the edge that writes a template word). The copies
are loaded in every cycle in which ``aclk_phase`` is low, once ``aclk`` runs.
Every ``cclk`` register that loads from ``aclk`` registers sits behind a clock
gate enabled by that load condition. A value written at an ``aclk`` edge is
taken by the copy one ``cclk`` cycle later, at the ``cclk`` edge between that
``aclk`` edge and the next, and registers fed from the copy take it at the
following edge. ``cclk`` registers that ``aclk``
logic reads (``REPORTS``, ``DISCARDS``) need nothing more, since the read
samples them at one ``aclk`` edge with 736 ps of setup time (683 ps at
1.125 GHz).

The load condition is ``cfg_load`` of ``ptg_aclk_gen``, high while
``aclk_phase`` is low and the start flag ``started`` is set. While the divider
is held no ``aclk`` edge occurs and the ``aclk`` registers may hold stale
values, so the flag is cleared in the hold and set at the ``cclk`` edge that
gives the first ``aclk`` edge (``toggle`` high). ``cfg_load`` is therefore low
from the first ``cclk`` edge of a hold through the first cycle after it, and
the copies first load at the end of the third cycle out of hold.

.. list-table::
   :header-rows: 1

   * - Cycle after the hold
     - ``toggle`` (``aclk_phase``)
     - ``started``
     - ``cfg_load``
     - Edge at the end of the cycle
   * - 0
     - 0
     - 0
     - 0
     -
   * - 1
     - 1
     - 0
     - 0
     - first ``aclk`` edge, ``started`` is set
   * - 2
     - 0
     - 1
     - 1
     - first copy load
   * - 3
     - 1
     - 1
     - 0
     - second ``aclk`` edge

The condition on ``toggle`` in the set term of ``started`` is redundant. The
flag may be set at the end of cycle 0 or of cycle 1, because a flag set in
cycle 0 is masked by ``aclk_phase`` in cycle 1, so the condition adds nothing
to a plain set out of hold. The equivalence tool proves this from both resets
held low for four ``cclk`` edges, which gives a hold, for the condition inverted (a mutant that survives the
sign-off mutant check) and for an unconditional set. It also shows that
``cfg_load`` without the flag (``!toggle``) is high in a hold after its first
edge and in cycle 0 (``make mutant-proof``). The condition is kept, since the flag costs
one flop either way and the condition as written names the event that the
flag stands for.

Partition
=========

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Work
   * - C0
     - ``ptg_capture``
     - capture register (640 data flops on a clock gated by ``cap_valid``
       and a valid flop), parser, path digest
   * - C1
     - ``ptg_capture``
     - key register, first CRC stage, latency compared with the thresholds
   * - C2
     - ``ptg_capture``
     - second CRC stage
   * - C3
     - ``ptg_capture``
     - lookup fields registered, the set index driving the read address of
       both macros, which sample it at edge 4
   * - C4
     - ``ptg_dedup``
     - table word registered at edge 5, the candidate compared with the three
       older updates in flight, epochs and live flops of the set read
   * - C5
     - ``ptg_dedup``
     - ways compared, the three older updates merged, newest first
   * - C6
     - ``ptg_dedup``
     - the previous decision merged, keep or drop, way chosen, decision and
       update registered at edge 7
   * - C7 to C9
     - ``ptg_record``
     - counter pulses (C7), three record beats written into the FIFO at
       edges 8, 9 and 10

Edge 0 loads the capture register, and cycle Cn lies between edge n and edge
n+1 of pclk. Keep or drop settles in C6 and is registered at edge 7, in the
update register and the counter pulses, seven pclk cycles after the capture
register. The limit is seven cycles including the table read, so the lookup
meets it with no cycle to spare, and no stage can be added ahead of the
decision. The update is written into the macro at edge 8.

The candidate travels beside the lookup in six clock-gated 640-bit stages
(C1 to C6) inside ``ptg_record``. An accepted candidate is copied at edge 7
into a record register, from which its three beats are sent.

Parser
------

Byte i of the header is ``cap_data[511-8i -: 8]``, with byte 0 in the top
bits. The hop record is ``cap_data[639:512]``.

.. list-table::
   :header-rows: 1

   * - Hop record bits
     - Field
   * - 127:120
     - ingress port
   * - 119:112
     - egress port
   * - 111:104
     - queue
   * - 103:80
     - queue depth
   * - 79:40
     - ingress time stamp (ns)
   * - 39:0
     - egress time stamp (ns)

The EtherType is read at bytes 12 and 13. A value of 0x8100 marks one 802.1Q
tag, and the layer 3 header then starts at byte 18 with the inner EtherType at
bytes 16 and 17. Otherwise layer 3 starts at byte 14 (L3 below). A second tag
is not parsed, and an inner EtherType of 0x8100 is not IP.

* IPv4 needs EtherType 0x0800, version 4 and an IHL of at least 5. The
  protocol is at L3+9, the source address at L3+12 to L3+15 and the
  destination at L3+16 to L3+19. Layer 4 (L4) starts at L3 + 4 x IHL. The
  fragment offset is not examined.
* IPv6 needs EtherType 0x86DD and version 6. The next header at L3+6 is taken
  as the protocol and extension headers are not walked. The source address is
  at L3+8 to L3+23, the destination at L3+24 to L3+39 and L4 at L3+40.
* Anything else is not IP, and its key is all zero.

For protocols 6 and 17 the source port is L4 bytes 0 and 1 and the
destination port L4 bytes 2 and 3. When L4+3 is beyond byte 63 both ports are
zero and the flag ``ports_beyond`` is set. For IPv4 this happens above IHL 11
untagged and above IHL 10 tagged (untagged IHL 12 puts the ports at bytes 62
to 65). IPv6 ports always lie within the capture (byte 57 or 61 at most). For
other protocols the ports are zero and the flag is clear.

.. list-table::
   :header-rows: 1

   * - Key bits
     - Field
   * - 295:168
     - source address (IPv4 in bits 199:168, upper bits zero)
   * - 167:40
     - destination address (IPv4 in bits 71:40, upper bits zero)
   * - 39:24
     - source port
   * - 23:8
     - destination port
   * - 7:0
     - protocol

The CRC is the Ethernet CRC-32 (reflected, polynomial 0x04C11DB7, initial
value and final XOR 0xFFFFFFFF, check value 0xCBF43926 for "123456789") over
the 37 key bytes, ``key[295:288]`` first. The set index is ``crc[6:0]`` and the
signature ``crc[20:7]``.

The path digest is a CRC-8 (polynomial 0x07, initial value 0, not reflected,
no final XOR) over the ingress port, egress port and queue bytes, in that
order.

The latency is the egress time stamp less the ingress time stamp, modulo
2^40. Its bucket is 0 when it is below ``t0``, else 1 when below ``t1``, else
2 when below ``t2``, else 3. The compares are unsigned against the 24-bit
thresholds zero-extended, and the rule is applied as written whether or not
the thresholds are ordered.

Flow table
----------

The table has 128 sets of four ways, 512 flows in all. A set is one address in
both macros. Macro 0 holds ``{way1, way0}`` and macro 1 holds ``{way3, way2}``,
with the lower way in bits 31:0.

.. list-table::
   :header-rows: 1

   * - Way bits
     - Field
   * - 31
     - valid, written as 1
   * - 30:17
     - signature
   * - 16:9
     - path digest
   * - 8:7
     - latency bucket
   * - 6:0
     - time stamp, low 7 bits

Beside the macros every way has a live flop and a 2-bit epoch (512 and 1,024
flops). A way counts as valid only when its live flop and bit 31 of its word
are both set. The macros are never cleared. A pipe reset clears the live
flops instead, which empties the table at once without a sweep of the macros,
and a word left in a macro by an earlier run is not matched. The edge that
writes a way sets its live flop and clears its epoch.

Time is counted in ticks of 2^k pclk cycles, where k is the tick shift
setting. A 16-bit prescaler counts pclk cycles, and the 16-bit tick counter
advances in each cycle in which the low k bits of the prescaler are all ones
(every cycle for k = 0). Both clear in a pipe reset. The tick advances at
edge 3 under the shadow's reset value of k = 0, so in the cycle after edge 3
the prescaler and the tick counter are both 1 at every tick shift, and the
candidate captured at edge 3 has stamp 1. A candidate's time stamp
is the tick counter value while it is in C0. The table stores its low seven
bits and the record all sixteen. The bucket uses the thresholds of the
shadow registers in the candidate's C1 cycle. Every compare of one candidate
with a way uses the window of the shadow register in its C4 cycle, including
the compares with updates merged later.

The age of a way is the candidate's stamp less the way's stamp, modulo 128.
A way is expired when its epoch is 3. Epochs and live flops are taken as they
stand after the edge that starts the candidate's C6 cycle, and the way
contents as left by every earlier candidate, which the forwarding below makes
true.

An IP candidate is decided by the first rule that applies.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Reason code
     - Way written
   * - no valid way with an equal signature
     - keep
     - 0, new flow
     - victim
   * - hit on an expired way
     - keep
     - 3, window expired
     - hit way
   * - hit, digest differs
     - keep
     - 1, path change
     - hit way
   * - hit, same digest, bucket differs
     - keep
     - 2, bucket change
     - hit way
   * - hit, same digest and bucket, age not below the window
     - keep
     - 3, window expired
     - hit way
   * - hit, same digest and bucket, age below the window
     - dedup drop
     - 0, not recorded
     - none

The hit way is the lowest valid way with an equal signature. The victim is
the first invalid way, else the first expired way, else the way with the
largest age, the lowest index winning a tie. A window of 0 never drops. A
candidate that is not IP is kept with reason 4 and neither reads nor writes
the table. A kept candidate that the record builder cannot accept in its C6
cycle is an overflow drop and leaves the table unchanged.

An accepted IP candidate writes ``{1, signature, digest, bucket, stamp[6:0]}``
into one way at edge 8, with the write mask covering that way's 32 bits only.
Its live flop is set and its epoch cleared at the same edge.

Updates in flight
-----------------

The update of a candidate A is registered at the end of its C6 cycle (edge U)
and written into the macro at the next edge, U+1. The read address of a later
candidate B, d cycles behind A, is sampled at the end of B's C3, which is edge
U+d-3. The macro returns the old word when one set is read and written on the
same edge.

.. list-table::
   :header-rows: 1

   * - d
     - B's read address sampled
     - Macro holds A's update
     - A's update reaches B through
   * - 1
     - U-2
     - no
     - C6, from the update register loaded at U, which is the start of B's
       C6 cycle
   * - 2
     - U-1
     - no
     - compared in C4 with A's fields while A is in C6, merged in C5 when the
       update register shows that A wrote
   * - 3
     - U
     - no
     - compared in C4 with the update register, merged in C5
   * - 4
     - U+1, the write edge
     - no, the old word is read
     - compared in C4 with the register that holds the last update written,
       merged in C5
   * - 5
     - U+2
     - yes
     - the macro
   * - 6
     - U+3
     - yes
     - the macro

Four updates are in flight. The three older ones are compared with the
candidate in C4 and merged into the set in C5, newest first, so the newest
update of a way wins. C6 merges the decision of the previous cycle last, and
that loop lets a repeat on the next cycle see the update before it. Only
updates that write are forwarded. A dedup drop, an overflow drop or a
candidate that is not IP leaves its forwarding slot empty.

The live flops and epochs are read in C4 and carried forward with the writes
and epoch advances of the edges that start C5 and C6. For d of 2 or more the
write edge U+1 lies at or before the start of B's C6 cycle and the flops
already show the update. For d = 1 it does not, and the way written by the
previous decision counts as valid with epoch 0.

Ageing
------

All 512 epochs advance, saturating at 3, at every tick that makes the low five
bits of the tick counter zero, which is once every 32 ticks. An epoch is
cleared on the edge that writes its way, and the clear wins over an advance on
that edge. The window is at most 63 ticks.

Let a way be written by candidate A with stamp s, and let T_w be the tick count
at its write edge. Let candidate B have stamp b, and T_e be the tick count at
the start of B's C6 cycle, when the epoch is read. The write edge comes eight
edges after the edge that loads A into the capture register, and T_w - s is at
most 8. B's stamp is taken six
edges before T_e, and T_e - b is at most n6, the largest number of ticks in six
cycles (6, 3, 2 and 1 for k = 0, 1, 2 and 3 or more).

An unexpired way has seen at most two advances after T_w. T_e - T_w is then
below 96, because any 96 consecutive ticks hold three multiples of 32. Then
0 <= b - s < 96 + 8 = 104 < 128, and the 7-bit age equals the true age.

An expired way has seen three advances after T_w, which needs T_e - T_w of at
least 65. Then b - s >= 65 - n6, which is at least 64 ticks for k of 3 or more
and 63 for k = 2. At k = 0 and k = 1 the write edge comes exactly eight pclk
cycles after the capture edge and B's C6 cycle starts exactly six cycles after
its own, so T_w - s is 8 and T_e - b is 6 ticks at k = 0, and 4 and 3 at
k = 1. An expired way then has a stamp age of at least 65 + 2 = 67 ticks at
k = 0 and 65 + 1 = 66 at k = 1. Every expired way is therefore beyond any
window of 63 ticks or less, at every k, and no repeat within the window is
kept. The epoch rule is the specified behaviour at every
k, and the reference model follows it.

Advancing every 64 ticks would let an unexpired way reach an age of 191 ticks.
A flow idle for 128 to 191 ticks would then alias to an age of 0 to 63 and be
dropped.

Record builder
--------------

The builder accepts a kept candidate in its C6 cycle when the accept flag is
set. The flag is a register, because it ends in the C6 decision loop. It is
set for a cycle when no record was accepted in either of the two cycles
before and the FIFO write side, in the cycle before, had a free record slot
counting every record accepted until then. The builder therefore accepts at
most one record every three pclk cycles, and the free slot that a read
returns is seen one cycle late. The three beats are written into the FIFO in
C7, C8 and C9.

A kept candidate found with the flag clear is an overflow drop. The table is
written only for an accepted IP candidate, so an overflow drop leaves it
unchanged. The counter pulses are registered at edge 7: records accepted,
dedup drops and overflow drops.

Record layout
-------------

A record is 96 bytes. Bytes 0 to 63 are the header bytes and bytes 64 to 79
the hop record, with ``hop[127:120]`` in byte 64.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 63
     - header bytes 0 to 63 as captured
   * - 64 to 79
     - hop record
   * - 80 to 83
     - CRC-32 of the key
   * - 84
     - bits 2:0 reason code, bit 3 zero, bit 4 ``ports_beyond``, bit 5 IPv6,
       bits 7:6 latency bucket
   * - 85
     - path digest
   * - 86 to 87
     - time stamp (tick counter, 16 bits)
   * - 88 to 91
     - pipe sequence number
   * - 92 to 95
     - drop count

The reason codes are 0 new flow, 1 path change, 2 bucket change, 3 window
expired and 4 not IP. A record that is not IP carries the CRC-32 of the
all-zero key, the digest and bucket computed from its hop record and clear
flags. The pipe sequence number counts the records accepted since the pipe
reset, from 0, and wraps. The drop count is the number of candidates dropped
(dedup or overflow) since the previous accepted record, or since the pipe
reset for the first record. It saturates at 0xFFFFFFFF.

Multi-byte fields are big-endian. Beat k carries bytes 32k to 32k+31, with the
first byte in bits 255:248. ``rec_sop`` marks beat 0 and ``rec_eop`` beat 2.

Record FIFO
-----------

``ptg_cdc_fifo`` holds 258-bit entries (data, sop and eop) in flops, with one
clock gate per entry. Only whole records cross. The FIFO has
``FIFO_DEPTH / 3`` record slots, rounded down, which is one at depth 4 and two
at depth 6. Only three entries per slot are built, because a fourth entry at
depth 4 could not hold a whole record. The design is built at depth 4, with
three entries and one slot.

Each side keeps its beat addresses locally (slot times three plus beat, the
slot being its record count modulo the slot count). Each side publishes a
3-bit Gray count of whole records. The write side counts a record on the edge
that writes its eop beat, and the read side on the edge at which ``rec_ready``
takes its eop beat or skips the record in a flush. The counts step by at most
one record per edge, so every published change is one bit, and an assertion
in the FIFO checks this on every edge out of reset. The only other change is
the clear of a count while both sides are in reset (see Record FIFO in
reset). The write side is full when the records that it has written or is
writing, less the read count seen through its synchronizer, equal the slot
count. The read side loads a record onto the registered ``rec_*`` outputs
when the synchronized write count is ahead of its own, one beat per cycle
while ``rec_ready`` is high.

The record rate follows from the round trip of a slot. The figures below are
derived from the register stages, at equal pclk and cclk rates, with
``rec_ready`` high.

.. list-table::
   :header-rows: 1

   * - Step
     - Clock
     - Cycles
   * - beats written in C7 to C9, write count published with the eop beat
     - pclk
     - 3
   * - write count through the two-stage synchronizer
     - cclk
     - 1, plus a phase of more than 0 and up to 1
   * - first beat loaded onto ``rec_*``
     - cclk
     - 1
   * - three beats taken, read count published with the last
     - cclk
     - 3
   * - read count through the two-stage synchronizer
     - pclk
     - 1, plus a phase of more than 0 and up to 1
   * - free-slot flag registered
     - pclk
     - 1
   * - next record accepted at the end of C6
     - pclk
     - 1

The fixed steps take 11 cycles and the two phases add up to one cycle at equal
rates, or two when the clocks' edges align. The round trip is therefore 12 or
13 cycles. At the built depth of 4 a pipe sends one record per round trip,
one every 12 to 13 cycles. At a depth of 6 two records would overlap, which
gives one record every 6 to 6.5 cycles. With four pipes busy each pipe needs
only one record every 20 cycles, which both depths carry.

At depth 4 and equal clock rates, two records of one pipe are accepted at
least 12 pclk cycles apart. A kept candidate decided 16 or more cycles after
the previous accepted record of its pipe is accepted while the queue has
room. The 16 cycles allow the round trip and one record read of three cycles
that holds the queue's port.

At unequal clock rates, let r be the number of pclk cycles in one ``cclk``
cycle. The fixed steps of the round trip take 6 pclk and 5 ``cclk`` cycles,
and each of the two phases adds more than zero and up to one cycle of its
clock. Two records of one pipe are therefore accepted more than 6 + 5r pclk
cycles apart. A kept candidate decided 7 + 9r pclk cycles or more after the
previous accepted record of its pipe is accepted while the queue has room,
where 9r covers the ``cclk`` steps, their phase and the three-cycle record
read. At r = 1 these bounds are the 12 and 16 cycles above. With pclk 6%
faster than ``cclk`` (r = 1.064) records are at least 12 cycles apart and a
candidate 17 cycles after the previous record is accepted. With pclk 6% slower
(r = 0.943) the figures are 11 and 16. The egress rate does not depend on r
and stays at one report every five cycles while two or more queues hold
records.

Settings and status
-------------------

The window, tick shift and three latency thresholds of a partition arrive on
``cfg_*`` with the level qualifier ``cfg_valid``, and the ``cfg_*`` values
change only while ``cfg_valid`` is low. The partition synchronizes
``cfg_valid`` with ``ptg_sync`` and loads its shadow registers in every pclk
cycle in which the synchronized qualifier is high. It therefore reloads after
a reset on either side. The shadows reset to zero.

A write to any of pipe N's four filter registers lowers ``cfg_valid`` at once.
The ``cfg_*`` values change two ``aclk`` cycles later, and ``cfg_valid`` rises
one ``aclk`` cycle after that. A further write during this sequence, up to and
including the edge at which ``cfg_valid`` would rise, restarts it. The shadows hold the new values from the third pclk edge after
``cfg_valid`` rises.

The four status counters (candidates captured, records accepted, dedup drops
and overflow drops) are 32 bits wide, wrap, and are cleared only by the pipe
reset. Overflow drops include the candidates kept while the FIFO write side
shows no free slot. A candidate is counted at edge 1 and its outcome at edge
8. At every edge the candidates counted therefore equal the records, the dedup
drops and the overflow drops plus the candidates in C1 to C7, of which there
are at most seven.

The counters are read by a four-phase handshake. The top raises ``sts_req``
once its synchronized ``sts_ack`` is low. The partition synchronizes the
request, captures all four counters into the ``sts_*`` snapshot at one pclk
edge and raises ``sts_ack``. The top takes the value once it sees
``sts_ack`` through its synchronizer and lowers ``sts_req``, and the partition
then lowers ``sts_ack``. The snapshot does not change while ``sts_ack`` is
high.

Top
===

Report queue
------------

Each ``ptg_queue`` holds 256 beats in two ``fakeram_256x128`` macros behind
``ptg_ram_1p_256x128``, at the same address, with beat bits 255:128 in macro 0.
A record is admitted only when its three beats fit. A queue thus holds at
most 85 records, and it offers only whole records to the arbiter.

The macros are single-port. A read has priority, and writes take the other
cycles through a two-beat write buffer. Reads are made only in cycles in
which the report being assembled moves on. While ``egr_ready`` holds the
egress, a granted queue leaves its port to the writes, since the macro keeps
its last read word, so its intake goes on. Every beat passes the port twice,
and a report costs six port cycles (three writes and three reads) and leaves
in five. While records arrive, one queue alone therefore sustains at most one
report every six cycles, and the egress rate of one report every five cycles
needs two or more pipes busy. A backlog that receives no records, such as one
filled while ``CTRL.enable`` was 0 or ``egr_ready`` was low, drains at one
report every five cycles.

``rec_ready`` is registered. It is low while the write buffer is full, while
the queue holds 85 records and no record is in transfer, and while the queue
is in reset or sees pipe N in reset.

The queue sees ``prst_nN`` through its own two-flop synchronizer on ``cclk``.
In the first cycle in which it sees the reset, a partly received record is
discarded (write pointer back to the last record boundary, write buffer
flushed) and counted in ``DISCARDS``, at most once per reset. The queue then
ignores ``rec_*`` beats until the next ``rec_sop``, because the partition may
still finish the record that the queue has discarded. Whole records already
in the queue are sent.

Arbiter and token buckets
-------------------------

Each queue has a token count of 24 bits in 16.8 fixed point, in bytes, reset
to 0. In every ``cclk`` cycle it becomes

   tokens' = min(tokens + RATE - G, DEPTH x 256)

where ``RATE`` is in bytes per cycle in 8.8 fixed point, ``DEPTH`` in bytes,
and G is 160 x 256 = 40,960 in a cycle in which the queue is granted and 0
otherwise. The sum needs 25 bits before the minimum is taken. A queue is
eligible when it holds a whole record, its tokens are at least 40,960 and
``CTRL.enable`` is set. The grant goes to the first eligible queue after the
last granted one, starting with queue 0 after reset. A grant is made only in a
cycle in which the report pipeline moves on, and only after four such cycles
have passed since the previous grant, so grants are at least five cycles
apart. The check, grant and token update form a one-cycle loop on the
registered counts. The ``cclk`` edge that ends the granting cycle registers
the grant and charges the tokens, and it is called the grant edge below.

The line rate of the collector port is 32 bytes per cycle (one beat), which is
``RATE`` 0x2000. The sum of the four rates should not exceed it, or the egress
rather than the buckets sets the shares. While records arrive, one queue alone
cannot exceed five sixths of the line rate (26.67 bytes per cycle, ``RATE``
0x1AAA), and a larger rate gives it no more. A backlog with no records
arriving drains at the full line rate. A queue refills to one report in 40,960 / RATE cycles, and
with ``DEPTH`` below 160 it does not become eligible. A full bucket allows a
burst of about ``DEPTH`` / 160 reports from one queue.

Assembly
--------

``ptg_assembly`` sends two header beats taken from the template, then the
record's three beats. The header of the next report is built while the
current one is sent, and back-to-back reports leave no gap.

The egress stage holds two beats. The head entry drives ``egr_valid``,
``egr_sop``, ``egr_eop`` and ``egr_data`` from its flops, and the tail takes
a beat that arrives while the head waits. ``egr_ready`` reaches only the
clock gates of the two entries and a few flops, among them the registered
advance that moves the report pipeline in every cycle that starts with the
tail empty.

Report layout
-------------

A report is 160 bytes in five beats, laid out like a record beat. Bytes 0 to
63 are the 16 template words with the fields below filled in, and bytes 64 to
159 are the record. ``egr_sop`` marks beat 0 and ``egr_eop`` beat 4.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Source
   * - 0 to 15, 20 to 23, 26 to 37, 40 to 41, 47 to 63
     - Ethernet header, IPv4 fields, addresses, UDP ports and checksum,
       collector header
     - template
   * - 16 to 17
     - IPv4 total length, 146
     - filled
   * - 18 to 19
     - IPv4 identification
     - IP ID counter
   * - 24 to 25
     - IPv4 header checksum
     - computed
   * - 38 to 39
     - UDP length, 126
     - filled
   * - 42 to 45
     - report sequence number
     - sequence counter
   * - 46
     - pipe number, 0 to 3
     - granted queue
   * - 64 to 159
     - record bytes 0 to 95
     - queue

The template must hold an IPv4 header of 20 bytes (IHL 5) with a checksum that
is correct for the template's total length and identification words. The UDP
checksum is not computed, and the template should carry zero there. The
Ethernet frame check sequence is added downstream.

The IP ID (16 bits) and the report sequence number (32 bits) are loaded from
``IPID_START`` and ``SEQ_START`` while ``CTRL.enable`` is 0. With enable set
each advances by one per report, and a report carries the value before the
advance.

A report takes its header at the ``cclk`` edge after its grant edge: the
template bytes from the ``cclk`` copy, the IP ID, the sequence number and the
checksum worked out from them. Both counters advance at that edge. A template
write, a change of ``CTRL.enable`` or an AXI reset after that edge does not
reach the report. With ``egr_ready`` high the sop beat of a report is offered
in the cycle after the second edge after its grant edge, and the five beats
follow in consecutive cycles.

The header checksum is updated incrementally by equation 3 of section 3 of RFC
1624, Computation of the Internet Checksum via Incremental Update:

   C' = ~(~C + ~L + 146 + ~I + ID)

in 16-bit one's complement arithmetic with end-around carry, where C, L and I
are the template's checksum, total length and identification words and ID is
the report's IP ID.

Register file
-------------

``ptg_axil`` is the AXI4-Lite slave, with 12-bit addresses and 32-bit data,
and holds the register file. It drives each partition's ``cfg_*`` and
``sts_req`` and the ``cclk`` copies described under aclk and cclk. Its
handshakes and registers are given in the interface description.

Throughput
----------

.. list-table::
   :header-rows: 1

   * - Case
     - Rate
   * - candidates into a partition
     - one per pclk cycle
   * - records from one partition
     - one per three pclk cycles at most in the builder, one per 12 to 13
       cycles through the FIFO at depth 4
   * - egress, two or more pipes busy
     - one report per five ``cclk`` cycles
   * - egress, one pipe alone
     - one report per 12 to 13 cycles (FIFO at depth 4), never better than
       one per six cycles (queue port) while records arrive, and one per five
       cycles for a backlog that receives none

Resets
======

Each domain has an active-low reset input: ``prst_n0`` to ``prst_n3``,
``crst_n`` and ``s_axil_aresetn``. Each passes through ``ptg_reset_sync`` in
its domain, which asserts asynchronously and releases after two flops. The
flops behind it use synchronous reset, because no ASAP7 scan flop has an
asynchronous reset. In ``test_mode`` the synchronizer is bypassed by the reset
port.

A reset that enters a domain that keeps running (a pipe reset into ``cclk`` or
``aclk`` logic, the core reset into pclk or ``aclk`` logic, the AXI reset into
``cclk`` logic) passes through ``ptg_sync``, with both edges synchronized and
no asynchronous clear, and it does not reach synchronous-reset flops of a
running domain asynchronously. In each partition the pclk and ``cclk`` sides
also publish their reset as a flag, a register loaded from the synchronized
reset at every edge of its own clock. The flag is set at the first edge after
the assertion and cleared at edge 3 after the release. Each flag crosses into
the other domain through ``ptg_sync``, and the FIFO orders its count changes
against it.

The clocks must run while a reset is held, since the logic behind the
synchronizers is cleared by clock edges. Flops behind a clock gate hold only
data, which needs no reset, and a control flop behind a gate has its gate
enabled while the domain is in reset. A reset must stay low for at least 8
``aclk`` cycles (16 ``cclk`` cycles) at the nominal clock rates, so that every
domain it enters sees it before it ends. The FIFO needs this in particular,
because each side's reset flag must be sampled by the other side's
synchronizer before it falls.

In the tables below, edge n is the n-th rising edge of the named clock after
the reset input rises. Edges 1 and 2 release the two synchronizer stages, and
the logic behind them leaves reset at edge 3. Edge 3 is the first edge at which
an input handshake completes. An output that offers a transfer can first be
valid in the cycle after edge 3, and its first transfer is at edge 4 at the
earliest.

Record FIFO in reset
--------------------

The record counts never jump on a reset of one side. A count is cleared only
while both sides are in reset, each side seeing the other's reset flag.
Otherwise a count holds through its own side's reset, and the clear is the
only change of more than one bit, made while the other side is held.

The write side takes no beat and shows no free slot while its synchronized
pipe reset is low, while its own flag is set, and while it sees the core
reset flag. A record that it has partly written when it enters that state is
dropped, and its beats never count. Kept candidates that find the accept
flag clear because of it are overflow drops.

On a pipe reset, as seen through the pipe reset flag, the read side first
finishes a record that it has started on ``rec_*``, since it never cuts a
record for a pipe reset. It then skips every whole record still in the FIFO,
up to the write count that it sees until one cycle after the flag falls, and
then resumes.

On a core reset, ``rec_valid``, ``rec_sop`` and ``rec_eop`` clear at the first
``cclk`` edge after the assertion. A record that the read side has loaded but
not handed over is dropped, since its load count falls back to its read count
while the side is in reset. After the release the read side skips every record
written before the write side saw the core reset flag. A record accepted just
before the write side sees the flag can lose its beats in the FIFO. It is
counted in ``RECORDS`` and takes a sequence number, but it never reaches
``rec_*``.

Pipe reset
----------

``prst_nN`` alone clears partition N's pclk logic: the capture and lookup
pipeline, the live flops and epochs, the prescaler and tick counter, the
record builder with its sequence number and drop count, the status counters
and the setting shadows. The status snapshot keeps its value, because the top
can still take it while the acknowledge passes its synchronizer. The macros keep their contents, which
the cleared live flops hide. The FIFO write side drops a record that it has
partly written, and the read side finishes a record in transfer and skips the
records left in the FIFO, as given under Record FIFO in reset. Queue N
discards a record that it has partly received, counts it in ``DISCARDS`` and
drops beats until the next ``rec_sop``, so the tail that the read side
finishes is lost when the queue sees the reset first. While the pipe is in
reset, ``STATUS`` bit N reads 1 and a status read of pipe N completes at once
with zero. The other pipes and the top carry on.

The shadows take their reset values (window 0, tick shift 0, thresholds 0)
while the reset is held. With ``cfg_valid`` high they load the current
settings at edge 3, and every candidate captured after the reset uses them.

.. list-table::
   :header-rows: 1

   * - Port
     - First transfer after ``prst_nN`` rises
   * - ``capN_valid``, ``capN_data``
     - pclkN edge 3, and the candidate is counted
   * - ``rec_*`` of partition N
     - ``rec_ready`` of queue N is high again from the cycle after ``cclk``
       edge 3. ``rec_valid`` of a new record follows once the partition has
       written it, after the read side's skip.
   * - status reads of pipe N
     - an AR handshake at ``aclk`` edge 3 or later gets a snapshot taken after
       the reset

Core reset
----------

``crst_n`` alone clears the top's ``cclk`` logic: the queues (their contents
are lost), the token counts and round-robin pointer, the assembly with its IP
ID and sequence counters, the egress stage, ``REPORTS``, ``DISCARDS`` and the
``cclk`` copies of the registers. ``egr_valid`` falls at the first ``cclk``
edge after the assertion, and a report being sent is cut without its eop
beat. The read side of every partition's FIFO is reset, and the write side
shows no free slot while it sees the core reset flag. The records in the FIFO
are lost, although they were already counted as records (see Record FIFO in
reset). While a write side shows no free slot, the partition counts kept
candidates as overflow drops. The flow tables, pipe counters, registers,
``aclk``, ``aclk_phase`` and the AXI port carry on. ``STATUS`` bit 4 reads 1,
and ``REPORTS`` and ``DISCARDS`` read 0 while the reset is held.

The first report after the release carries ``IPID_START`` and ``SEQ_START``,
because the ``cclk`` copy of ``CTRL.enable`` is set one load after the other
copies and the counters load their start values until then.

.. list-table::
   :header-rows: 1

   * - Port
     - First transfer after ``crst_n`` rises
   * - ``egr_*``
     - ``egr_valid`` no earlier than the cycle after ``cclk`` edge 3. The first
       report also waits for a whole record and for 40,960 / RATE cycles of
       tokens.
   * - ``rec_*`` into the queues
     - ``rec_ready`` and ``rec_valid`` are first high in the cycle after
       ``cclk`` edge 3, so the first beat moves at edge 4 at the earliest.
       A new record follows once the write side has seen the core reset flag
       fall.
   * - ``capN_*``
     - not affected
   * - AXI
     - not affected

AXI reset
---------

``s_axil_aresetn`` alone returns the register file to its reset values. Every
``s_axil_*ready`` and ``s_axil_*valid`` output is forced low from the
asynchronous assertion, and a transfer in progress ends without a response.
``cfg_valid`` to every partition is forced low at once. The ``cfg_*`` values
take their reset values only at the third ``aclk`` edge after the assertion,
which keeps the partitions from loading a value that is changing.
``cfg_valid`` rises at edge 3 after the release, and the partitions reload the
reset values. With ``CTRL.enable`` cleared no new report is granted, and a
report already granted is completed with the header it took after its grant.
The register file takes its reset values at the first ``aclk`` edge after the
assertion, which is the first or second ``cclk`` edge after it. That edge is
the last at which a report can be granted, and such a report carries the
header from before the reset. At the next ``cclk`` edge the copies load the
cleared enable and the reset template, and the arbiter makes no grant at an
edge at which its copy of the enable loads 0. A status handshake in flight is dropped, and the next one starts
only when the synchronized ``sts_ack`` is low. ``cclk`` logic and the pipes
carry on.

.. list-table::
   :header-rows: 1

   * - Port
     - First transfer after ``s_axil_aresetn`` rises
   * - AR channel
     - ``aclk`` edge 3
   * - AW and W channels
     - ``aclk`` edge 3 for a write whose two valids are high at edge 2, the
       earliest edge at which a master may show them. The ready register is
       not held by the reset, and valids seen at edge 2 raise the readies
       after it. When the synchronizer takes the release at edge 3 (see
       Crossings), the ready register has toggled once more and the write is
       accepted at edge 5.
   * - B and R channels
     - in the cycle after the handshake that they answer
   * - ``cfg_*`` to the partitions
     - ``cfg_valid`` rises at ``aclk`` edge 3, and each partition uses the
       reset values from the third pclk edge after that

Crossings
---------

The figures above count two edges for every synchronizer. On silicon the
first flop of ``ptg_sync`` or ``ptg_reset_sync`` can resolve an input that
changed close to its edge either way, so each bit can arrive one edge later
than the bits and flags beside it. The design depends on the rules below,
which hold for any such delay. Where a rule allows more than one outcome, the
table gives both.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Rule
     - Crossings
     - Outcome with one bit an edge late
   * - one Gray bit per change
     - the FIFO's record counts in both directions. Each count steps by at
       most one record per edge, and the clear in reset is made only while
       the other side is held.
     - the record or the free slot is seen one cycle later. At equal rates a
       kept candidate is sure to be accepted 18 pclk cycles after the
       previous record instead of 16, and in general 8 + 10r cycles after it.
       The least spacing of 12 cycles does not change.
   * - reset flag before count
     - each side's reset flag and its count. A count changes in reset only by
       the clear, which is made at least one edge before the flag falls. The
       read side's skip target follows the write count until one cycle after
       the pipe's flag falls, so the clear is taken into the target even when
       it arrives one cycle after the flag.
     - the fate of a record accepted just before a pipe reset (not accepted,
       lost in the builder, skipped, discarded by the queue, held on
       ``rec_*`` and sent) follows from when its count, the pipe's flag and
       the queue's copy of the reset arrive, so a late bit can change it near
       the boundaries. ``DISCARDS`` counts each record that the queue
       discarded.
   * - settings held while ``cfg_valid`` is low
     - ``cfg_*`` into every partition. The values change two ``aclk`` cycles
       after ``cfg_valid`` falls, and the partition stops loading within
       three pclk cycles of the fall even when the qualifier is late, which
       holds while a pclk cycle is shorter than 4/3 ``cclk`` cycles.
     - the shadows hold new values from the third or the fourth pclk edge
       after ``cfg_valid`` rises, still within four ``aclk`` and three pclk
       cycles of the write's handshake.
   * - status held from acknowledge until the request falls
     - ``sts_req`` and ``sts_ack``, with the ``sts_*`` snapshot crossing as
       held data. The snapshot changes only after the partition sees the
       request low, and the top takes it only while it sees the acknowledge
       high.
     - a counter read completes up to two ``aclk`` cycles later, still within
       16 ``aclk`` cycles.
   * - reset release
     - every ``ptg_reset_sync``
     - the domain leaves reset at edge 4 instead of edge 3, and every first
       transfer in the tables above moves one edge later, except the write
       after the AXI reset, which moves two. A reset that enters a running
       domain through ``ptg_sync`` is seen there one edge later.

The testbench checks these rules with a simulation model of both
synchronizers, in which a bit that changed since the previous edge is taken at
this edge or at the next, chosen per bit from a seeded generator (``make
settle``). The reference model is told which releases came an edge late and
accepts either outcome where the table allows both.

Floorplan
=========

Partition outline
-----------------

The partition's standard-cell area is planned from its flops. About 10,000 of
the 25,000 planned cells are flops (the capture register 641, the delay line
and record register 4,480, the FIFO 1,548 at depth 6 and the live and epoch
flops 1,536, the rest in the parser, CRC, table stages and counters). At
depth 4 the FIFO has 774 and the partition synthesized to 9,357 flops
(run 01). At 0.365 um2 per scan flop (SDFHx1)
they take about 3,650 um2, and the other 15,000 cells at about 0.10 um2 each
take 1,500 um2. With the two macros (2 x 8.36 x 33.6 = 562 um2) the placed
area is about 5,710 um2.

At 52% utilization the core is 5,710 / 0.52 = 10,980 um2, and at 1.6:1 it is
132.6 um wide by 82.9 um high (2,455 sites, 307 rows). Utilization is measured
on the placed design, and the outline is derived again by the same rule from
the first placed area. At depth 4 the placed area gave a core of 131.166 um by
82.08 um, placed at 51.9% and 1.598:1 (run 02), and the layout uses that.

The capture register lies along the south edge, with the parser and CRC above
it. The two table macros stand upright in the middle, mirrored so that their
pins, which lie on one long edge on M4, face the dedup logic between them. The
delay line runs up beside them to the record builder and the FIFO at the north
edge, under the ``rec_*``, configuration and test pins. The partition routes
M1 to M5, and its power pins are M5 straps.

Partition pins
--------------

The pins are on M5, whose track pitch is 48 nm. Each edge has 2,762 tracks.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Tracks per pin available
     - Pitch
     - Span
   * - south
     - 643 (``cap_valid``, ``cap_data``, ``pclk``, ``prst_n``)
     - 4.3
     - 3 tracks, 0.144 um
     - 92.5 um
   * - north
     - 485 (``rec_*`` 260, ``cfg_*`` 83, ``sts_*`` 130, ``cclk``, ``crst_n``,
       test 10)
     - 5.7
     - 4 tracks, 0.192 um
     - 92.9 um

On the south edge a pitch of four tracks would span 123.3 um of the 132.6 um
edge. Three tracks leave two free tracks between neighbours for the router and
about 20 um at each end, and a pin that falls on an M5 power strap moves to the
next free track. The capture pins are in bit order with ``pclk`` at the
middle. On the north edge the ``rec_*`` pins lie in the middle, under the
queue pair above, which the top shifts by up to 36 um towards the middle of
the die. The record wires take up that offset in the space above the
partitions.

Top outline
-----------

The four partitions sit in a row along the south edge, each above its capture
pins. The top's capture pins repeat the x positions of the partition pins that
they feed. Between the partitions are plain channels of 10.962 um, under the
12 um limit. The channels hold no rows, because the row pieces that the
partitions' 2.16 um halos leave there are narrower than the 14 um that the tap
step keeps. They carry only the top's power straps, because every partition
pin lies on its south or north edge and the top's M6 and M7 pass over the
partitions.

Each queue's pair of macros stands above its partition, mirrored, with 21.6 um
between the macros and the pins facing the queue logic between them. The
pairs are shifted 36, 12, -12 and -36 um from the middle of their partitions
towards the middle of the die, because the assembly reads all four queues in
one cycle. The queue band runs from the partitions' north edge to the macros'
halo, and a pin strip of rows lies above it, under the north pins.

The core is 567.864 um wide, as in release 1.0.1. The four partitions
(133.326 um each) stand at a pitch of 144.288 um on the 0.432 um grid of the
sites and M5 tracks, from x = 2.16 to 568.35 um in the die, so the row of
partitions and channels takes 566.19 um of it. The core's height is the sum
of the parts below, so the die is 570.024 um by 186.60 um (106,366 um2),
within the limit of 108,000 um2. The partitions' and macros' halos hold no
rows, so the strips give fewer rows than their heights.

.. list-table:: Heights of the top's core
   :header-rows: 1

   * - Part
     - Height (um)
     - Set by
   * - strip under the partitions
     - 3.24
     - 4 rows (1.08 um) under the partitions' 2.16 um halo, for the capture
       port buffers and the four ``pclkN`` root buffers, and the partition
       row's 2.16 um snap, which puts the partitions at y = 4.32 um in the die
   * - partitions
     - 84.24
     - the partition's outline
   * - space to the queue macros
     - 6.48
     - the partitions' and the queue macros' 2.16 um halos and 8 rows
       (2.16 um) along the partitions' north pins, where the records and
       settings enter and leave them
   * - queue macros
     - 84.0
     - the macro
   * - halo above the queue macros
     - 2.16
     - the macro's halo
   * - pin strip
     - 4.32
     - 15 full rows and a row cut by the halos (2,407.7 um2 of rows), for the
       port buffers of the north pins that lie over macros
   * - core
     - 184.44
     -

The north edge holds 404 pins (egress 260, AXI 107, ``cclk``, ``crst_n`` and
``aclk_phase``, test 34). On M5 at a pitch of 0.24 um (five tracks) they span
98.64 um with the gaps between their groups, from x = 217.33 to 315.97 um, in
the order of release 1.0. The rows between ``u_queue1.u_ram_lo`` and
``u_queue2.u_ram_hi`` span only 61.04 um, and 81 pins lie over
``u_queue1.u_ram_lo`` or its halo (run 13). Without rows above the halo, their
port buffers would have no row within 5 to 20 um. The pin strip gives every
north pin rows right under it. The top routes M1 to M7, and M8 and M9 carry the power
mesh, which reaches the partitions' M5 pins through M6, M7 and M8 straps of
their own over each partition.

Every port that switches has one port buffer, because sign-off requires a
buffer or pad at each. This holds for the 2,564 capture ports too, although
their only loads are partition pins that the partition buffers itself. A
layout without their buffers (run 12, trial 8) failed the top's sign-off on
the port-buffer item at every capture port, and on the capture ports' hold in
the shift mode by up to 12.6 ps at FF. In the shift mode the partition's
timing view, which is written for the functional mode, keeps the hold checks
of its capture pins, the capture bits launch from the tester's mean clock
with no delay, and the view asks 251 ps of hold at FF, which the capture
flops' clock inside the partition sets. With the port buffer these checks
pass at SS, TT and FF in the top's sign-off (run 13). The capture port buffers stand in
the strip under the partitions, under their pins, with the four ``pclkN``
root buffers, which the top trims ``pclkN`` with. The flow repairs no hold on
the capture ports, because the top's constraints time them against the
capture flops inside the partition's timing view, so ``make reports`` reads
their hold at each corner on the placed and the routed top
(``capture_hold.txt``).

Every port buffer stands within 20 um of its pin. With the input driver
(``BUFx4_ASAP7_75t_R``) and the platform's signal wire (32.3 ohm and 0.173 fF
per um), 20 um of wire adds about 5 ps at SS, about 1% of the 393 ps that
``egr_ready`` and the egress outputs keep inside the block at 1.125 GHz.
Placement puts a port buffer where its loads pull it, so before detailed
placement the flow moves each port buffer that lies farther than that to its
pin, together with any repair buffers that stand alone between them, and
detailed placement settles them in the pin strip or the strip under the
partitions. The band report gives each edge's mean and largest distance
against the limit.

Placement follows the data flow. The arbiter, the assembly with its egress
stage and ``ptg_aclk_gen`` are placed between the queue pairs of pipes 1 and
2, under the egress pins, where the four queues' records meet. ``ptg_axil``
is placed beside them, under the AXI pins. Its registers for each pipe
(``u_regs.g_pipe[N]``, with the status handshake) are written from the AXI
write data and read back through the read multiplexer, and they drive that
pipe's ``cfg_*`` pins. The placer puts those of pipes 1 and 2 over their
partitions (85% of their area) and those of pipes 0 and 3 beside the AXI
logic. A fence that held each pipe's registers above its partition cost
350 ps on the AXI read path and 9,500 cells (run 12, trial 9), so no unit is
fenced.

The placer keeps none of its own repair at this level. In release 1.0.1 it
added 9,610 buffers for its estimate, and the repair after the clock tree
took out 4,120 of the placement's buffers without losing slack (run 11).
Design repair for slew and wire length and then setup repair run at
placement instead. The top's own standard cells then number 29,706 when
placed (36,945 in release 1.0.1), against the limit of 30,000. Laid out at
888 ps for the 1.125 GHz grade, the setup repair at placement put in 2,009
buffers of its own, most on paths that keep hundreds of ps once it is done,
and the top placed 30,259 cells (run 16). Its buffers on paths that keep
more than 200 ps now come out again after it, and design repair puts back
what slew, load and wire length need: the top places 28,699 cells (run 19).

Utilization is the standard-cell area over the row area left outside the
macros, the partitions, their halos and any placement blockage, with taps, end
cells and fillers left out. The gap between the queue pairs of pipes 1 and 2
is the part of the queue band between the halos of ``u_queue1.u_ram_lo`` and
``u_queue2.u_ram_hi``. ``make reports`` measures these figures on the placed
and the routed top (``bands.txt``).

.. list-table:: Standard-cell utilization of the top, run 12 (trial 10), routed
   :header-rows: 1

   * - Region
     - Edges, y in the die (um)
     - Row area (um2)
     - Standard cells
     - Cell area (um2)
     - Utilization
   * - pin strip
     - 181.20 to 185.49
     - 2,407.7
     - 1,325
     - 165.5
     - 6.9%
   * - queue band
     - 88.56 to 181.20
     - 36,488.2
     - 29,982
     - 4,680.7
     - 12.8%
   * - gap between queue pairs 1 and 2, in the queue band
     - 88.56 to 181.20 (x 254.75 to 315.79)
     - 5,519.3
     - 16,257
     - 2,677.5
     - 48.5%
   * - strip under the partitions
     - 1.08 to 4.32
     - 613.3
     - 2,578
     - 151.6
     - 24.7%

The gap holds the arbiter, the assembly and most of ``ptg_axil``, and stays
under the placement density of 0.5. Along the queue band, the horizontal
wires of the queues' read data and counters, of the settings and status of
pipes 0 and 1, and of the west AXI pins cross the cut over
``u_queue1.u_ram_lo``, where the macro leaves 1,850 tracks on M2, M4 and M6.
In run 12 888 routed wires cross there (48.0%), within the half-use rule, and
the busiest cut of the band (x = 283.4 um, in the gap) holds 2,026 wires on
35.1% of its 5,778 tracks. The 392 port buffers of the north pins stand
11.8 um from their pins on average and at most 87.2 um, and the 2,568 in the
strip under the partitions 1.6 um.

Clock trees and scan
====================

Each tree is built to its insertion delay, not only under it, because the port
budgets assume that the trees match the pipes' and neighbours' trees. A tree
shorter than its figure moves the captured data window by the difference.

The ``pclkN`` tree enters partition N at its south pin and is built inside the
partition. The ``cclk`` tree runs from the north pin to the top's flops and
macros and to each partition's ``cclk`` pin. Each partition's ``cclk`` pin is
reached at 595 ps less the partition's internal ``cclk`` latency, read from
its timing view, so that skew across the hierarchy stays within 100 ps. Skew
within a domain stays within 80 ps. The macros' clock pins are on the register
tree of their domain and get no deliberate advance, because an advance set at
one corner breaks skew or hold at the other.

Synchronizers are ``ptg_sync`` with two stages. Every flop is scanned except
the reset synchronizers. In the shift mode the D-pin checks of the scan flops
are disabled, which keeps the functional paths, crossings included, out of
that mode.

Clock gates are ``ICGx*`` cells behind ``ptg_clock_gate``, in the groups
below.

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Gates
     - Gated registers
   * - partition
     - ``ptg_capture``
     - 4
     - C0 to C3 stages
   * - partition
     - ``ptg_dedup``
     - 21
     - 16 groups of eight sets of live and epoch flops, C4, C5 and C6
       fields, update register, last written update
   * - partition
     - ``ptg_record``
     - 7
     - six delay-line stages, record register
   * - partition
     - ``ptg_cdc_fifo``
     - 4
     - three entries, read data register
   * - partition
     - ``ptg_pipe_ctrl``
     - 2
     - setting shadows, status snapshot (no reset)
   * - top
     - ``ptg_queue``, four
     - 12
     - write buffer head and tail, read data register
   * - top
     - ``ptg_assembly``
     - 4
     - ``cclk`` copies, report header, egress head and tail
   * - top
     - ``ptg_arbiter``
     - 1
     - ``cclk`` copies of the token settings and enable
   * - top
     - ``ptg_regs``
     - 28
     - filter registers and ``cfg_*`` outputs per pipe (8), token registers
       per queue (4), template words (16)
   * - top
     - ``ptg_aclk_gen``
     - 1
     - ``aclk`` itself

The partition has 38 gates and the top 46 of its own.

Each partition has four chains. Chain k starts at ``scan_in[k]``, passes the
k-th quarter (west to east) of the partition's ``cclk`` flops, a lockup latch
on the ``cclk`` tree, the k-th quarter of its pclk flops and a lockup latch on
the pclk tree, and ends at ``scan_out[k]``. Top chain K starts at
``scan_in[K]``, passes a share of the top's ``aclk`` flops, a lockup latch,
a share of the top's ``cclk`` flops, a lockup latch placed beside the
partition's scan pin and an AND gate on ``scan_en``, and continues through chain K mod 4 of partition K/4 to
``scan_out[K]``. A lockup latch separates every change of clock tree within a
chain, and no chain ends on the first stage of a synchronizer. ``scan_out``
is tied low in the RTL, and the chains exist only in the placed netlist.

Budgets
=======

Setup
-----

Setup is closed at SS (0.63 V, 100 C) with 5% OCV, at both speed grades. Of
the period, 30 ps go to uncertainty. With the late derate, the nominal delay
of a path from the clock to the setup check must stay under the rest divided
by 1.05. The derate also lengthens the launch clock and shortens the capture
clock past their common point. With up to 300 ps of each clock path past
that point, as planned here, this costs 2 x 0.05 x 300 = 30 ps more, which
sets the planned length of a register path.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.0625 GHz
     - 1.125 GHz
   * - period of ``pclk0`` to ``pclk3`` and ``cclk``
     - 941 ps
     - 888 ps
   * - period less 30 ps uncertainty
     - 911 ps
     - 858 ps
   * - nominal limit, with the 5% late derate
     - 911 / 1.05 = 868 ps
     - 858 / 1.05 = 817 ps
   * - register paths as planned, with about 30 ps for the clock paths past
       the common point
     - 840 ps
     - 787 ps

A path from ``aclk`` to ``aclk`` has two periods, so the faster grade takes
106 ps from it, against 53 ps from a ``pclkN`` or ``cclk`` path.

.. list-table::
   :header-rows: 1

   * - Path
     - Fixed part
     - Left for logic and wire at 1.0625 GHz
     - Left for logic and wire at 1.125 GHz
   * - flop to flop (C6 loop, CRC, arbiter loop)
     - clock to output and setup of the flops
     - 840 ps less both
     - 787 ps less both
   * - flop to macro input (address, data, mask, enables)
     - macro setup 50 ps
     - 790 ps less the flop's clock to output
     - 737 ps less the flop's clock to output
   * - macro read data to flop (table read in C4, queue read)
     - macro clock to output 218 ps, 228 ps with the macros' derate
     - 612 ps less the flop's setup
     - 559 ps less the flop's setup

The macros have a typical view only, so the constraints give them twice the
derate of a cell, 10% late and 10% early. A read of 218 ps therefore counts
as 218 x 1.10 / 1.05 = 228 ps in the nominal terms of the table. The macro
paths are estimates until a slow view exists. The C3 index path is short,
since only the last XOR levels of the CRC lie between its register and the
macro's read port. The long paths are the C6 loop, the arbiter loop and the
queue read through the beat multiplexer to the assembly.

Port budgets count from the mean clock arrival at the port registers, and
flops lie within 40 ps of that mean. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output drives 4 fF. The budgets that the
interfaces fix come from the neighbours' launch and capture logic and wires,
so they are the same at both grades, and what is left inside the block
shrinks by the whole difference in period. What is left is the period (two
periods for AXI4-Lite) less the budget, the uncertainty and the 40 ps.

.. list-table::
   :header-rows: 1

   * - Port
     - Budget
     - Left inside the block at 1.0625 GHz
     - Left inside the block at 1.125 GHz
   * - capture inputs
     - valid 330 ps, held 25 ps after ``pclkN``
     - 941 - 330 - 30 - 40 = 541 ps to the capture flop
     - 888 - 330 - 30 - 40 = 488 ps to the capture flop
   * - egress outputs
     - 425 ps
     - 941 - 425 - 30 - 40 = 446 ps from the clock
     - 888 - 425 - 30 - 40 = 393 ps from the clock
   * - ``egr_ready``
     - 425 ps
     - 446 ps to the egress stage's clock gates and flops
     - 393 ps to the egress stage's clock gates and flops
   * - AXI4-Lite, in and out
     - 940 ps of ``aclk``
     - 1,882 - 940 - 30 - 40 = 872 ps
     - 1,776 - 940 - 30 - 40 = 766 ps
   * - other functional ports of either level (``aclk_phase``, and
       ``scan_in`` and ``scan_out`` in the functional mode)
     - half the period, 470 ps at 1.0625 GHz and 444 ps at 1.125 GHz, which
       splits a path across the partition boundary evenly
     - 941 - 470 - 30 - 40 = 401 ps
     - 888 - 444 - 30 - 40 = 374 ps
   * - scan ports in the shift mode
     - 1.5 ns of the 5 ns test period
     -
     -

The paths from the ``cfg_*`` and ``cfg_valid`` registers to the first
partition flop, and from the ``sts_*`` snapshot to the top's first flop,
carry a maximum delay instead of a clock budget. A ``cfg_*`` value changes
two ``aclk`` cycles after ``cfg_valid`` falls, while the partition may still
load for up to two pclk cycles after it sees the fall, so the bound is the
difference, one ``aclk`` period. It is shared as 1,330 ps at the top, at
both grades, and half the period inside the partition.

.. list-table::
   :header-rows: 1

   * - Settings and status crossing
     - 1.0625 GHz
     - 1.125 GHz
   * - two ``aclk`` cycles after ``cfg_valid`` falls
     - 3,764 ps
     - 3,552 ps
   * - less two pclk cycles of loading
     - 1,882 ps
     - 1,776 ps
   * - bound, one ``aclk`` period
     - 1,882 ps
     - 1,776 ps
   * - the top's share
     - 1,330 ps
     - 1,330 ps
   * - the partition's share, half the period
     - 470 ps
     - 444 ps
   * - maximum delay in all
     - 1,330 + 470 = 1,800 ps
     - 1,330 + 444 = 1,774 ps

The partition's own port budgets also count from the mean clock arrival at
its port registers, with the same drivers and loads.

.. list-table::
   :header-rows: 1

   * - Partition port
     - Mode
     - Budget at 1.0625 GHz
     - Budget at 1.125 GHz
     - Reason
   * - ``cap_valid``, ``cap_data``
     - func, pclk
     - valid 345 ps, held 20 ps
     - valid 345 ps, held 20 ps
     - the top's 330 and 25 ps, with 15 ps for the top's port buffer and
       wire and 5 ps of clock-to-data wire skew, since the partition pins lie
       right above the top's ports
   * - ``rec_*``
     - func, ``cclk``
     - 470 ps in and out
     - 444 ps in and out
     - half a period on each side of the boundary
   * - ``cfg_*``, ``sts_req``, ``sts_ack``, ``sts_*``
     - func, asynchronous
     - 470 ps to or from the first or last flop, hold cut
     - 444 ps to or from the first or last flop, hold cut
     - the partition's share of the settings and status bound
   * - ``prst_n``, ``crst_n``
     - func, asynchronous
     - 470 ps to the reset synchronizers, 941 ps through them into the
       synchronous resets, hold cut
     - 444 ps to the reset synchronizers, 888 ps through them into the
       synchronous resets, hold cut
     - half a period for the wire, and a period through the synchronizers'
       clear pins because a reset is held for 16 cycles at least
   * - ``scan_in``, ``scan_out``
     - func, ``cclk``
     - 470 ps
     - 444 ps
     - idle while ``scan_en`` is low
   * - every port
     - shift, ``tclk``
     - 1.6 ns in and out
     - 1.6 ns in and out
     - the top's 1.5 ns plus 0.1 ns for its wiring to the partition

Inside the partition the crossings between pclk and ``cclk`` (the FIFO's
Gray counts and held entries, the reset flags and the handshake
synchronizers) carry a maximum delay of one period, 941 ps at 1.0625 GHz and
888 ps at 1.125 GHz, which bounds their skew. Their hold is left to the
synchronizers and the qualifying counts.

The top's reset ports are bounded in the same way as the partition's.

.. list-table::
   :header-rows: 1

   * - Top reset path
     - 1.0625 GHz
     - 1.125 GHz
     - Reason
   * - reset port to its reset synchronizers and to the partitions'
       ``prst_n`` and ``crst_n`` pins
     - 470 ps
     - 444 ps
     - half a period for the wire at each level
   * - through the synchronizers' clear pins into the synchronous resets
     - 1,882 ps
     - 1,776 ps
     - one ``aclk`` period, because the top's ``aclk`` registers are among
       them and a reset is held for eight ``aclk`` cycles at least

Hold is cut on every reset path and left to the reset synchronizers. The
assertion of ``s_axil_aresetn`` forces the AXI outputs low through the clear
pin of its synchronizer, an arc that the timer does not propagate, so
sign-off sets no bound on that path and the outputs keep their 940 ps
budget. The top's ``scan_out`` follows a partition's last lockup latch on
pclk and is cut from the functional mode, since only the tester reads it.

The top's flow constraints add a gap to two input budgets, so that the layout
closes them against the neighbours' trees at their figures (595 ps for
``cclk`` and 420 ps for ``aclk``) while sign-off counts every budget from the
layout's mean arrival. The gap is the distance from the layout's mean
insertion to the figure at SS, 41.9 ps on ``cclk`` and 48.8 ps on ``aclk`` in
release 1.1's layouts, and on ``aclk`` also the 26.1 ps of credit for the
common part of the tree, which a neighbour's launch does not share. It is
rounded up to 45 ps on ``cclk`` and 75 ps on ``aclk``, and the layout closes
``egr_ready`` at 425 + 45 = 470 ps and the AXI inputs at 940 + 75 = 1,015 ps,
at both grades. The same constraints bound the path from ``s_axil_aresetn`` to
the AXI outputs at 940 ps plus half a period (1,410 ps and 1,384 ps). These
figures constrain the layout only and are no sign-off budget.
``make interface-clocks`` checks the interfaces with the neighbours' trees at
their figures at each grade.

Hold
----

Hold is closed at SS, TT and FF in both modes with 8 ps uncertainty. A capture
flop clocked 40 ps after the mean sees data held only 25 ps after the mean, so
its input path needs the flop's hold time plus 23 ps, which is budgeted as one
buffer per capture bit. Two buffers are budgeted for each macro input.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cell area
     - Budget
     - Budgeted use
   * - partition
     - 5,150 um2
     - 8%, 412 um2, 5,650 BUFx2 of 0.073 um2
     - 576 for 288 macro inputs (42 um2) and 641 for the capture bits (47 um2),
       89 um2 in all
   * - top
     - 3,300 um2 (about 6,000 flops)
     - 10%, 330 um2, 4,530 BUFx2
     - 2,208 for 1,104 macro inputs (161 um2)

The partition's remaining 323 um2 cover the scan shift links and the
synchronizers at FF. The top's budget allows at most 4.1 buffers per macro
input if nothing else needs them. The macro clock pins must therefore not
arrive later than their flops.

Vt, IR drop and clock trees
---------------------------

At most 35% of the cells at each level may be SLVT. Flops are about 40% of the
partition's planned cells and 35% of the top's. Flops and clock buffers
therefore use LVT or RVT, and SLVT is kept for the long logic paths.

Static IR drop is limited to 2.5% per rail. A partition cell sees the top's
drop at the partition's M5 pins plus the drop inside the partition, and the
limit is shared as 1.0% in each partition and 1.5% at the top (7.0 mV and 10.5
mV at 0.7 V). The top takes the larger share because it carries the current of
all four partitions and its eight macros. For the analysis a
``fakeram_256x128`` draws 2.5 mW and a ``fakeregfile_128x64`` 1.2 mW, which is
20 mW of macros at the top and 2.4 mW in each partition.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion from block pin
     - Skew in the domain
     - Skew across the hierarchy
   * - ``pclkN``
     - 595 ps
     - 80 ps
     - 100 ps
   * - ``cclk``
     - 595 ps
     - 80 ps
     - 100 ps
   * - ``aclk``
     - 420 ps
     - 80 ps
     - 100 ps
