=============
Design review
=============

The plan was reviewed against the requirements before design work (rows DR-1 to
DR-11), and its later changes were reviewed in the same way (rows R2-1 to
R2-3, rows DR-12 to DR-16 for release 1.1's outline of the top, and rows
R4-1 to R4-8 for the specification of that outline as built, reviewed once
with only the requirements and the specification in hand). Rows DR-17 to
DR-20 are the review of release 1.2's speed grade of 1.125 GHz, against the
plan, the released constraints and release 1.1's figures. Rows R3-1 to R3-7
are faults that the testbench and the first synthesis and placement runs
found in the RTL and that changed the architecture, with
the fix now in the specification. Rows M-1 and M-2 are mutants that survive
the sign-off mutant check, settled by equivalence or by a run of the
testbench outside sign-off, and row M-3 is a one-line fault that the
testbench missed, caught by a check added to a sign-off run. Rows F-1 to F-4 are faults of release 1.2 at its
resets and in one timing exception, mended in release 1.2.1. Each row gives a failing case,
the fix and what covers it. Bench runs are named by their ``+test`` argument. Layout runs and
sign-off items name the run record that holds their result.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The FIFO published its write pointer only at record ends, stepping 0,
       3, 6, 9 at depth 6. Steps such as 3 to 6 change three Gray bits, and a
       sample taken mid-change released a stale beat as a new record.
     - serious
     - Each side publishes a Gray count of whole records over a power-of-two
       range and keeps beat addresses locally.
     - bench run test=cdc_ratio, with the one-bit-per-edge assertion in the
       FIFO. Sign-off item: crossings check, passed in run 04.
   * - DR-2
     - Flows A and B new in one empty set, B four cycles behind A. B's read is
       sampled on the edge that writes A's update and gets the old word.
       Forwarding only three updates missed A, and B overwrote A's way.
     - serious
     - Four updates in flight are forwarded, three in C5 and the previous
       decision in C6, as the hazard table derives.
     - bench run test=dedup_hazard
   * - DR-3
     - A scrub that ran only in idle slots never ran at full load. A flow kept
       at tick 0 and seen again at tick 130 read an age of 2 and was dropped
       for good.
     - serious
     - A saturating 2-bit epoch per way in flops, cleared on write, with a
       window of at most 63 ticks. The scrub is removed.
     - bench run test=ageing
   * - DR-4
     - With ``crst_n`` low alone, ``aclk`` stopped. A master counted writes
       that the slave never took, and the divider restarted one ``cclk`` period
       off the neighbours.
     - serious
     - The divider's toggle register is reset only while both ``crst_n`` and
       ``s_axil_aresetn`` are low. AXI ready and valid outputs are forced low
       from the assertion of ``s_axil_aresetn``.
     - bench run test=reset_core, checking every access and the
       ``aclk_phase`` sequence
   * - DR-5
     - ``crst_n`` cleared the read count while the write side kept its count,
       so both records were sent again. A pipe reset released twelve stale
       beats because its flush and pointer reset crossed separately.
     - serious
     - A reset of one side leaves the record counts in place, and the read
       side skips the records left in the FIFO. The write side shows no free
       slot while either side is in reset. Refined by R2-2 and R3-1.
     - bench runs test=reset_pipe and test=reset_core, checking that no
       duplicate, stale or partial record reaches the egress
   * - DR-6
     - A status read of a pipe held in reset never completed, a read after a
       pipe reset returned a stale snapshot, and a pipe reset after an even
       number of setting updates left the pipe on default settings.
     - serious
     - Settings are held with a level qualifier and reloaded in every cycle it
       allows. A status read of a pipe in reset completes at once with zero.
       Each side sees the other side's synchronized reset.
     - bench runs test=reset_pipe and test=reset_axi
   * - DR-7
     - One single-port queue takes six port cycles for a report that leaves in
       five, so one pipe alone cannot reach the egress rate. At depth 4 a pipe
       holds one record per synchronizer round trip.
     - serious
     - The single-queue limit (one report per six cycles, a token rate of at
       most five sixths of the line rate) and the record rate at each FIFO
       depth are stated. The egress target is measured with four pipes busy.
     - bench runs test=workload and test=single_pipe
   * - DR-8
     - A divider register clocked early for the 420 ps ``aclk`` figure sat
       about 280 ps ahead of the other ``cclk`` sinks, and about 700 register
       bits read on ``cclk`` needed about 60 ps of hold delay each.
     - serious
     - ``aclk`` is ``cclk`` through an ICG near the root, enabled by an
       ordinary ``cclk`` toggle register. The balancing of the two trees was
       changed again by R2-3.
     - layout run: clock tree insertion and skew report at every corner, and
       hold-buffer area report, both met in runs 04 and 05.
   * - DR-9
     - Clock cells are about 1.9 times slower at SS than at FF, so a macro
       clock advance set at one corner breaks skew or hold at the other.
     - moderate
     - No deliberate advance. Two hold buffers are budgeted for each macro
       input.
     - layout run: hold-buffer area report per level, 2.73% and 4.16% (runs 04, 05)
   * - DR-10
     - Untagged IPv4 with IHL 12 has its ports at bytes 62 to 65, and tagged
       IHL 15 at bytes 78 to 81, beyond the capture.
     - moderate
     - Ports beyond byte 63 are zero and flagged in the record.
     - bench run test=parser
   * - DR-11
     - With one ``tclk`` on every clock port, the timer may keep the scan
       flops' functional D arcs in the shift mode and time functional
       crossings there.
     - minor
     - The constraints show those arcs disabled or give each such path a
       written exception.
     - layout run: shift-mode timing at every corner, run 04 (partition outputs
       miss hold, listed as open) and run 05
   * - R2-1
     - With epochs advanced every 64 ticks, a flow idle for 128 to 191 ticks
       aliased to a fresh age and was dropped.
     - serious
     - Epochs advance every 32 ticks, so an unexpired way is under 104 ticks
       old and its 7-bit age is exact.
     - bench run test=ageing
   * - R2-2
     - A reset of one domain reached synchronous-reset flops of a running
       domain asynchronously.
     - serious
     - Both edges of every reset that enters a running domain are
       synchronized. A FIFO count is cleared only while both sides are in
       reset, each side seeing the other's reset flag, and otherwise holds.
     - bench runs test=reset_pipe and test=reset_core. Sign-off item:
       crossings check, passed in run 04.
   * - R2-3
     - With ``cclk`` built near 420 ps, the egress and ``egr_ready`` were
       mistimed against the neighbours' 595 ps trees.
     - serious
     - ``cclk`` is balanced to 595 ps and ``aclk`` to 420 ps separately.
       ``aclk`` to ``cclk`` transfers load only in cycles in which
       ``aclk_phase`` is low.
     - bench run test=axi_regs, with the ``aclk_phase`` enable assertion that
       every bench run carries. Layout run: clock tree report, met in run 05.
       Flat timing across the hierarchy, run 05 (one reset path open).
   * - R3-1
     - A core reset fell while the read side had loaded all three beats of a
       record whose eop beat was not yet taken. The read count held through
       the reset and the load count did not, so after the release the write
       side saw one record in use for good. At depth 4 the pipe sent no more
       records and counted every kept candidate as an overflow drop.
     - serious
     - While the read side is in its own reset its load count follows its
       read count, so the loaded record is dropped with the rest and the
       flush skips the read count past it.
     - bench run test=reset_core, with exact overflow counts
   * - R3-2
     - After a pipe reset the queue saw the reset a cycle before or after the
       FIFO read side, took the tail of a record that it had discarded and
       pushed beats out of frame.
     - serious
     - The read side never cuts a record for a pipe reset. After a discard
       the queue ignores ``rec_*`` beats until the next ``rec_sop``.
     - bench runs test=reset_pipe, random1 and random2, with the queue's
       framing assertion
   * - R3-3
     - A report granted and held by an egress stall took its header when its
       beat was pushed. An AXI reset during the stall cleared
       ``CTRL.enable`` and the report left with IP ID 0 and sequence 0.
     - moderate
     - A report takes its header, IP ID and sequence number at the edge after
       its grant, and the counters advance there.
     - bench run test=reset_axi
   * - R3-4
     - During an egress stall the granted queue held its single port for a
       read in every cycle, so writes never had it. ``rec_ready`` stayed low
       and the pipe counted overflow drops with the queue nearly empty.
     - moderate
     - Reads are made only in cycles in which the report pipeline moves on,
       and the macro keeps its last read word through a stall.
     - bench run test=reset_core, with exact overflow counts through an
       egress stall
   * - R3-5
     - With 940 ps input and output budgets in a 1,882 ps ``aclk`` period, a
       path from ``awvalid`` and ``wvalid`` to ``awready`` and ``wready``
       has 2 ps before uncertainty and wire.
     - serious
     - The readies are registered, so both write channels complete at the
       second edge at which both valids are high. The read data register
       loads at the AR handshake, so ``rvalid`` follows in the next cycle.
     - bench runs test=axi_regs and test=reset_axi
   * - R3-6
     - The egress outputs left through a choice of the two skid-buffer
       entries, so the 425 ps output budget also covered the select net of
       258 multiplexers. Synthesis missed the clock by 110 ps at
       ``egr_data`` (run 01).
     - moderate
     - The head entry of the egress stage drives the ``egr_*`` outputs from
       its flops, and ``egr_ready`` reaches only clock gates and a few flops.
     - layout run 03 (placed top, the egress paths met). Bench run
       test=workload.
   * - R3-7
     - The plan counted keep or drop six cycles after the capture register,
       with one cycle in reserve. It settles in C6 and is first held by a
       register at edge 7, which is the limit of seven cycles.
     - minor
     - No change, since seven cycles meet the limit. The specification
       states that no cycle is left, so no stage can be added ahead of the
       decision.
     - bench run test=dedup_hazard (repeat on the next cycle), and the
       counter reads of every run, whose model decides each candidate seven
       pclk cycles after its capture
   * - DR-12
     - The 404 north pins span 98.64 um (217.33 to 315.97 um), and the rows
       between ``u_queue1.u_ram_lo`` and ``u_queue2.u_ram_hi`` only 61.04 um,
       so at least 157 pins lie over a macro or its halo. With the core ending
       at the halo, 72 AXI pins and seven egress pins (``egr_ready`` among
       them) had no row within 5 to 20 um for their port buffers.
     - moderate
     - A pin strip of 4.32 um (16 rows) above the macros' halo, under the
       north pins.
     - ``make floorplan-check-top`` (every pin on its edge, the die's
       outline), and the band report of run 12 (24 rows in the pin strip,
       the 392 north port buffers 11.8 um from their pins on average and
       87.2 um at most)
   * - DR-13
     - The gap between queue pairs 1 and 2 has 5,523 um2 of rows.
       ``ptg_axil``, the arbiter, the assembly and ``ptg_aclk_gen`` would
       fill 40% of it, and about 50% with their buffers, at a placement
       density of 0.5, and they hold the top's worst setup paths.
     - moderate
     - Each pipe's settings and status registers were to stand above its
       partition. A fence that held them there cost 350 ps and 9,500 cells
       (run 12, trial 9), so no unit is fenced, and the placer puts the
       registers of pipes 1 and 2 over their partitions and those of pipes 0
       and 3 beside the AXI logic.
     - band report of run 12 (the gap at 48.5% of its 5,519 um2 of rows,
       routed), and setup at SS on the routed top of run 13 (+48.1 ps at
       worst in sign-off, on the AXI read multiplexer, with the token loop
       at +72.1 ps and the queue read data at +389.5 ps)
   * - DR-14
     - Without the band, the vertical cut over ``u_queue1.u_ram_lo`` offers
       about 1,800 horizontal tracks, and the queues' beats and counters, the
       settings and status of partitions 0 and 1 and the west AXI pins put
       1,173 nets across it, 65% of the tracks against the half-use rule.
     - moderate
     - The registers of pipes 0 and 1 were to move west of pair 1 (DR-13).
       As placed, 888 routed wires cross the cut, 48.0% of its 1,850 tracks.
     - band report of run 12 (routed wires at the cut), and its global
       route (no overflow, the tightest spot at 122% beside
       ``u_queue1.u_ram_lo``, 1.3% of the die over 100%)
   * - DR-15
     - Each ``pclkN`` has its BUFx12f root buffer in the strip under the
       partitions, and the top trims ``pclkN`` with it. Without it the
       capture registers' clock comes 29.8, 20.6 and 15.6 ps earlier at SS,
       TT and FF with no cell left to trim. The partition row snaps to
       2.16 um, so without the capture port buffers the strip is 3.24 um.
     - moderate
     - The four root buffers stay, and the die is 570.024 um by 186.60 um
       (106,366 um2). The capture port buffers stay too, in the same strip,
       because sign-off requires a buffer at each switching port, and without
       them the capture ports' hold in the shift mode failed by 12.6 ps at FF
       (run 12, trial 8).
     - the insertion report per clock at SS, TT and FF in ``make reports``,
       and the capture ports' hold in sign-off, in flat timing (+32.4 ps at
       FF, run 12) and in ``make capture-hold`` (+30.4 ps at FF, routed)
   * - DR-16
     - The plan's 36,945 cells are the count after placement repair, while
       sign-off records the final 37,424 with 3,807 hold buffers and the
       trees, and the plan laid repair buffers to the band's wires with no
       report that does so.
     - minor
     - The target is the Placed column of the integration notes, and a count
       of the cells that each step adds, by net group, came before the fixes.
     - run 11 (the count on release 1.0.1's top), and ``make added-cells``
       with the cell counts per stage in ``make reports``
   * - R4-1
     - The shift constraints disable the scan flops' D-pin checks, and the
       capture ports load only scan flops, yet a layout without capture port
       buffers was said to fail the capture ports' hold in the shift mode by
       12.6 ps at FF, with no reason or budget given.
     - serious
     - The specification gives the cause. The partition's timing view is
       written for the functional mode and keeps its capture pins' hold
       checks in the shift mode, where the bits launch from the tester's
       mean clock with no delay. Each capture port keeps its port buffer.
     - the top's sign-off of run 13 (hold in the shift mode at SS, TT and FF,
       +4.5 ps at worst), and that of run 12's trial 8 without the buffers
       (-12.6 ps at FF)
   * - R4-2
     - The heights table counted the halos as rows. The strip under the
       partitions has 613.3 um2 of rows, which is 4 rows and not 12, the
       space to the macros 8 and not 16, and the pin strip 15 full rows.
     - moderate
     - The table gives the rows that the halos leave.
     - band report of run 13 (row area per region)
   * - R4-3
     - The capture ports' budget row said that release 1.0.1 alone had the
       port buffer, while release 1.1 keeps it.
     - minor
     - The row gives 15 ps for the port buffer and the wire.
     - capture hold in flat timing of run 13 (+32.4 ps at FF)
   * - R4-4
     - The partition's capture hold budget holds 20 ps against the top's
       25 ps, and the capture tree has no common point with the launch tree,
       so the partition's input path needs more than one hold buffer per bit.
     - minor
     - No change, since the partition is not laid out again and meets its
       budget in its own sign-off.
     - the partition's sign-off in run 13 (+2.3 ps hold at FF), and the
       capture ports' hold at the top (+30.4 ps at FF from the launch
       clocks, ``make capture-hold``)
   * - R4-5
     - The core was said to be as wide as the four partitions and three
       channels, but these sum to 566.19 um of the 567.864 um.
     - minor
     - The specification gives the partitions' pitch on the 0.432 um grid
       and their x positions.
     - ``make floorplan-check-top`` in run 13 (capture pins under their
       partitions, channels of 10.96 um)
   * - R4-6
     - The north pins were said to put at least 157 pins over a macro or its
       halo, which their positions do not give.
     - minor
     - The specification gives the count from the layout, 81 pins.
     - the routed top of run 13
   * - R4-7
     - The ``rec_*`` pins cannot be centred under every queue, because the
       hardened partition has one pin plan and the pairs are shifted by 36,
       12, -12 and -36 um.
     - minor
     - The specification says that the record wires take up the offset above
       the partitions.
     - detailed routing of run 13 with no violation, and global routing with
       no overflow
   * - R4-8
     - The port buffers were given as 2,933 while the band report counts
       2,960, and a north port buffer stands 87.2 um from its pin although
       the pin strip gives rows under every pin.
     - minor
     - The counts differ by the 32 scan port buffers of the chains, less 5
       that repair took out. Distance to the pin has no limit here, and the
       band report states the mean and the largest.
     - band report of run 13 (392 north port buffers, 11.8 um on average)
   * - DR-17
     - The AXI inputs are launched and captured on ``aclk``, so the 1.125 GHz
       grade takes the whole 106 ps from them, and the plan did not list
       them. Their setup at SS on the layouts of run 13, +103.7 ps under the
       sign-off constraints and +33.9 ps with the neighbour's 420 ps tree,
       becomes -2.3 ps and -72.1 ps, the worst of the grade, ahead of
       ``egr_ready`` (-7.7 ps and -36.6 ps). The read data register loads at
       the AR handshake (R3-5), and the latest ``aclk`` sink (392.2 ps) lies
       at most 27.8 ps under the 420 ps cap, so at least 44 ps must come out
       of the read path itself.
     - serious
     - The AXI inputs are closed in the top's layout at 888 ps, with no
       change to the RTL. The flow's constraints add the ``aclk`` interface
       gap (75 ps) to their budget, so that setup repair closes the address
       decode and read multiplexer against the neighbour's tree, and every
       port buffer stands within 20 um of its pin (specification, Budgets
       and Top outline). Setup repair at the grade took more than the
       needed 44 ps out of the path, so the ``aclk`` tree was not raised.
     - run 14 (the grade on release 1.1's layouts), run 15 (the trials),
       run 16 and run 18 (release 1.2), ``make interface-clocks`` at
       1.125 GHz
   * - DR-18
     - The top's worst path in run 13 (+48.1 ps, from the status pins of
       ``u_pipe0`` to the read data registers) is bound by the 1,330 ps
       maximum delay on the status crossing and not by the clock. The plan
       took 53 ps from it, and in another place about 80 ps, although the
       bound at 1.125 GHz, one ``aclk`` period of 1,776 ps, still holds the
       top's 1,330 ps with the partition's 444 ps.
     - moderate
     - The path is counted with the crossings and not with the paths that
       the period binds. The crossing bound is derived again at each grade,
       1,330 + 470 = 1,800 ps and 1,330 + 444 = 1,774 ps, each within one
       ``aclk`` period (1,882 ps and 1,776 ps).
     - run 14's failing endpoints by class, and the specification's Budgets
       at both grades
   * - DR-19
     - The plan kept every limit of release 1.1 at both grades, the top's own
       standard-cell power at TT on the workload run (at most 8.23 mW) among
       them. Release 1.1's 8.10 mW scales to 8.58 mW at 1.125 GHz before any
       cell is upsized.
     - moderate
     - The limit stays 8.23 mW at 1.0625 GHz and is 8.71 mW at 1.125 GHz,
       the same figure scaled by the clock (specification, section Speed
       grades).
     - run 16, the workload's power at both clocks (8.233 and 8.72 mW,
       missed); run 17 and run 18 (power recovery on the routed top: 8.208
       and 8.696 mW)
   * - DR-20
     - The macros have a typical view only and take a late derate of 1.10,
       twice a cell's, so a read of 218 ps counts as 228 ps in the budget's
       nominal terms and leaves 559 ps at 1.125 GHz, not 569 ps. The
       specification's 622 ps at 1.0625 GHz carried the same 10 ps error.
       The partition's table read in C4 takes the same cut, and the
       partition's worst slack of +89.0 ps in run 13 is about +36 ps at the
       grade (+36.0 ps in run 14, where the table read itself keeps
       +558.7 ps).
     - minor
     - The specification gives 612 ps at 1.0625 GHz and 559 ps at 1.125 GHz
       for a read from either macro, with the derate counted.
     - the specification's Budgets, and run 16's slack on the table read
       paths
   * - M-1
     - A mutant of ``ptg_aclk_gen`` that sets the start flag ``started`` when
       ``toggle`` is low, not high, survives the sign-off mutant check. It
       sets the flag one cycle early, in the first cycle out of hold, and
       ``aclk_phase`` masks ``cfg_load`` in the cycle that follows.
     - none
     - No change, since the mutant is equivalent. From four ``cclk`` edges
       with both resets low it is proved equal to the RTL at ``aclk``,
       ``aclk_phase`` and ``cfg_load``, as is a flag set without condition.
       A copy without the flag (``cfg_load`` is ``!toggle``) is proved
       different, with ``cfg_load`` high in the first cycle after a hold and
       during a hold. The reason to keep the condition is given in the
       specification, section aclk and cclk.
     - ``make mutant-proof``, which fails unless the mutant is proved equal
       and the copy without the flag is proved different
   * - M-2
     - A mutant of ``ptg_cdc_fifo`` with ``peer_reset_last`` stuck at 0
       survives the sign-off mutant check of the partition. It ends the read
       side's skip target with the fall of the pipe's reset flag, one cycle
       early. A write count cleared during a short core reset near the end of
       a pipe reset can then reach the read side after the target is frozen,
       the two sides' counts disagree, and the read side sends stale records
       from the FIFO again. With two-edge synchronizers the clear always
       arrives with the flag or before it, so no run of the sign-off bench can
       reach the case, and the sign-off bench allows no other synchronizer
       model.
     - serious
     - No change, since the design keeps the guard. The rule is stated in the
       specification, section Crossings.
     - ``make settle``: run test=reset_overlap with the settling
       synchronizers fails on a copy patched with the mutant for every seed,
       and passes on the design
   * - M-3
     - A fault in ``ptg_arbiter`` that takes 17 bits of ``cfg_rate`` into a
       queue's paid limit (``cfg_rate[16*i +: 17]``), and so subtracts bit 0
       of the next queue's RATE times 65,536 from it, passed every run: every
       RATE but queue 0's was even, and only queue 0's bucket was checked
       against its settings. With an odd RATE on the next queue, each grant
       from a full bucket leaves it full, and the queue sends every five
       cycles whatever its own RATE. For queue 3 the extra bit lies beyond
       ``cfg_rate``, and the simulator reads it as 0, so no simulated output
       shows that part of the fault.
     - none
     - No RTL change. Run test=single_pipe also drains each queue alone from
       a full bucket while all four queues have distinct odd RATE and
       distinct DEPTH settings, and checks every report's cycle against the
       bucket.
     - run test=single_pipe, in ``make bench`` and the sign-off bench;
       ``make faults-caught`` (in ``make ci``) applies the fault
       (``tests/cases/faults``) to a copy of the RTL and needs that run to
       fail on it, which it does at queues 0 to 2
   * - F-1
     - After an AXI reset under back-to-back reports, a report granted at the
       second or third ``cclk`` edge after the fall left with every template
       byte zero. The arbiter's copy of ``CTRL.enable`` and the assembly's
       copies of the template load at the same edge, and the header is
       taken one edge after the grant, so a grant made with the old enable
       took its header from the reset values.
     - serious
     - The arbiter makes no grant at an edge at which its copy of the enable
       loads 0 (``u_enable_clearing``). The last grant is at the first
       ``aclk`` edge after the fall, with the header from before the reset
       (specification, AXI reset).
     - run test=axi_reset_grant, in ``make bench`` and ``make settle``
   * - F-2
     - ``crst_n`` asserted 0.06 to 1.3 ``cclk`` cycles after
       ``s_axil_aresetn`` was released stopped ``aclk`` for one cycle,
       although the two pins were never low together. The divider's hold
       compared the core reset, asserted at once, with the AXI reset's
       synchronized copy, released two or three edges after the pin.
     - serious
     - The divider holds only once both synchronized resets have been low
       at four consecutive edges, and states its latest stop and restart
       (specification, Clocks and modes).
     - run test=reset_handover, in ``make bench`` and ``make settle``
   * - F-3
     - A counter read that met a pipe reset could return a value that never
       existed (0xFFFFFFF8 for 0xFFFFFFFF) once the snapshot bits reach the
       top over routed wires of different delays. The pipe reset cleared the
       snapshot while the top could still take it for two ``aclk`` edges.
     - serious
     - The snapshot has no reset, and its gate opens only for a snapshot
       while the registered pipe reset flag is low (specification, Pipe
       reset).
     - run test=status_reset of the unit bench ``tb/ptg_status_tb.sv``, in
       ``make bench`` and ``make settle``
   * - F-4
     - The multicycle hold from ``aclk`` to ``cclk`` covered every path
       between the two clocks, and its assertion compared ``cfg_load`` with
       ``aclk_phase``, which are built from one register and cannot
       disagree.
     - minor
     - The exception covers the settings copies behind the two ``cfg_load``
       gates and the enable input of ``u_enable_clearing`` alone. The RTL
       asserts that neither gate's enable nor that cell's output is high at
       an ``aclk`` edge (specification, aclk and cclk).
     - ``make assertions-fail``, which breaks each of the three in a copy of
       the RTL and needs the bench to fail on it; the sign-off exceptions
       check
