Run 20: release 1.2.2
=====================

Release 1.2.2 is the commit tagged ``v1.2.2``. This run is its release run:
``make signoff`` in a clean clone of commit f537aee, with ``build/`` empty,
a HOME that held nothing of the project's, and no environment but ``PATH``,
``HOME``, ``FLOW_HOME`` and ``PDK_ROOT``. It synthesized and laid out both
levels, ran the partition's whole sign-off at both grades side by side, then
the top's at both grades one after the other with the release bars, and
beside the top's runs the project's own checks with flat timing and the
interface clocks at both grades, ``make scan-shift``, ``make mutant-proof``,
``make settle``, ``make views``, ``make reports`` and the pictures. It
exited 0 after 5,225 s (87 minutes). The tagged commit adds to f537aee only
the README's figures, this record, the run table's row and the pictures of
this run.

Both levels' ``final.def`` files are byte for byte those of the
development build of ee02618 on the same machine, on which the record rows
were written: the partition's by whole sign-off runs with ``--record``, the
top's by runs with ``--only placement,routing,power,slack,constrained,exceptions
--record``. Every recorded figure of this run's four reports equals its row
in ``runs/signoff.csv``.

The clone lay outside the folder that holds the specification's locked
limits, so the lock check found nothing to compare and is N/A in all four
verdicts. In the development checkout, on the same locked files,
``signoff lock`` gave LOCK PASS (12 of 12 files) and runs with ``--only
lock`` passed for all four configurations.

What changed since run 19
-------------------------

* The top's placement stage measures every port buffer again after
  legalization, moves again those beyond 20 um of their pins and legalizes
  again, up to three rounds, and fails if one is still beyond
  (``place_port_buffers``, ``flow/common/floorplan_procs.tcl``). At
  ``3_3_detail_place`` 131 buffers were moved and one
  (``egr_data[216]``'s, left at 20.11 um in run 19) was moved again; after
  the repair none was beyond. The top has 28,699 placed and 33,708 routed
  cells (33,710 in run 19).
* A trial that first moved the buffers to within 18 um (dc003ab) moved four
  more buffers; the tree, repair and hold stages after it then diverged and
  added 418 cells, most of them hold buffers (5.19% of the top's cell area,
  against 4.50%). Its whole sign-off runs with ``--record`` passed (setup
  +54.5 / +32.9 ps), but the top's own standard cells took 8.271 /
  8.764 mW at TT against limits of 8.23 / 8.71 mW, so it was replaced by the
  mend above before this run.
* Run test=single_pipe also drains each queue alone from a full bucket with
  distinct odd RATE and distinct DEPTH settings on all four queues (review
  row M-3). The sign-off bench ran it in all four configurations.

Verdicts
--------

::

  SIGNOFF PASS ptg_pipe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ptg_pipe_1125: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS towhee_ptg: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF PASS towhee_ptg_1125: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Project checks in the same run, all passed: ``make checks``, ``make
flat-timing`` and ``make interface-clocks`` at both grades, ``make
scan-shift``, ``make mutant-proof``, ``make settle``, ``make views``,
``make reports`` and the pictures. From ``make reports``::

  report_tables: PASS band utilization: final layout gap 48.2% and queue band 12.9%, 893 wires over u_queue1.u_ram_lo; placed layout gap 46.3% and queue band 12.0%, 1,079 nets over u_queue1.u_ram_lo
  Final layout: north 397 port buffers, mean 3.06 um, max 19.41 um; south 2,568, mean 1.58 um, max 2.32 um (limit 20 um)
  Placed layout: north 397 port buffers, mean 3.04 um, max 19.41 um; south 2,568, mean 1.56 um, max 2.34 um (limit 20 um)

Top
---

.. list-table::
   :header-rows: 1

   * - Item
     - Run 19 at 1.0625 / 1.125 GHz
     - Run 20 at 1.0625 / 1.125 GHz
   * - setup at SS, sign-off
     - +39.3 / +14.1 ps
     - +29.8 ps (``u_pipe0/sts_overflow_drops[12]`` to ``s_axil_rdata[12]``) / +22.0 ps
   * - hold at SS / TT / FF, sign-off
     - +24.6 / +16.1 / +7.9 ps
     - +23.4 / +15.9 / +7.3 ps (FF shift, ``cap0_data[344]``; FF functional +9.9 ps)
   * - capture ports' hold at SS / TT / FF, functional, ``make capture-hold`` on the routed top
     - +79.1 / +62.1 / +46.8 ps
     - +78.3 / +61.6 / +46.5 ps
   * - flat timing, setup at SS; hold at FF, functional / shift
     - +59.6 / +19.8 ps; +7.7 / +12.9 ps
     - +60.6 / +19.8 ps; +7.7 / +12.9 ps
   * - ``egr_ready`` / AXI inputs with the neighbours' trees, SS
     - +74.1 / +155.2 ps; +21.1 / +49.2 ps
     - +74.0 / +154.4 ps; +21.0 / +48.4 ps
   * - least interface hold with the neighbours' trees (AXI outputs, FF)
     - +16.4 ps
     - +16.7 ps
   * - insertion, worst; skew ``cclk``, SS
     - 588.5 ps (``pclk0``, cap 595); 50.9 ps
     - 588.5 ps (``pclk0``, cap 595); 50.9 ps
   * - static IR drop, worst rail
     - 0.86% / 0.91%
     - 0.86% / 0.91%
   * - DRC, deck windows
     - 0 violations, 221 of 1,102 windows
     - 0 violations, 221 of 1,102 windows
   * - cells synthesized / placed / final
     - 22,391 / 28,699 / 33,710
     - 22,391 / 28,699 / 33,708
   * - hold buffers; SLVT
     - 4.50%; 1.0%
     - 4.50% (3,503 cells); 1.0%
   * - routed wire length
     - 595,576 um
     - 595,166 um
   * - power on the workload run, TT (block)
     - 162.81 / 172.47 mW
     - 162.81 / 172.47 mW
   * - top's own standard cells at TT
     - 8.188 / 8.676 mW
     - 8.188 / 8.676 mW (limits 8.23 / 8.71 mW)

The partition's layout and figures are run 19's: setup +80.1 / +27.1 ps,
hold +17.0 / +11.1 / +7.5 ps, 27.64 / 29.29 mW, IR 0.33 / 0.35%, 30,965
cells.

Not checked here
----------------

The capture ports' hold in the shift mode at SS and TT was not taken out
of the sign-off reports in this run; the worst shift hold of the top, at
FF, is a capture port (+7.3 ps). DRC ran on the 221 windows that the
command drew at the top and 36 of 126 in the partition, not on the whole
die. The macros' figures rest on their typical-only views and are
estimates. The margins named as thin in run 19 remain: the top's setup at
1.125 GHz (+22.0 ps), ``pclk0``'s insertion (588.5 against 595 ps), the
shift hold at FF (+7.3 ps), and the measured ``aclk`` stop and restart
equal to the stated bounds.
