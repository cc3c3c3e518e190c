Run 03: top placement
=====================

The top was placed against the placed partition's abstract and timing views
(`make place-top`). Four runs decided the floorplan.

.. list-table::
   :header-rows: 1

   * - Change
     - WNS at 3_3 (ps)
     - TNS (ps)
     - Cells
   * - first top floorplan
     - -158.8
     - -238.4
     - 37,118
   * - lockup latch beside the partition's scan pin
     - -151.4
     - -1,223
     - 36,876
   * - crst_n, cclk and aclk_phase at the middle of the north edge
     - -17.2
     - -36.3
     - 36,976
   * - later top netlist (egress and AXI changes)
     - 0.0
     - 0
     - 37,310

The lockup latch ahead of each partition chain first stood beside the last top
flop of its segment, and its wire crossed the functional path (-159 ps). It
now stands beside the partition's scan pin. The synchronized core reset then
spread 450 um in one cycle (-242 ps with the north band) and was fixed by
moving ``crst_n`` and ``cclk`` to the middle of the north edge. The queue
macro pairs are shifted 36, 12, -12 and -36 um towards the centre, still
above their partitions, because the assembly reads all four queues in one
cycle. Holding the arbiter and assembly in the north band cost 100 to 300 ps
on the four-queue multiplexer, so they sit between queue columns 1 and 2.

In the last run the 0 ps endpoint is a lockup latch borrowing time. The worst
register path is the AXI read multiplexer (``s_axil_araddr`` to
``u_axil.s_axil_rdata``) at +17 ps. The top is 570.0 x 226.5 um against the
plan's 540 x 220 um, because the partitions are larger. Utilization, counting
partitions and macros, is 48%. The partition views rest on estimated wires
and typical-only macro models, so these figures are estimates.
