Run 19: release 1.2.1
=====================

Release 1.2.1 is the commit tagged ``v1.2.1``. This run is its release run:
``make signoff`` in a clean clone of commit 0411240, with ``build/`` empty,
a HOME that held nothing of the project's, and no environment but ``PATH``,
``HOME``, ``FLOW_HOME`` and ``PDK_ROOT``. It synthesized and laid out both
levels, ran the partition's whole sign-off at both grades side by side, then
the top's at both grades one after the other with the release bars, and
beside the top's runs the project's own checks with flat timing and the
interface clocks at both grades, ``make scan-shift``, ``make mutant-proof``,
``make settle``, ``make views``, ``make reports`` and the pictures.
It ran on a machine that held no earlier build, and exited 2 after
10,085 s (168 minutes; synthesis and layout of both levels took about 16 of
them), because ``make reports`` failed on the placed top (below). Every
other target passed. The tagged commit adds to 0411240 only the README's
figures, this record, the run table's row, the integration notes' and the
specification's figures and the pictures of this run.

The record rows of ``runs/signoff.csv`` were written by sign-off runs of
their own (``--record``) on the development build of a775f43, on an earlier
machine. Every recorded figure of this run's four reports equals its row in
``runs/signoff.csv`` to the file's rounding, cell counts, wire lengths and
slacks included, so this run laid out the same databases.
Commits 0bf3576 and 7d8e71c then rewrote one exception of the constraints
(below) without changing the layout or the paths it covers, and runs with
``--only exceptions --record`` renewed the top's exception figures
(0411240).

What changed since run 18
-------------------------

Three faults of release 1.2 at its resets were mended in the RTL, and one
timing exception narrowed:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Fault
     - Cause
     - Mend
   * - a report after an AXI reset left with the reset template
     - The arbiter's copy of ``CTRL.enable`` and the assembly's copies of the
       template load at one edge, and the header is taken one edge after the
       grant.
     - no grant at an edge at which the copy of the enable loads 0
       (``u_enable_clearing``, a kit cell so that the constraints can name
       its input)
   * - ``aclk`` lost an edge when ``crst_n`` fell just after
       ``s_axil_aresetn`` rose
     - The divider's hold compared the core reset, asserted at once, with
       the AXI reset's synchronized copy, released two or three edges late.
     - hold only once both synchronized resets have been low at four
       consecutive edges
   * - a counter read that met a pipe reset could be torn
     - The pipe reset cleared the snapshot while the top could still take it.
     - snapshot without reset, its gate enabled only by a snapshot while the
       registered reset flag is low
   * - the ``aclk`` to ``cclk`` hold exception covered the whole clock pair,
       with an assertion that could not fail
     - ``-from aclk -to cclk``, and ``cfg_load`` compared with
       ``aclk_phase``, which come from one register
     - the exception limited to the settings copies behind the two
       ``cfg_load`` gates and to ``u_enable_clearing``'s enable input;
       assertions on both gates' enables and that cell's output

Each fault has a run that fails on release 1.2's RTL and passes now, in
``make bench`` and on six seeds of ``make settle``:

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.2 (7739f64)
     - Release 1.2.1
   * - test=axi_reset_grant, 40 AXI resets under back-to-back reports
     - BENCH FAIL, 15 errors: reports granted at the second or third
       ``cclk`` edge after the fall with all template bytes 0
     - BENCH PASS, 895 reports, 5 granted at the first ``aclk`` edge after a
       fall, none later
   * - test=reset_handover, 256 handovers of 0.06 to 1.30 ``cclk`` cycles
     - BENCH FAIL: ``aclk_phase held 0 for two cclk cycles`` at every
       handover tried
     - BENCH PASS; last ``aclk`` edge at most 7 ``cclk`` edges after both
       resets are low, first edge at most 5 after a release (``make settle``)
   * - test=status_reset, unit testbench, snapshot bit i delayed 300 + 35 i ps
     - BENCH FAIL, 38 torn reads (``fffffe00``, ``ff800000``)
     - BENCH PASS, 254 reads of the count, 228 of 0, none torn

