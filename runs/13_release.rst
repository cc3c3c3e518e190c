Run 13: release 1.1
===================

Release 1.1 is commit 4a1b00d, tagged ``v1.1``. This run is its release
run: ``make signoff`` in a clean clone of that commit, with ``build/`` empty,
a HOME that held nothing of the project's, and no environment but ``PATH``,
``HOME``, ``FLOW_HOME`` and ``PDK_ROOT``. It synthesized and laid out both
levels, ran the partition's whole sign-off and then the top's with the
release bars, and beside the top's run the project's own checks,
``make settle``, ``make views``, ``make reports`` and the pictures. It exited
0 after 5,875 s on 15 cores, against 13,512 s for run 10. A sign-off subset
of the development build ran beside it in its first hour and a half.

What changed since run 10
-------------------------

The RTL, the testbench, the constraints and the partition's scripts are
release 1.0.1's. The top was laid out again on release 1.1's outline
(specification, Top outline), with the flow settings that run 12 chose
(trial 10): no north band, a pin strip under the north pins, every unit
unfenced, and design and setup repair at placement in place of the placer's
own repair.

The partition's routed DEF, netlist, SPEF, LEF, Liberty views and latency
files are byte for byte those of run 10, and its sign-off figures equal run
10's. Its GDS differs only in dates, and KLayout's layout comparison finds
it identical. The top's routed DEF, netlist and SPEF are byte for byte those
of run 12's trial 10, built in the development build, its GDS is identical
by the same comparison, and the pictures are the committed ones.

Verdicts
--------

Both levels passed with the release bars and an empty pending list::

    SIGNOFF PASS ptg_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS towhee_ptg: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    levels      1 of 1 items passed
    goals       4 of 4 items passed
    record      26 of 26 items passed
    make signoff exit 0

The top's goals now include the die of at most 108,000 um2 (106,366 um2).
The record took its area, wire length and slack figures from the sign-off
subset of run 12, and kept release 1.0.1's power figure (161.358 mW), which
this run's 161.24 mW meets within 0.1%.

All 36 settling runs of ``make settle`` passed on the design, and the copy
with the ``peer_reset_last`` mutant failed run reset_overlap on every seed.
The project's own checks, the views and the reports passed: four-state
simulation, hold buffers (4.80% at the top), threshold-voltage share (2.5%),
floorplan figures, clock trees at three corners, flat timing in both modes at
three corners, the interfaces with the neighbours' trees (least +16.4 ps, on
``egr_ready`` at SS), the scan shift through every chain, the mutant proof,
the capture ports' hold and the band report.

Top
---

.. list-table::
   :header-rows: 1

   * - Item
     - Run 10
     - Run 13
   * - verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - die
     - 129,128 um2
     - 106,366 um2
   * - cells synthesized / placed / final
     - 22,278 / 36,945 / 37,424
     - 22,278 / 29,706 / 33,885
   * - setup at SS
     - +46.0 ps
     - +48.1 ps
   * - hold, functional and shift, SS / TT / FF
     - +21.5 / +13.1 / +7.3 ps
     - +20.2 / +11.5 / +4.5 ps
   * - capture ports' hold at SS / TT / FF, flat timing
     - +58.1 / +44.2 / +32.7 ps
     - +57.5 / +43.7 / +32.4 ps
   * - static IR drop, VDD / VSS
     - 0.85% / 0.81%
     - 0.85% / 0.75%
   * - DRC, deck windows
     - 0 violations, 267 of 1,334 windows
     - 0 violations, 221 of 1,102 windows
   * - routed wire length
     - 688,126 um
     - 593,689 um
   * - power on the workload run, TT (block)
     - 161.36 mW
     - 161.24 mW
   * - top's own standard cells at TT
     - 8.23 mW
     - 8.10 mW
   * - line / branch coverage
     - 99.9% / 99.4%
     - 99.9% / 99.4%
   * - mutants, all / control
     - 96.7% / 100%
     - 96.7% / 100%

The worst top drop on VDD lies at ``u_pipe3``'s supply pins and on VSS at an
output port buffer under the north pins.

The top's worst setup paths at SS, read in a timing session on the routed
top with its functional constraints and extracted parasitics (the session of
``make capture-hold`` with setup reports added, not part of ``make
reports``), against the same session on run 10's top:

.. list-table::
   :header-rows: 1

   * - Path group (endpoints)
     - Run 10
     - Run 13
   * - token loop (``u_arbiter.tokens``, 96)
     - +38.8 ps
     - +72.1 ps
   * - queue read data into the beat registers (``u_queue*.beat_data``, 1,024)
     - +159.2 ps
     - +389.5 ps
   * - egress beat (``u_assembly.egr_data``, 256)
     - +108.3 ps
     - +91.8 ps
   * - AXI read multiplexer (``u_axil.s_axil_rdata``, 32)
     - +69.5 ps
     - +53.5 ps

The AXI read multiplexer is now the top's worst path, from the status pins
of ``u_pipe0`` at the west end of the die to the read data registers in the
gap between queue pairs 1 and 2.

Not checked here
----------------

The development build's subset of the top's sign-off (run 12) counted no
partition power, so its power and IR drop were not used. DRC ran on the
221 windows that the command drew, not on the whole die. The macros' figures
rest on their typical-only views and are estimates.
