Run 08: capture budget at the top, directed tests, closing run
==============================================================

This run closed the top's last open sign-off item, the hold into the
partitions' capture pins, at its cause in the constraints. The layouts are
those of run 07 (RTL frozen at 32c2fd9), and no layout script changed. The
closing ``make signoff`` was run from a clean clone of c5be527.

The specification's locked limits now carry the frozen outline of each level
as a goal on ``die_area_um2`` (at most 11,240 um2 for the partition and
129,200 um2 for the top), copied into ``signoff/``. The outlines of run 07
(11,231 and 129,128 um2) meet both, and the goals check passes in the
closing run.

Capture budget at the top
-------------------------

In run 07 the top's own run counted the capture ports' 25 ps hold budget
from the ideal ``pclkN`` edge. The capture flops sit inside the partitions'
timing views, so the mean-arrival reference of the constraints finds no
``pclkN`` register at the top, while the requirements count the budget from
the capture flops, which the ``pclkN`` tree reaches about 540 ps later at SS.

The top's functional constraints now state the interface as the requirements
do. Each pipe has a virtual launch clock (``pclkN_launch``) with the ``pclkN``
waveform, and its source latency is the capture flops' insertion in the
corner of the loaded view: the early and late arrival at the partition's
``pclk`` pin in the top, plus the early and late arrival at the partition
register that the partition's own constraints count the capture budget from.
The partition's part is written by the view step, in the same session as
each corner's Liberty view (``build/ptg_pipe/ptg_pipe_CORNER.latency``), and
is never typed in. The 330 ps and 25 ps input delays count from that clock.
Flat timing, where the flops are seen, keeps the mean-arrival reference.

.. list-table::
   :header-rows: 1

   * - Corner
     - Partition part, early / late (ps)
     - Top's capture hold, run 07
     - Top's capture hold, run 08
     - Flat timing, capture hold
     - Difference
   * - SS
     - 473.4 / 544.7
     - -444 ps
     - +55.4 ps
     - +58.1 ps
     - 2.7 ps
   * - TT
     - 331.9 / 383.7
     - -310 ps
     - +40.7 ps
     - +44.2 ps
     - 3.5 ps
   * - FF
     - 253.6 / 289.8
     - -236 ps
     - +31.5 ps
     - +32.7 ps
     - 1.2 ps

