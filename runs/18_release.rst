Run 18: release 1.2
===================

Release 1.2 is the commit tagged ``v1.2``. This run is its release run:
``make signoff`` in a clean clone of commit 7333b42, with ``build/`` empty,
a HOME that held nothing of the project's, and no environment but ``PATH``,
``HOME``, ``FLOW_HOME`` and ``PDK_ROOT``. It synthesized and laid out both
levels, ran the partition's whole sign-off at both grades side by side, then
the top's at both grades one after the other with the release bars, and
beside the top's runs the project's own checks with flat timing and the
interface clocks at both grades, ``make scan-shift``, ``make mutant-proof``,
``make settle``, ``make views``, ``make reports`` and the pictures. It
exited 0 after 4,491 s on 15 cores. The tagged commit adds to the commit
that ran this record only the README's figures, this record, the run table's
row, the integration notes, the review table's covering runs and the
pictures of this run.

What changed since run 16
-------------------------

The RTL, the testbench, the constraints, the outline, the macros, the pins,
the scan chains and the partition's layout are run 16's. The top's flow has
run 17's three changes (``runs/17_top_cells_power.rst``): the setup repair's
spare buffers taken out again at placement, a shift-mode ECO on the routed
layout (stage ``6_2_shift``) and power recovery (stage ``6_3_power``).

The routed databases, DEFs and netlists of both levels in this run are byte
for byte those of the development build of run 17 (``cmp``); the GDS files
differ in their date records. The record rows of ``runs/signoff.csv`` were
written by sign-off runs of their own (``--record``) on those layouts, each
top run with the partition's run of its grade (run 17).

Verdicts
--------

::

    SIGNOFF PASS ptg_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ptg_pipe_1125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS towhee_ptg: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS towhee_ptg_1125: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    record      25 of 25 items passed (each partition), 26 of 26 (each top)
    goals       2 of 2 (each partition), 4 of 4 (towhee_ptg), 3 of 3 (towhee_ptg_1125)

Every one of the project's checks in the same ``make signoff`` passed at
both grades: flat timing in both modes at SS, TT and FF, the interfaces with
the neighbours' trees at SS, TT and FF, the clock report at three corners,
hold buffers, SLVT share, floorplan figures, four-state simulation, the scan
shift through all 4 partition chains and all 16 top chains, the mutant
proof, all 36 settling runs of ``make settle`` on the design (the copy with
the ``peer_reset_last`` mutant failed run reset_overlap on every seed, as it
must), the views, the reports (path groups, capture hold, bands with the
port-buffer distances, added cells) and the pictures.

Top
---

.. list-table::
   :header-rows: 1

   * - Item
     - Run 16 at 1.0625 / 1.125 GHz
     - Run 18 at 1.0625 GHz
     - Run 18 at 1.125 GHz
   * - verdict
     - SIGNOFF PASS, 30 checks (1.0625 GHz from a second run)
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - setup at SS, sign-off
     - +20.7 / +20.7 ps
     - +38.6 ps (status path)
     - +21.6 ps (``u_pipe2/rec_valid`` into ``u_queue2``)
   * - hold at SS / TT / FF, both modes, sign-off
     - +7.9 ps worst (FF, shift)
     - +28.5 / +16.6 / +6.7 ps
     - the same
   * - capture ports' hold at SS / TT / FF, sign-off
     - not taken
     - functional +75.3 / +55.4 / +42.9 ps, shift +43.9 / +24.4 / +9.7 ps
     - the same
   * - flat timing, setup at SS; hold at FF, functional / shift
     - +66.3 / +25.8 ps; +7.2 / +12.1 ps
     - +60.6 ps; +7.2 / +7.8 ps
     - +22.2 ps; the same
   * - capture ports' hold SS / TT / FF, flat timing
     - +52.9 / +42.5 / +32.4 ps
     - +78.2 / +59.1 / +44.2 ps
     - the same
   * - ``egr_ready`` / AXI inputs with the neighbours' trees, SS
     - +94.5 / +209.4 ps; +41.5 / +103.4 ps
     - +79.1 / +178.4 ps
     - +26.1 / +72.4 ps
   * - insertion, worst; skew ``cclk``, SS
     - 578.1 ps (``pclk1``); 43.1 ps
     - 578.1 ps (``pclk1``, cap 595); 55.1 ps
     - the same
   * - static IR drop, VDD / VSS
     - 0.96% / 1.02% worst rail
     - 0.85% / 0.84%
     - 0.90% / 0.89%
   * - DRC, deck windows
     - 0 violations, 221 of 1,102 windows
     - 0 violations, 221 of 1,102 windows
     - 0 violations, 221 of 1,102 windows
   * - cells synthesized / placed / final
     - 22,109 / 30,259 / 33,942
     - 22,109 / 28,544 / 32,716
     - the same layout
   * - hold buffers; SLVT
     - 4.69%; 4.1%
     - 3.73%; 0.7%
     - the same
   * - routed wire length
     - 601,960 um
     - 600,972 um
     - 600,972 um
   * - power on the workload run, TT (block)
     - 161.37 / 170.94 mW
     - 161.35 mW
     - 170.92 mW
   * - top's own standard cells at TT
     - 8.233 / 8.72 mW (missed)
     - 8.208 mW (limit 8.23 mW)
     - 8.696 mW (limit 8.71 mW)

Partition
---------

The partition's figures are run 16's: SIGNOFF PASS with 29 checks at both
grades, setup +89.0 / +36.0 ps, hold +2.3 ps at FF, IR 0.34% / 0.36% worst
rail, power 27.27 / 28.90 mW, table read +611.7 / +558.7 ps (path groups).

Not checked here
----------------

DRC ran on the 221 windows that the command drew, not on the whole die. The
macros' figures rest on their typical-only views and are estimates. The
sign-off bench keeps the ``peer_reset_last`` mutant as a survivor within its
bar; ``make settle`` catches it.
