====================
Towhee-PTG interface
====================

At the top, Towhee-PTG takes one candidate per cycle from each of four pipes on
its south edge and sends reports to the collector port on its north edge, where
its AXI4-Lite slave and its core clock also enter. Each pipe partition
``ptg_pipe`` has its own ports, which the top connects to its capture ports,
its queues and its register file. The record and report layouts are given in
the specification, in the sections Record layout and Report layout. Timing
budgets of the ports are given in its section Budgets.

Top ports
=========

N is the pipe number, 0 to 3. South ports lie under partition N.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 8 52

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``pclkN``
     - in
     - 1
     -
     - south
     - pipe clock of pipe N
   * - ``prst_nN``
     - in
     - 1
     - async
     - south
     - reset of pipe N's partition, active low
   * - ``capN_valid``
     - in
     - 1
     - ``pclkN``
     - south
     - a candidate is on ``capN_data``, no ready
   * - ``capN_data``
     - in
     - 640
     - ``pclkN``
     - south
     - header bytes 0 to 63 in bits 511:0, byte 0 in bits 511:504, hop record
       in bits 639:512
   * - ``cclk``
     - in
     - 1
     -
     - north
     - core clock, also the source of ``aclk``
   * - ``crst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``aclk_phase``
     - out
     - 1
     - ``cclk``
     - north
     - high in the ``cclk`` cycle that ends with a rising edge of ``aclk``
   * - ``egr_valid``
     - out
     - 1
     - ``cclk``
     - north
     - a report beat is on ``egr_data``
   * - ``egr_ready``
     - in
     - 1
     - ``cclk``
     - north
     - the collector port takes the beat
   * - ``egr_sop``
     - out
     - 1
     - ``cclk``
     - north
     - first beat of a report
   * - ``egr_eop``
     - out
     - 1
     - ``cclk``
     - north
     - last beat of a report
   * - ``egr_data``
     - out
     - 256
     - ``cclk``
     - north
     - report beat, first byte in bits 255:248
   * - ``s_axil_aresetn``
     - in
     - 1
     - async
     - north
     - reset of the ``aclk`` domain, active low
   * - ``s_axil_awvalid``
     - in
     - 1
     - ``aclk``
     - north
     - write address valid
   * - ``s_axil_awready``
     - out
     - 1
     - ``aclk``
     - north
     - write address ready
   * - ``s_axil_awaddr``
     - in
     - 12
     - ``aclk``
     - north
     - write byte address
   * - ``s_axil_wvalid``
     - in
     - 1
     - ``aclk``
     - north
     - write data valid
   * - ``s_axil_wready``
     - out
     - 1
     - ``aclk``
     - north
     - write data ready
   * - ``s_axil_wdata``
     - in
     - 32
     - ``aclk``
     - north
     - write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - ``aclk``
     - north
     - byte enables, bit i for ``wdata[8i+7:8i]``
   * - ``s_axil_bvalid``
     - out
     - 1
     - ``aclk``
     - north
     - write response valid
   * - ``s_axil_bready``
     - in
     - 1
     - ``aclk``
     - north
     - write response ready
   * - ``s_axil_bresp``
     - out
     - 2
     - ``aclk``
     - north
     - OKAY (00) or SLVERR (10)
   * - ``s_axil_arvalid``
     - in
     - 1
     - ``aclk``
     - north
     - read address valid
   * - ``s_axil_arready``
     - out
     - 1
     - ``aclk``
     - north
     - read address ready
   * - ``s_axil_araddr``
     - in
     - 12
     - ``aclk``
     - north
     - read byte address
   * - ``s_axil_rvalid``
     - out
     - 1
     - ``aclk``
     - north
     - read data valid
   * - ``s_axil_rready``
     - in
     - 1
     - ``aclk``
     - north
     - read data ready
   * - ``s_axil_rdata``
     - out
     - 32
     - ``aclk``
     - north
     - read data
   * - ``s_axil_rresp``
     - out
     - 2
     - ``aclk``
     - north
     - OKAY (00) or SLVERR (10)
   * - ``test_mode``
     - in
     - 1
     - static
     - north
     - 1 in the shift mode, bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - ``tclk``
     - north
     - scan shift enable
   * - ``scan_in``
     - in
     - 16
     - ``tclk``
     - north
     - chain K starts at bit K
   * - ``scan_out``
     - out
     - 16
     - ``tclk``
     - north
     - chain K ends at bit K, tied to 0 in the RTL and driven by the stitched
       chains in the netlist

