Run 10: release 1.0.1
=====================

Release 1.0.1 is commit bc9d7c6, tagged ``v1.0.1``. This run is its release
run: ``make signoff`` in a clean clone of that commit, with ``build/`` empty,
a HOME that held nothing of the project's, and no environment but ``PATH``,
``HOME``, ``FLOW_HOME`` and ``PDK_ROOT``. It synthesized and laid out both
levels, ran the partition's whole sign-off and then the top's with the
release bars, and beside the top's run the project's own checks,
``make settle``, ``make views``, ``make reports`` and the pictures. It exited
0 after 13,512 s on 15 cores. A CI run of commit 31579b9 ran beside it in
its first ten minutes.

What changed since run 09
-------------------------

The RTL, the constraints and the layout scripts are those of release 1.0, and
the layouts came out the same. The routed DEF, netlist and SPEF of both
levels are byte for byte those of run 09. The GDS files differ only in the
dates of their library and structure records (``BGNLIB`` and ``BGNSTR``), and
KLayout's layout comparison finds their cells and shapes identical. The
pictures are byte for byte the committed ones.

The testbench gained settling models of ``ptg_sync`` and of the reset
synchronizer's release (``tb/settle``), which ``make settle`` compiles in
place of the RTL wrappers. A bit whose input changed since the previous edge
is taken at this edge or at the next, chosen per bit from a generator seeded
by ``+settle_seed`` and by the instance's path. The reference model learns
which releases came an edge late and allows the second outcome wherever a
crossing rule has two (specification, Crossings). A new run,
test=reset_overlap, holds the core in reset for one to three cycles near the
end of a long pipe reset, so that a write side clears its count while the
read side may already run. ``make reports`` gained the top's band report.

Settling runs
-------------

Every run passed on the design with every seed (11, 23, 37, 41, 53, 67), and
each took about half of its synchronizer changes an edge late. Run
reset_pipe with seed 11 gave the same log twice. The figures are those of
this run's ``make settle``, and ``make settle VERILATE=verilator`` gave the
same verdicts and the same counts before the release.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict, six seeds
     - Changes taken late, seed 11
   * - reset_pipe
     - BENCH PASS
     - 2,567 of 5,102
   * - reset_overlap
     - BENCH PASS
     - 1,811 of 3,654
   * - reset_core
     - BENCH PASS
     - 325 of 674
   * - reset_axi
     - BENCH PASS
     - 390 of 810
   * - cdc_ratio
     - BENCH PASS
     - 1,134 of 2,218
   * - workload
     - BENCH PASS
     - 1,085 of 2,122

The copy patched with ``tests/cases/settle/peer_reset_last.patch`` failed run
reset_overlap on all six seeds, with 2 to 24 errors. The first error of each
is a record that the read side sent again from the FIFO::

    reset_overlap seed 11: BENCH FAIL, 1811 of 3654 changes taken an edge late
      caught: 10 errors, first: ERROR 4601.721 ns: pipe 2: record with unknown, stale or repeated tag: tag 00000065 ...
    reset_overlap seed 41: BENCH FAIL, 1822 of 3684 changes taken an edge late
      caught: 15 errors, first: ERROR 979.731 ns: pipe 1: record with unknown, stale or repeated tag: tag 00000003 ...

With the design's two-edge synchronizers the same mutant passes run
reset_overlap, which is why the sign-off mutant check, whose bench takes only
the RTL's synchronizers, still draws it as a survivor. ``make settle-fail``
shows the settling checks refusing a run without the models and two seeds
giving different logs.

Failures on the way
-------------------

No settling run failed on the design. The first settling runs of the
release 1.0 bench failed in every test, each on an assumption of the bench
that two edges cross every synchronizer. Each failure, its first error and
the outcome that the specification now allows:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - First error, seed 1
     - Cause
     - Outcome now allowed
   * - ``pipe 3 record mismatch``, ``ts 0015`` seen, ``0016`` expected
     - the pipe reset released at edge 3, so the tick counter started an edge
       later than the model's
     - the model starts the pipe's life at edge 4 when the model of the
       synchronizer reports the late release
   * - ``arready 0 with no read in progress`` at 14.2 ns
     - the same for the AXI reset
     - the same
   * - ``candidate ... must give a record but was dropped``, 16 edges after
       the last record
     - the slot's round trip crosses twice, each crossing an edge late
     - sure acceptance 18 pclk cycles after the previous record (8 + 10r)
   * - ``DISCARDS 5 after a reset 11.5 cycles after the capture, expected 6``
     - the record's count, the pipe's flag and the queue's copy of the reset
       each arrived an edge late
     - every fate that the three lags allow, told apart by the record and
       ``DISCARDS``
   * - ``the reload probe was not captured``
     - the probe met the pipe's first edge out of reset, which came an edge
       later
     - the probe comes one edge later, within a window one pclk cycle wider
   * - ``write after the AXI reset accepted on aclk edge 5 after release,
       expected 4``
     - the AW and W ready register has no reset and toggles while the valids
       wait in reset
     - edge 5 when the release settles late; AXI allows the delay, and the
       item stays open in the README for a later release
   * - ``no reset cut a record on its way to the queue`` (seed 23)
     - the sweep of reset offsets missed the queue's window on every try,
       because the window moved between tries
     - the sweep repeats up to twice while no reset has cut a record

