Run 09: release 1.0
===================

Release 1.0 is commit ea3cfce, tagged ``v1.0``. This run is its release
run: ``make signoff`` in a clean clone of that commit, with ``build/`` empty,
a HOME that held nothing of the project's, and no environment but ``PATH``,
``HOME``, ``FLOW_HOME`` and ``PDK_ROOT``. It synthesized and laid out both
levels, ran the partition's whole sign-off and then the top's with the
release bars (``signoff run --release``), and beside the top's run the
project's own checks, ``make views``, ``make reports`` and the pictures. It
exited 0 after 10,563 s on 15 cores, with two further DRC runs of the top
beside it in its last hour (below).

What changed since run 08
-------------------------

The RTL, the constraints and the layout scripts are those of run 08. The
testbench gained one check: ``rdata`` and ``rresp`` may change only at the
``aclk`` edge that raises ``rvalid``, and hold the last response in between,
as the interface document's AXI4-Lite section now states. This catches the
top's mutant that inverted bit 0 of ``rresp`` while a counter read waited
for its partition, which survived in run 08: a copy of ``ptg_axil`` with that
change fails the ``axi_regs`` and ``workload`` runs with 40 errors each, and
the sign-off's mutants check on the new bench (``--only mutants``) leaves
only the ``aclk_gen`` survivor at the top. The same run on the partition
shows its one survivor, ``u_fifo.peer_reset_last`` stuck at 0, which the
records before this one did not list; it is now an open item (below).
Between runs 08 and 09 the project also gained ``make views``,
``make reports``, the floorplan picture and the integration notes.

Verdicts
--------

Both levels passed with the release bars and an empty pending list::

    SIGNOFF PASS ptg_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS towhee_ptg: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    levels      1 of 1 items passed
    goals       3 of 3 items passed
    record      26 of 26 items passed
    drop/VDD 0.84843 % (at most 1.5), 5.94 mV at u_pipe3 (502.296, 48.6)
    setup/func/SS 0.045999 ns (at least 0), u_arbiter.rate[1][0]$_SDFF_PP0_/QN to u_arbiter.tokens[1][20]$_SDFF_PP0_/D
    hold/func/FF 0.007331 ns (at least 0), u_arbiter.rate[2][3]$_SDFF_PP0_/QN to u_arbiter.floor_kept[2][1]$_SDFF_PP0_/SI