``aclk`` has no port. The AXI ports are timed on ``aclk``, and a neighbour
finds its phase from ``aclk_phase``. There are no protection ports.

Partition ports
===============

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 8 52

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``pclk``
     - in
     - 1
     -
     - south
     - pipe clock
   * - ``prst_n``
     - in
     - 1
     - async
     - south
     - pipe reset, active low
   * - ``cap_valid``
     - in
     - 1
     - ``pclk``
     - south
     - a candidate is on ``cap_data``
   * - ``cap_data``
     - in
     - 640
     - ``pclk``
     - south
     - candidate, laid out as ``capN_data``
   * - ``cclk``
     - in
     - 1
     -
     - north
     - core clock
   * - ``crst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``rec_valid``
     - out
     - 1
     - ``cclk``
     - north
     - a record beat is on ``rec_data``, registered
   * - ``rec_ready``
     - in
     - 1
     - ``cclk``
     - north
     - the queue takes the beat
   * - ``rec_sop``
     - out
     - 1
     - ``cclk``
     - north
     - beat 0 of a record, registered
   * - ``rec_eop``
     - out
     - 1
     - ``cclk``
     - north
     - beat 2 of a record, registered
   * - ``rec_data``
     - out
     - 256
     - ``cclk``
     - north
     - record beat, first byte in bits 255:248, registered
   * - ``cfg_valid``
     - in
     - 1
     - async, from ``aclk``
     - north
     - the ``cfg_*`` values are stable and may be loaded
   * - ``cfg_window``
     - in
     - 6
     - held
     - north
     - dedup window in ticks, 0 never drops
   * - ``cfg_tick_shift``
     - in
     - 4
     - held
     - north
     - k, a tick being 2^k pclk cycles
   * - ``cfg_lat_t0``, ``cfg_lat_t1``, ``cfg_lat_t2``
     - in
     - 24 each
     - held
     - north
     - latency bucket thresholds in ns
   * - ``sts_req``
     - in
     - 1
     - async, from ``aclk``
     - north
     - status request, four-phase level
   * - ``sts_ack``
     - out
     - 1
     - ``pclk``
     - north
     - status acknowledge, four-phase level
   * - ``sts_candidates``
     - out
     - 32
     - ``pclk``, held
     - north
     - snapshot of the candidates captured
   * - ``sts_records``
     - out
     - 32
     - ``pclk``, held
     - north
     - snapshot of the records accepted
   * - ``sts_dedup_drops``
     - out
     - 32
     - ``pclk``, held
     - north
     - snapshot of the dedup drops
   * - ``sts_overflow_drops``
     - out
     - 32
     - ``pclk``, held
     - north
     - snapshot of the overflow drops
   * - ``test_mode``
     - in
     - 1
     - static
     - north
     - 1 in the shift mode
   * - ``scan_en``
     - in
     - 1
     - ``tclk``
     - north
     - scan shift enable
   * - ``scan_in``
     - in
     - 4
     - ``tclk``
     - north
     - chain inputs
   * - ``scan_out``
     - out
     - 4
     - ``tclk``
     - north
     - chain outputs, tied to 0 in the RTL

The ``cfg_*`` and ``sts_*`` handshakes are described in the specification's
section Settings and status. ``cfg_*`` never change while ``cfg_valid`` is
high or within two ``aclk`` cycles after it falls, reset included.

Handshakes
==========

Capture
-------

A candidate is taken at every ``pclkN`` edge at which ``capN_valid`` is high,
unless the partition is in reset. There is no ready, and every candidate taken
is counted.

Record and report streams
-------------------------

A beat is transferred at a ``cclk`` edge at which valid and ready are both
high. Valid never waits for ready, and once valid is high the beat with its sop
and eop flags holds until it is taken. The partition offers only whole records
and the top sends only whole reports, so while ready stays high the beats of
one record or report follow in consecutive cycles. Back-to-back reports leave
no idle cycle. The exception is a core reset, which lowers ``egr_valid`` and
``rec_valid`` at the first ``cclk`` edge after its assertion and so cuts a
report or record in transfer. A partition never cuts a record on ``rec_*`` for
a pipe reset, but queue N may drop the rest of it (see Requests that meet).