Separately, the simulator's own build of the release 1.0 bench failed run
reset_pipe, which passes in the sign-off command's Verilator build. Its
processes draw from the bench's random source in another order, and the
stimulus left a record of pipe 1 queued behind egress when the run's first
counter check judged it::

    ERROR 1156.827 ns: pipe 1: no record for kept candidate 00000067 (reason 0), and no overflow was expected
    ERROR 1156.827 ns: pipe 1 RECORDS 41, expected 40
    ERROR 1156.827 ns: pipe 1 OVERFLOW_DROPS 0, expected 1
    ERROR 1164.363 ns: pipe 1: record with unknown, stale or repeated tag: tag 00000067 ...

The four streams of that section outrun egress, so the check now waits for
the pipe's pending records. ``make bench``, now in ``make ci``, passes all
thirteen runs in that build.

Verdicts
--------

Both levels passed with the release bars and an empty pending list::

    SIGNOFF PASS ptg_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS towhee_ptg: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    levels      1 of 1 items passed
    goals       3 of 3 items passed
    record      26 of 26 items passed
    make signoff exit 0 after 13512 s

The sign-off mutant check on the release bench (also run alone before the
release, ``--only lock,design,bench,mutants,coverage``) gives 100% / 95% in
the partition and 96.7% / 100% at the top (all / control). The survivors are
the partition's ``u_fifo.peer_reset_last`` stuck at 0, caught by
``make settle`` (review row M-2), and the top's ``u_aclk_gen`` start flag,
proved equal by ``make mutant-proof`` (review row M-1).

Every figure in both levels' sign-off reports equals run 09's, except the
RTL simulation time.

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
   * - hold, functional and shift, SS / TT / FF
     - +21.9 / +10.5 / +2.3 ps (shift +23.2 at SS)
     - +21.5 / +13.1 / +7.3 ps
   * - static IR drop, VDD / VSS
     - 0.31% / 0.34%
     - 0.85% / 0.81%
   * - DRC, deck windows
     - 0 violations, 36 of 126 windows
     - 0 violations, 267 of 1,334 windows
   * - cells synthesized / placed / final
     - 25,408 / 27,583 / 30,184
     - 22,278 / 36,945 / 37,424
   * - power on the workload run, TT
     - 27.27 mW
     - 161.36 mW
   * - line / branch coverage
     - 100% / 100%
     - 99.9% / 99.4%
   * - mutants, all / control
     - 100% / 95%
     - 96.7% / 100%

Own checks, views and reports in the same run
---------------------------------------------

All passed with run 09's figures. The band report of ``make reports`` gives
the figures of the specification's Top outline: standard cells fill 2.8% of
the north band's 23,872.9 um2 of rows and 12.1% of the queue band's
36,488.2 um2, 3,847 nets cross the north band's south edge on M3, M5 and M7
at 12.9%, 9.6% and 10.4% of their tracks, and the band's busiest vertical cut
holds 227 wires (M2 56, M4 77, M6 94).

Not run or open
---------------

Open at release 1.0.1, each also in the README and the integration notes:

* size: 147,277 cells placed and 158,160 final for the block, against the
  customer's estimate of about 117,000;
* the queue and table macros have typical views only and no drawn layout, so
  every figure through them is an estimate;
* the first write after the AXI reset is accepted at edge 5 instead of 4 when
  the reset synchronizer settles late (above);
* DRC ran on the 36 of 126 and 267 of 1,334 windows that this run drew, and
  no further draw was made for this release;
* the port registers' mean insertion lies 42 to 59 ps under the 595 and
  420 ps figures at SS;
* no ATPG pattern set or fault coverage is produced.
