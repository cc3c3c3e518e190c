Run 05: top to GDS and its whole sign-off
=========================================

The top was carried from its detailed placement through the clock trees,
repair in both modes, routing on M1 to M7 under the M8 and M9 mesh, fill, the
ECO stage, a trim of the clock tree delays on the extracted wires, GDS with the
partitions merged, and its views (`make layout-top`), against the routed
partition of run 04. The whole sign-off was then run on it
(``signoff run signoff/towhee_ptg.toml``, run 2 of the flow's own numbering).

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Cells
   * - 3_3 detailed placement
     - -47.8
     - -101.6
     - +4.5
     - 37,116
   * - 4_2 repair after the clock trees
     - +7.7
     - 0
     - +7.5
     - 35,911
   * - 5_1 global route (no overflow)
     - +14.3
     - 0
     - +7.5
     - 37,406
   * - 6_final, extracted, SS / TT / FF
     - +12.5 / +185.2 / +141.7
     - 0
     - +16.6 / +11.7 / +7.4
     - 37,407

Detailed routing ended with 0 violations. A first route-stage setup repair on
the global routes resized 13,800 cells and added 15,100 buffers with no path
failing (51,941 cells at global route), so that stage now repairs setup only
below a margin that the extracted routes recover.

Sign-off timing of this database, from its reports: setup +60.5 ps at SS in
the functional mode (the path from ``s_axil_aresetn`` to its reset
synchronizer's bypass), +194.6 at TT and +268.8 at FF; hold in the
functional mode +34.7, +20.5 and +11.2 ps at SS, TT and FF, and in the shift
mode +38.2, +25.1 and +17.0 ps.

The project's own checks on this database (`make checks`): clock insertion
from the block pins at SS of 518 to 568 ps for cclk and 340 to 388 ps for aclk
(caps 595 and 420 ps), 544 to 578 ps for pclkN into the partitions' registers,
skew 43.3 ps for cclk, 48.0 ps for aclk and 49.6 ps across the hierarchy;
hold buffers 4.16% of standard-cell area (3,300 cells, budget under 10%);
SLVT 4.1% of 37,407 cells.

Flat timing of the top with the four partitions (``make flat-timing``) passes
five of six mode and corner runs. In the functional mode at SS four paths from
``crst_n`` to the partitions' reset synchronizers miss the top's 470 ps reset
bound by up to 187.6 ps when it is taken end to end: the top's wire to the
partition pins alone takes 581 ps, and the top's own sign-off does not time
it, because the path ends at a partition pin that has no arc. The scan shift
simulation (``make scan-shift``) passes all 16 top chains of 2,801 to 2,803
flops.

The sign-off run ended ``SIGNOFF FAIL``, failing equiv, rtl, crossings,
placement, ir, slack, electrical, levels and record. The main lines:

* ``hold/func/SS -0.44095 ns, cap3_data[114] to u_pipe3/cap_data[114]; 2564 of
  18556 endpoints miss``. The pclkN ports reach no register of the top, so
  the capture budget counts from the ideal clock edge while the partitions'
  capture registers sit about 560 ps later.
* ``drop/VDD 5.4781 % (at most 1.5), 38.3 mV at u_pipe3``, the same on VSS.
* ``16 of 4056 macro inputs differ``: the partitions' ``scan_in`` pins, which
  the RTL ties low and the flow stitches, are not listed as inserted.
* ``352 crossings with no [[crossing]] entry``, through renamed register
  copies of the settings qualifier.
* ``check_placement gave no verdict`` on the band fence, and ten ``scan_in``
  ports had no port buffer. The flow now removes the fence after placement
  and keeps the scan input buffers.
* ``levels``: the partition's own run fails; ``record``: no row yet.

The top's LVS and DRC passed. A later run on the changed flow was still running
when this record was written and is not reported here.