``rec_ready`` and ``egr_valid`` are registered, and ``egr_ready`` reaches only
clock gates and flops of the egress stage.

AXI4-Lite
---------

The slave handles one transaction at a time in each direction.

* ``awready`` and ``wready`` are registered and rise together in the cycle
  after an edge at which ``awvalid`` and ``wvalid`` were both high and
  ``bvalid`` was low, so both channels complete at the same edge, the second
  at which both valids are high. ``bvalid`` follows in the next cycle and
  holds until ``bready``. The address, data and strobes are taken at the
  first of the two edges, and the master must hold them, as AXI requires.
* ``arready`` is high while no read is in progress. The register is read at
  the AR handshake from the address on the port, and ``rvalid`` follows in
  the next cycle. A pipe counter read waits for the status handshake instead
  and completes within 16 ``aclk`` cycles at the nominal clock rates.
* ``rdata`` and ``rresp`` change only at the edge that raises ``rvalid``, and
  hold the last response in between, also while a counter read waits for its
  status handshake. Both are 0 after reset.
* The address is decoded from bits 11:2, and bits 1:0 are ignored.
* ``wstrb`` enables bytes of RW registers. A write with no strobe set to an
  RW register is answered OKAY and changes nothing.
* An unmapped address or a write to an RO register is answered SLVERR,
  whatever its strobes, and has no effect. An unmapped read returns 0. Every other access is answered OKAY.
* Every ready and valid output is forced low from the asynchronous assertion
  of ``s_axil_aresetn``.

Registers
=========

Registers are 32 bits. Bits not listed read 0 and ignore writes. The RW
registers are cleared only by ``s_axil_aresetn``.

.. list-table::
   :header-rows: 1
   :widths: 14 18 7 14 47

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - 0 enable
   * - 0x004
     - ``STATUS``
     - RO
     - live
     - 3:0 pipe N in reset, 4 core in reset
   * - 0x008
     - ``IPID_START``
     - RW
     - 0
     - 15:0 first IP ID
   * - 0x00C
     - ``SEQ_START``
     - RW
     - 0
     - 31:0 first report sequence number
   * - 0x100 + 0x20 x N
     - ``FILTER``
     - RW
     - 0
     - 5:0 window in ticks, 11:8 tick shift k
   * - 0x104 + 0x20 x N
     - ``LAT_T0``
     - RW
     - 0
     - 23:0 threshold t0 in ns
   * - 0x108 + 0x20 x N
     - ``LAT_T1``
     - RW
     - 0
     - 23:0 threshold t1 in ns
   * - 0x10C + 0x20 x N
     - ``LAT_T2``
     - RW
     - 0
     - 23:0 threshold t2 in ns
   * - 0x110 + 0x20 x N
     - ``CANDIDATES``
     - RO
     - 0 after ``prst_nN``
     - 31:0 candidates captured
   * - 0x114 + 0x20 x N
     - ``RECORDS``
     - RO
     - 0 after ``prst_nN``
     - 31:0 records accepted by the builder
   * - 0x118 + 0x20 x N
     - ``DEDUP_DROPS``
     - RO
     - 0 after ``prst_nN``
     - 31:0 candidates dropped as repeats
   * - 0x11C + 0x20 x N
     - ``OVERFLOW_DROPS``
     - RO
     - 0 after ``prst_nN``
     - 31:0 kept candidates that the builder could not accept
   * - 0x200 + 0x10 x N
     - ``RATE``
     - RW
     - 0
     - 15:0 token rate of queue N in bytes per cycle, 8.8 fixed point
   * - 0x204 + 0x10 x N
     - ``DEPTH``
     - RW
     - 0
     - 15:0 bucket depth of queue N in bytes
   * - 0x208 + 0x10 x N
     - ``REPORTS``
     - RO
     - 0 after ``crst_n``
     - 31:0 reports of queue N whose eop beat has left the egress, counted one
       ``cclk`` cycle after that beat is taken
   * - 0x20C + 0x10 x N
     - ``DISCARDS``
     - RO
     - 0 after ``crst_n``
     - 31:0 partial records discarded by queue N
   * - 0x300 + 4 x i
     - ``TEMPLATE[i]``, i = 0 to 15
     - RW
     - 0
     - template bytes 4i to 4i+3, byte 4i in bits 31:24

All other addresses are unmapped. The counters wrap.

