Run 07: partition signed off, top closed but for one tool limit
===============================================================

This run took both levels through their remaining sign-off misses of runs 04
and 05. The partition was rebuilt from its ECO stage (``make layout-pipe``)
and the top from synthesis (``make layout-top``) at commit 0fa27db, and each
was given a whole sign-off run: ``ptg_pipe_rec2`` and ``towhee_ptg_rec1``,
both with ``--record``.

Changes
-------

* Partition shift constraints. The tester's clock is declared once per clock
  port, with the same edges, so that ``rec_*``, ``rec_ready``, ``crst_n`` and
  ``scan_in`` count from the ``cclk`` registers and the other ports from the
  pclk registers. At the top the partition's ``cclk`` pin is fed about 250 ps
  after its pclk pin, which lines the two trees up. The resets are held high
  by case analysis, as the tester holds them, so the ECO stage adds no delay
  cells on the reset release any more.
* Top shift constraints. A generated clock on the ``aclk`` gate gives the AXI
  ports their own mean arrival, and the resets are held as in the partition.
* Scan. Each partition's ``scan_in`` pin is driven through an AND gate on
  ``scan_en``, so it is low in the functional mode as the RTL ties it.
* Crossings. The top's entries name the per-pipe settings copies and ready
  registers that synthesis keeps, and the static ``scan_out`` path.
* Power grid. The top has its own M6, M7 and M8 straps over each partition's
  supply pins and M5 and M7 pairs over each queue macro, and its core M8
  straps are four times as dense.
* The functional constraints bound each reset's wire to the partitions'
  reset pins at the top's 470 ps share (so repair sees it), and flat timing
  takes both levels' shares on those resets.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Before (runs 04, 05)
     - After (run 07)
   * - partition verdict
     - FAIL (slack)
     - SIGNOFF PASS, 28 checks
   * - partition shift output hold at SS / TT / FF
     - -97.8 / -72.1 / -57.3 ps
     - +103.0 / +67.6 / +47.8 ps
   * - top verdict
     - FAIL on nine checks
     - all checks pass but slack, whose only miss is the capture hold
   * - top setup at SS
     - +60.5 ps
     - +46.0 ps
   * - top static IR drop, VDD / VSS
     - 5.48% / 5.48%
     - 0.85% / 0.81% (limit 1.5%)
   * - top shift output hold at SS
     - -13.3 ps on ``s_axil_bresp``
     - +128.9 ps
   * - top equivalence and RTL check
     - 16 macro inputs differ
     - pass
   * - unlisted crossings at the top
     - 352
     - 0
   * - flat timing, functional SS
     - -187.6 ps on ``crst_n``
     - +38.2 ps setup, +21.6 ps hold, +58.1 ps capture hold
   * - top cells as placed
     - 37,407
     - 37,424

Sign-off lines from the two runs::

    SIGNOFF PASS ptg_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    drop/VDD 0.84843 % (at most 1.5), 5.94 mV at u_pipe3 (502.296, 48.6)
    drop/VSS 0.81014 % (at most 1.5), 5.67 mV at clkbuf_3_0__f_cclk (109.026, 173.88)
    setup/func/SS 0.045999 ns (at least 0), u_arbiter.rate[1][0]$_SDFF_PP0_/QN to u_arbiter.tokens[1][20]$_SDFF_PP0_/D
    hold/func/SS -0.44437 ns (at least 0), cap1_valid to u_pipe1/cap_valid; 2564 of 18540 endpoints miss
    levels ptg_pipe .../ptg_pipe_rec2/report.json says PASS
    SIGNOFF FAIL towhee_ptg (not signed off): 27 passed; failed: ir, record; open: slack

The top's FAIL in that run came only from the pending rows for ir and record,
which the run itself closed (ir passed, and ``--record`` wrote the top's
figures). Those rows were then removed, and a second whole run on the same
layout ended::

    SIGNOFF OPEN towhee_ptg (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults

The project's own checks on the same databases (``make checks``,
``make scan-shift``, ``make flat-timing``) all pass: hold buffers 2.73% and
4.63% of cell area, SLVT 1.0% and 4.5%, clock insertion at SS pclk 514 to
548 ps in the partition and pclkN 544 to 578, cclk 530 to 574 and aclk 355 to
392 ps at the top, skew 44.1 ps (cclk) and 47.4 ps across the hierarchy, the
scan shift simulation through all 4 and 16 chains, and flat timing in both
modes at SS, TT and FF.

Open
----

The top's hold into the partitions' capture pins misses by 444 ps at SS. The
top times each partition by its timing view, and the sign-off's mean-arrival
reference leaves the partitions' registers out, so the pclkN ports, which
reach no register of the top's own, count their 25 ps hold budget from the
ideal clock edge. The requirements count it from the capture flops inside
the partitions, about 560 ps later at SS. This stays pending as a tool limit.
The partition's own run passes the same budget against its flops, and flat
timing reports the capture hold across both levels at +58.1, +44.2 and
+32.7 ps at SS, TT and FF.

Rebuild from a clean checkout
-----------------------------

``make signoff`` was run in a clean clone of 0fa27db with an empty HOME. It
synthesized and laid out both levels, ran both whole sign-offs and the
project's own checks. The partition ended SIGNOFF PASS and the top's figures
equalled those above exactly::

    setup_slack_ns 0.045999, hold_slack_ns -0.444374, ir_drop_pct 0.8484, power_mw 161.358
    placed_cells 37424, cell_area_um2 5220.38, wire_length_um 688125.7, router_violations 0
    SIGNOFF FAIL towhee_ptg (not signed off): 26 passed; failed: ir; open: slack, record

The top's FAIL there comes from the ir row that the pending list of 0fa27db
still held (ir passed at 0.85%), and the record row was open because the
run table had no top row at that commit. Every own script passed: four-state
simulation, hold buffers, SLVT share, floorplan figures, clock trees at three
corners, flat timing in six mode and corner runs, and the scan shift through
4 and 16 chains.