The sign-off command took the form: its slack check passed all 39 items in
both modes and at every corner (``--only sdc,constrained,exceptions,slack,clocks``,
run ``top_form1``), and sdc, constrained, exceptions and clocks passed as
well. It reported::

    PASS  slack        39 of 39 items passed
    note: nothing fails under the pending row towhee_ptg:slack:hold/func/* in signoff 1.6d: remove the row if its fault is mended
    figures: setup_slack_ns=0.045999 hold_slack_ns=0.007331

The ``tool:`` row was removed. The top's worst hold is now +7.3 ps (FF, on
an internal path in both modes), and its run-table row was renewed with
``--record`` on slack and bench (run ``top_rec2``). The partition's row took
the new bench figures the same way (run ``pipe_rec3``), since both levels
run the same testbench. The top's difference to flat timing comes from the
reconvergence credit that flat timing gives between the reference register
and the capture flops on their common tree, which a virtual clock does not
get.

Directed tests
--------------

Three cases that the README listed as unchecked were added to the testbench,
each as a further phase of the run with the same subject, since the
sign-off allows twelve runs. The rules they check were written into the
interface document first (Records lost to a pipe reset) and the
specification (record spacing at unequal clock rates). All pass on the RTL,
so the RTL is unchanged.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Result
   * - records lost to a pipe reset before, inside and after a record's three
       beats, counted exactly
     - ``reset_pipe``, second phase
     - pass, 48 resets: 8 before acceptance, 12 lost in the partition, 8
       discarded by the queue, 2 held and sent, 18 sent
       (``reset_records_lost`` 20, ``reset_queue_discards`` 8)
   * - AXI write to a template word one cycle before, at and after the grant
       that starts a report using it
     - ``axi_regs``, second phase
     - pass, 48 writes, grants 8 / 7 / 12 times one cycle before, at and
       after the write's edge
   * - pclk 5.4 to 6.4% faster and 5.7 to 6.5% slower than ``cclk`` under
       full load
     - ``cdc_ratio``, second and third phases
     - pass, 5.000 egress cycles per report both ways, record spacing 12 and
       11 pclk cycles at least, order and drop counts as the model

Each phase was seen to fail on a perturbed model or expectation. Coverage,
gatesim and mutants were rerun on the new bench (run ``top_ci1``): all pass,
with the same two surviving mutants.

Surviving mutant of the start flag
----------------------------------

``make mutant-proof`` proves with the equivalence tool that the surviving
mutant of ``ptg_aclk_gen`` (the start flag set when ``toggle`` is low) equals
the RTL at ``aclk``, ``aclk_phase`` and ``cfg_load`` from one cycle with both
resets low, as does a flag set without condition. A copy without the flag
differs (``cfg_load`` high in a hold and in the first cycle after it), so the
flag serves and the condition on ``toggle`` is redundant. The review table
lists it as M-1, and the specification says why the condition stays. The
target fails on a mutant that differs, an edit that matches nothing, a
missing tool and a proof that runs out of time.

Trees against their figures
---------------------------

``make -f scripts/flat.mk interface-clocks`` measures the mean insertion of
each interface's port registers at SS, TT and FF and times each side with the
neighbour's tree at the figure. At SS the means are 539.7 ps (capture), 552.7
ps (egress) and 361.1 ps (AXI), 55.3, 42.3 and 58.9 ps under the figures of
595 and 420 ps. Every side still closes with the neighbour at its figure, the
least being +50.6 ps (egress input setup) at SS and +31.2 ps (AXI output
hold) at FF. The trim stage's windows bound the latest sink, which lies at
574.0 ps (``cclk``) and 391.8 ps (``aclk``), inside both windows. Raising the
means to the figures would put the latest sinks near 616 and 451 ps, over the
caps, so the trees were not trimmed further. The integration notes carry the
tables.

Closing run
-----------

``make signoff`` was run in a clean clone of c5be527 with an empty HOME and
``build/`` empty. It synthesized and laid out both levels, ran the
partition's whole sign-off and then the top's, with the project's own checks
beside the top's run, and exited 0 after 7,192 s on 15 cores::

    SIGNOFF PASS ptg_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS towhee_ptg: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    levels      1 of 1 items passed
    goals       3 of 3 items passed
    record      26 of 26 items passed
    drop/VDD 0.84843 % (at most 1.5), 5.94 mV at u_pipe3 (502.296, 48.6)
    setup/func/SS 0.045999 ns (at least 0), u_arbiter.rate[1][0]$_SDFF_PP0_/QN
    hold/func/FF 0.007331 ns (at least 0), u_arbiter.rate[2][3]$_SDFF_PP0_/QN

The routed DEFs and the layout pictures are identical to those of run 07, and
so are the sign-off figures of both levels apart from the top's hold, which
now includes the capture ports.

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
   * - capture hold at the top, SS / TT / FF
     -
     - +55.4 / +40.7 / +31.5 ps
   * - static IR drop, VDD / VSS
     - 0.31% / 0.34%
     - 0.85% / 0.81%
   * - outline (goal)
     - 11,231 um2 (at most 11,240)
     - 129,128 um2 (at most 129,200)
   * - cells as placed
     - 30,184
     - 37,424
   * - power
     - 27.27 mW
     - 161.36 mW

Every own script passed in the same run: four-state simulation on the RTL
and the netlist, hold buffers (2.73% and 4.63%), SLVT share (1.0% and 4.5%),
floorplan figures, clock trees at three corners, flat timing in six mode and
corner runs (func SS setup +38.2 ps, hold +21.6 ps, capture hold +58.1 ps),
interface clocks at three corners, the scan shift through 4 and 16 chains,
and the mutant proof.

Not run or open
---------------

The two surviving mutants stay within the bar (one of them proved
equivalent, see above). The design is about 158,000 cells as placed against
the customer's estimate of 117,000, as recorded since run 01. The
``rresp`` mutant's effect (``rresp`` changed only while ``rvalid`` is low)
rests on reading the RTL, with no test or proof behind it. Of the DRC deck,
the sign-off ran 267 of the top's 1,334 windows, as it draws them, and the
top's partitions were traced to their pins without being checked inside at
that level (their own run checks them).