Side effects
------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Register
     - Effect
   * - ``CTRL``
     - With enable set, queues whose buckets allow are granted, from the
       second ``cclk`` edge after the write's ``aclk`` edge at the earliest.
       While enable is 0 no report is granted, a report already granted is
       completed, and the IP ID and sequence counters load from
       ``IPID_START`` and ``SEQ_START``, which the first report after enable
       is set carries.
   * - ``STATUS``
     - Shows each reset as seen through its synchronizer into ``aclk``.
   * - ``IPID_START``, ``SEQ_START``
     - Used only while ``CTRL.enable`` is 0.
   * - ``FILTER``, ``LAT_T0`` to ``LAT_T2``
     - A write to any of the four starts pipe N's reload sequence, even with
       no strobe set. A read returns the register, not the partition's shadow.
   * - pipe counters
     - A read raises ``sts_req`` for pipe N. The partition captures all four
       counters at one pclk edge, and the addressed one is returned.
   * - ``RATE``, ``DEPTH``
     - Used by the token update through the ``cclk`` copy.
   * - ``TEMPLATE[i]``
     - Taken by a report at the ``cclk`` edge after its grant edge, from the
       ``cclk`` copy, which loads the word at the ``cclk`` edge after the
       write's ``aclk`` edge.

Requests that meet
==================

The first transfer that each port accepts after each reset is given in the
specification's section Resets. The table below gives the outcome wherever
requests can meet on one address or resource.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - AXI read and write of one register accepted at the same edge
     - The write takes effect first and the read returns the new value.
   * - AXI write while a write response waits
     - ``awready`` and ``wready`` stay low until the response is taken.
   * - AXI read while a read is in progress
     - ``arready`` stays low until the read data is taken.
   * - Read of a pipe counter while it counts
     - The value is the count at one pclk edge between the AR handshake and
       the R transfer. Each read takes its own snapshot, so two reads of one
       pipe are not from one edge.
   * - Read of ``REPORTS`` or ``DISCARDS`` while it counts
     - The value is the count at one ``cclk`` edge between the AR handshake
       and the R transfer.
   * - Filter setting written under traffic
     - The partition keeps the old values while ``cfg_valid`` is low and never
       uses a mix of old and new bits of one register. The candidate at which
       the new setting starts is not fixed, and up to three candidates in a
       row (those whose C1 cycle comes before the change and whose C4 cycle
       after it) may be bucketed with the old thresholds and windowed with
       the new window. From the third
       pclk edge after ``cfg_valid`` rises again, which is within 4 ``aclk``
       cycles and 3 pclk cycles after the write's handshake edge, every
       candidate captured uses the new setting in every stage.
   * - Tick shift changed under traffic
     - The tick counter and table are not cleared, so the age of a flow
       recorded before the change is counted partly in the old ticks.
   * - ``RATE`` or ``DEPTH`` written under traffic
     - The token update uses the new value from the second ``cclk`` edge after
       the write's ``aclk`` edge. Tokens above a lowered depth are cut at that
       update.
   * - ``IPID_START`` or ``SEQ_START`` written while enabled
     - No effect until ``CTRL.enable`` is cleared.
   * - ``CTRL.enable`` cleared during a report
     - The report is completed. No further report is granted.
   * - Template word written during a report
     - A report takes its 64 header bytes from the ``cclk`` copy at the edge
       after its grant edge, so a one-word write lands wholly in one report or
       a later one. Let W be the ``cclk`` edge that coincides with the write's
       ``aclk`` handshake edge. Reports with a grant edge after W carry the
       new word and reports with a grant edge at W or before carry the old
       one. A report's sop beat is taken at the third edge after its grant
       edge at the earliest, and exactly then while ``egr_ready`` stays high.
       With ``egr_ready`` held high, a report whose sop beat is taken at W+3
       or earlier carries the old word and one taken at W+4 or later the new
       word. A change of several words is seen word by word and should be
       made while ``CTRL.enable`` is 0.
   * - Two or more queues eligible in one cycle
     - The grant goes to the first after the last queue granted.
   * - Queue read and record beat write in one cycle
     - The read has the port and the beat waits in the write buffer.
       ``rec_ready`` falls while the buffer is full.
   * - Egress stall with a report granted
     - The report keeps the header that it took after its grant. The granted
       queue makes no read while the egress is held, so its writes have the
       port and its intake goes on.
   * - Two candidates of one set within four cycles
     - Each is decided against the table as left by every earlier candidate,
       as the specification's section Updates in flight derives.
   * - Epoch advance and way write at one edge
     - The write clears the epoch and the advance is lost for that way.
   * - Status read of a pipe in reset
     - Returns 0 at once with OKAY. A read already waiting when the pipe reset
       is seen completes the same way, and its request is dropped.
   * - ``prst_nN`` during capture and record traffic
     - Candidates in partition N's pipeline are lost uncounted. The partition
       finishes a record in transfer on ``rec_*`` and drops the whole records
       left in its FIFO. Queue N discards a record that it has partly
       received, counts it in ``DISCARDS`` and ignores beats until the next
       ``rec_sop``. Whole records in queue N are sent. Which record is lost is
       given under Records lost to a pipe reset.
   * - ``crst_n`` during a report
     - ``egr_valid`` falls at the first ``cclk`` edge after the assertion, so
       the collector sees a report without its eop beat. The next report
       starts with sop after the release.
   * - ``crst_n`` during a record transfer
     - The FIFO read side and the queue are reset, the write side shows no
       free slot until it sees the core reset flag fall, and the record is
       lost. A record loaded onto ``rec_*`` but not taken is dropped with the
       rest.
   * - ``crst_n`` during an AXI transfer
     - The transfer completes normally.
   * - ``s_axil_aresetn`` during an AXI transfer
     - The transfer ends without a response, and the master issues it again
       after the release.
   * - ``s_axil_aresetn`` during a report
     - A report already granted is completed with the IP ID, sequence number
       and template that it took after its grant. The last ``cclk`` edge at
       which a report can be granted is the first ``aclk`` edge after the
       assertion (the first or second ``cclk`` edge after it), at which the
       register file takes its reset values, and such a report carries the
       header from before the reset. No later report is granted, because
       ``CTRL.enable`` is 0.
   * - ``s_axil_aresetn`` during a status handshake
     - The request is dropped and the partition lowers ``sts_ack``. The next
       request waits for ``sts_ack`` to be seen low.