``make assertions-fail`` breaks each of the three assertions behind the
narrowed exception in a copy of the RTL (a settings gate enabled by
``aclk_phase`` in the arbiter and in the assembly, and ``cfg_load || aclk_phase``
on the cell's input), and the testbench fails on each with the assertion.

The layout changed in two places. The partition, laid out at 941 ps as in
earlier releases, met 941 ps on the new RTL but missed 888 ps in sign-off by
1.9 ps (``u_capture.c0_data[521]`` to ``c1_latency[23]``), and a hold buffer
(``HB1xp67``) drove three pins of two macros at 440 ps of slew against
320 ps. It is now laid out at 888 ps, like the top, and its flow ends at
+19.7 ps with no slew fault. At the top, the tree stage stopped on the new
partition at 616.7 ps against its cap of 610 ps: the trunk's delay was
placed at the tree's root and drove the wire down to the trunk's repeater,
in steps of 57 ps, wider than the 51 ps window. It now sits beside the
repeater, and one ``BUFx2`` took the partitions from 559.5 to 588.5 ps.

The sign-off exceptions check of the development runs found no path for the
multicycle hold through ``u_enable_clearing``, written as ``-from aclk
-through A2``, although the timer applied it (``u_arbiter.grant[3]`` held
against the earlier ``cclk`` edge, +960 ps). Adding ``-to cclk`` (0bf3576)
did not help. In the audit's own session the query ``-from aclk -through
A2 -to cclk`` finds no endpoint while ``-through A2 -to cclk`` finds 125,
so the exception is now written in that form (7d8e71c). A2's only driver is
the ``aclk`` register ``CTRL.enable``, so it covers the same paths.

Verdicts
--------

::

  SIGNOFF PASS ptg_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ptg_pipe_1125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS towhee_ptg: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS towhee_ptg_1125: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Project checks in the same run: ``make checks``, ``make flat-timing`` and
``make interface-clocks`` at both grades, ``make scan-shift`` (4 of 4 and
16 of 16 chains), ``make mutant-proof``, ``make settle``, ``make views``
(with its readback) and the pictures passed. ``make reports`` failed::

  report_tables: FAIL placed layout north port buffer 20.11 um from its pin, over the limit of 20 um

The buffer is ``output2763``, on ``egr_data[216]``, 19.6 um under its pin
and 0.5 um beside it in ``3_3_detail_place``. The placement stage moves a
port buffer to its pin only when it lies more than 20 um away before
legalization; this one lay within that reach, and legalization moved it
out of it. After the tree's repair it stands within the reach again: the
routed top's north port buffers lie 3.05 um from their pins on average and
19.41 um at most. The mend (a move with a margin for legalization, or the
check repeated after it) changes the top's layout, and is not in this
release.

Top
---

.. list-table::
   :header-rows: 1

   * - Item
     - Run 18 at 1.0625 / 1.125 GHz
     - Run 19 at 1.0625 GHz
     - Run 19 at 1.125 GHz
   * - setup at SS, sign-off
     - +38.6 / +21.6 ps
     - +39.3 ps
     - +14.1 ps
   * - hold at SS / TT / FF, both modes, sign-off
     - +28.5 / +16.6 / +6.7 ps
     - +24.6 / +16.1 / +7.9 ps (FF shift; FF functional +10.3 ps)
     - the same
   * - capture ports' hold at SS / TT / FF, sign-off
     - functional +75.3 / +55.4 / +42.9 ps, shift +43.9 / +24.4 / +9.7 ps
     - functional +79.1 / +62.1 / +46.8 ps, shift +34.0 / +18.5 / +7.9 ps
     - the same
   * - flat timing, setup at SS; hold at FF, functional / shift
     - +60.6 / +22.2 ps; +7.2 / +7.8 ps
     - +59.6 ps; +7.7 / +12.9 ps
     - +19.8 ps; +7.7 / +12.9 ps
   * - ``egr_ready`` / AXI inputs with the neighbours' trees, SS
     - +79.1 / +178.4 ps; +26.1 / +72.4 ps
     - +74.1 / +155.2 ps
     - +21.1 / +49.2 ps
   * - insertion, worst; skew ``cclk``, SS
     - 578.1 ps (``pclk1``, cap 595); 55.1 ps
     - 588.5 ps (``pclk0``, cap 595); 50.9 ps
     - the same
   * - static IR drop, worst rail
     - 0.85% / 0.90%
     - 0.86%
     - 0.91%
   * - DRC, deck windows
     - 0 violations, 221 of 1,102 windows
     - 0 violations, 221 of 1,102 windows
     - 0 violations, 221 of 1,102 windows
   * - cells synthesized / placed / final
     - 22,109 / 28,544 / 32,716
     - 22,391 / 28,699 / 33,710
     - the same layout
   * - hold buffers; SLVT
     - 3.73%; 0.7%
     - 4.50%; 1.0%
     - the same
   * - routed wire length
     - 600,972 um
     - 595,576 um
     - 595,576 um
   * - power on the workload run, TT (block)
     - 161.35 / 170.92 mW
     - 162.81 mW
     - 172.47 mW
   * - top's own standard cells at TT
     - 8.208 / 8.696 mW
     - 8.188 mW (limit 8.23 mW)
     - 8.676 mW (limit 8.71 mW)

Partition
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Run 18 at 1.0625 / 1.125 GHz
     - Run 19 at 1.0625 / 1.125 GHz
   * - verdict
     - SIGNOFF PASS, 29 checks each
     - SIGNOFF PASS, 29 checks each
   * - setup at SS
     - +89.0 / +36.0 ps
     - +80.1 / +27.1 ps
   * - hold at SS / TT / FF, both modes
     - +21.9 / +10.5 / +2.3 ps
     - +17.0 / +11.1 / +7.5 ps
   * - static IR drop, worst rail
     - 0.34% / 0.36%
     - 0.33% / 0.35%
   * - power on the workload run, TT
     - 27.27 / 28.90 mW
     - 27.64 / 29.29 mW
   * - cells synthesized / placed / final
     - 25,408 / 27,583 / 30,184
     - 25,649 / 27,849 / 30,965
   * - hold buffers; SLVT
     - 2.73%; 1.0%
     - 3.13%; 1.1%
   * - routed wire length
     - 184,759 um
     - 186,820 um

Trials that did not stand
-------------------------

* The first mend of the snapshot gated it with ``snapshot && pipe_rst_n``.
  Its layout passed the partition's timing at both grades, but the
  synchronizer's output is asserted asynchronously, so a reset close to a
  snapshot edge could clip that edge and leave a mixed snapshot, which no
  reset clears. The gate now takes the registered reset flag.
* The partition at 941 ps and the trunk's delay at the tree's root, above.

Not checked here
----------------

The interface clocks' least margin is +16.4 ps, the AXI outputs' hold at FF
with the neighbour's tree at its figure, at both grades; the least setup
margin is ``egr_ready``'s +21.1 ps at 1.125 GHz.

DRC ran on the 221 windows that the command drew at the top and 36 of 126 in
the partition, not on the whole die. The macros' figures rest on their
typical-only views and are estimates. The status crossing's testbench makes
``aclk`` directly rather than through ``ptg_aclk_gen``, and gives
``sts_req`` and ``sts_ack`` no wire delay. Under ``make settle`` the
measured stop and restart of ``aclk`` equal the stated bounds of seven and
five edges, with no margin. The sign-off bench keeps the ``peer_reset_last``
mutant as a survivor within its bar; ``make settle`` catches it.