The figures that the documents quoted from run 08 (slacks, IR drop, power,
cells, outlines, coverage and the own checks' figures) come out unchanged,
but for the capture ports' hold (below), and the record check passes
against the run table. The pictures
that ``make floorplan-picture small-pictures`` drew from the routed layouts
are byte for byte the committed ones. The mutant bars read 100% / 95% in the
partition and 96.7% / 100% at the top (all / control), where run 08 had a
second survivor at the top. The capture ports' hold at the top is the least
slack over the ``cap*`` ports in the sign-off's own timing tables
(``timing/func/CORNER/sta.tsv``); run 08's record gave 40.7 and 31.5 ps at
TT and FF for the same layouts and constraints, and this run's figures
replace them.

.. list-table::
   :header-rows: 1

   * - Item
     - Partition
     - Top
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - setup at SS
     - +89.0 ps
     - +46.0 ps
   * - hold, functional, SS / TT / FF
     - +21.9 / +10.5 / +2.3 ps
     - +21.5 / +13.1 / +7.3 ps
   * - capture ports' hold in the top's run, SS / TT / FF
     -
     - +55.4 / +40.5 / +31.4 ps
   * - hold, shift, SS / TT / FF
     - +23.2 / +10.5 / +2.3 ps
     - +21.5 / +13.1 / +7.3 ps
   * - setup, shift, SS
     - +585.4 ps
     - +161.5 ps at ``scan_out``, +2,099 ps between registers
   * - static IR drop, VDD / VSS
     - 0.31% / 0.34%
     - 0.85% / 0.81%
   * - DRC, deck windows
     - 0 violations, 36 of 126 windows
     - 0 violations, 267 of 1,334 windows
   * - outline (goal)
     - 11,231 um2 (at most 11,240)
     - 129,128 um2 (at most 129,200)
   * - cells synthesized / placed / final
     - 25,408 / 27,583 / 30,184
     - 22,278 / 36,945 / 37,424
   * - power on the workload run, TT
     - 27.27 mW
     - 161.36 mW
   * - line / branch coverage
     - 100% / 100%
     - 99.9% / 99.4%

Own checks in the same run
--------------------------

All passed, with run 08's figures:

* four-state simulation of the RTL and the netlists, 29 control outputs
  known in 1,997 samples;
* hold buffers 2.73% of standard-cell area in the partition (budget under
  8%) and 4.63% at the top (under 10%); SLVT 1.0% and 4.5% of cells;
* floorplan figures: utilization 51.9%, aspect 1.598, widest channel
  10.96 um;
* clock trees at SS, TT and FF: worst insertion 578.3 ps (``pclk3`` at SS,
  cap 595), worst skew 44.1 ps within a domain and 47.4 ps across the
  hierarchy;
* flat timing in six mode and corner runs: ``func`` SS setup +38.2 ps, hold
  +21.6 ps, capture hold +58.1 / +44.2 / +32.7 ps at SS / TT / FF;
* interface clocks at SS, TT and FF: every interface closes with the
  neighbours' trees at their figures;
* scan shift through all 4 partition chains and all 16 top chains;
* the ``aclk_gen`` mutant proof;
* ``make views``: every view of both levels built and read back, with the
  figures that the integration notes give;
* ``make reports``: hold-buffer and insertion-delay tables and the cell
  counts, as the integration notes give them.

Further DRC windows
-------------------

The sign-off's deck runs on windows that the command draws: 36 of the
partition's 126 and 267 of the top's 1,334 in the release run, which found
no violation. In the release run's build, the routed GDS of both levels was checked
again with two other draws (``signoff run --only drc --seed 2`` and
``--seed 3``, each with its own ``--out``), and every draw passed:

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Windows
     - Violations
     - Markers in rules that stock blocks break too (not judged)
   * - ``ptg_pipe``
     - release run
     - 36 of 126
     - 0
     - 13,200 in 11 rules
   * - ``ptg_pipe``
     - seed 2
     - 36 of 126
     - 0
     - 12,305 in 11 rules
   * - ``ptg_pipe``
     - seed 3
     - 36 of 126
     - 0
     - 12,787 in 8 rules
   * - ``towhee_ptg``
     - release run
     - 267 of 1,334
     - 0
     - 132,088 in 18 rules
   * - ``towhee_ptg``
     - seed 2
     - 267 of 1,334
     - 0
     - 127,267 in 18 rules
   * - ``towhee_ptg``
     - seed 3
     - 267 of 1,334
     - 0
     - 130,371 in 18 rules

How far the draws overlap was not measured, so the three cover at most 108
of the partition's windows and 801 of the top's. The rest of each die was
not checked by the deck.

Not run or open
---------------

Open at release 1.0, each also in the README and the integration notes:

* size: 147,277 cells placed and 158,160 final for the block, against the
  customer's estimate of about 117,000, as recorded since run 01;
* the queue and table macros have typical views only and no drawn layout, so
  every figure through them is an estimate;
* the partition's ``peer_reset_last`` mutant survives within the bar. It
  removes a one-cycle guard for a count change whose synchronizer resolves a
  cycle after the write side's reset flag, a case that the simulator's
  fixed-latency synchronizers never produce; no test or proof covers it;
* DRC ran on the windows of three draws per level (above), not on the
  whole die;
* the port registers' mean insertion lies 42 to 59 ps under the 595 and
  420 ps figures at SS;
* no ATPG pattern set or fault coverage is produced.

The ``aclk_gen`` start-flag mutant survives the bar too, and
``make mutant-proof`` proves it equal to the RTL in this run.