Records lost to a pipe reset
----------------------------

A pipe reset loses at most one record that partition N has accepted. The FIFO
holds one record at the built depth, and the builder accepts the next one only
after the read count for the previous one has crossed back, so at most one
accepted record is on its way to queue N when ``prst_nN`` falls. Candidates
that the builder has not accepted by then are lost with the rest of the
pipeline and are not records.

Edges are counted from the fall of ``prst_nN``. Edge n is the n-th rising
``cclk`` edge after the fall. Edge F is the second rising ``cclk`` edge after
the first rising ``pclkN`` edge that follows the fall, which is when the FIFO
read side sees the pipe reset flag. Queue N takes beats up to and including
edge 3, and the read side loads no new sop beat after edge F. The record on
its way (R) then meets exactly one of the outcomes below.

.. list-table::
   :header-rows: 1
   :widths: 55 30 15

   * - Where R is
     - Outcome
     - ``DISCARDS``
   * - its eop beat not yet written into the FIFO at the last ``pclkN`` edge
       before the fall
     - lost in the partition
     - unchanged
   * - whole in the FIFO, sop beat not loaded onto ``rec_*`` by edge F
     - skipped by the read side, lost
     - unchanged
   * - queue N has taken its sop beat by edge 3 but not its eop beat
     - discarded by queue N at edge 4, lost
     - plus 1
   * - sop beat loaded onto ``rec_*`` by edge F and not taken by edge 3
     - held on ``rec_*`` through the reset and taken whole after it
     - unchanged
   * - all three beats taken by edge 3
     - sent
     - unchanged

The records lost to one reset are therefore one in the first three rows and
none in the last two. Only the third row is counted in ``DISCARDS``. The beats
of that record that the read side hands over after the release are taken and
dropped by queue N.

For a record alone in its pipe, with ``rec_ready`` high and both clocks
running at fixed periods, the builder accepts it at ``pclkN`` edge 7 after its
capture edge and writes its eop beat at edge 10. The read side sees the write
count at the second ``cclk`` edge after that ``pclkN`` edge, loads the sop
beat at the next ``cclk`` edge, and queue N takes the three beats at the three
edges after that. At equal clock rates edge F is edge 2 or 3 and never comes
before the load of a lone whole record, so such a record is lost in the
partition, discarded by the queue, held or sent, but not skipped.
