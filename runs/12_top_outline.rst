Run 12: the top on release 1.1's outline, placement trials
===========================================================

The top was placed on the outline of release 1.1 (specification, Top
outline): a core of 567.864 um by 184.44 um without the north band, the
partitions at y = 4.32 um over a 3.24 um strip, and a 4.32 um pin strip under
the north pins. The die is 570.024 um by 186.60 um (106,366 um2). The capture
ports lost their port buffers in every trial, because each feeds one
partition pin. The partition's views are release 1.0.1's: each trial
rebuilt the partition, and its DEF, netlist, SPEF, LEF and Liberty views came
out byte for byte those of run 10.

Each trial was judged at placement, and the promising ones at global route,
on the cells added by step (``make added-cells``), setup at SS, the capture
ports' hold at FF (``make capture-hold``), and the band report.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Placement's repair
     - Placed cells
     - WNS placed (ps)
     - After the tree's repair
     - Global route
   * - 1
     - the placer's own, as in release 1.0.1
     - 33,039
     - -11.3
     - 32,117 cells, +38.0 ps
     - 33,417 cells, -20.5 ps
   * - 2
     - as 1, area priced lower against period
     - 33,878
     - -234.5
     -
     -
   * - 3
     - as 1, spare slack given back for area
     - 33,707 (global placement)
     - +8.7
     -
     -
   * - 4
     - as 1, wires estimated at the routed top's mean resistance
     - 34,622
     - 0.0
     -
     -
   * - 5
     - as 4 and 3
     - 35,094
     - 0.0
     -
     -
   * - 6
     - as 1, then setup repair
     - 32,116
     - 0.0
     - 31,670 cells, +16.3 ps
     - 33,037 cells, -10.5 ps
   * - 7
     - none kept, design repair only
     - 28,221 (global placement)
     - -546.3
     -
     -
   * - 8
     - none kept, design repair and setup repair
     - 28,107
     - +41.0 (global placement)
     - 29,694 cells, +23.1 ps
     - 31,585 cells, +41.6 ps
   * - 9
     - as 8, with each pipe's settings registers held above its partition
     - 37,596 (global placement)
     - -350.7
     - detailed placement failed (DPL-0036)
     -
   * - 10
     - as 8, capture port buffers back
     - 29,706
     - 0.0
     - 32,309 cells, +12.0 ps
     - 33,883 cells, -0.3 ps
   * - 11
     - as 10, placement density 0.65
     - 30,675
     - -13.8
     - 31,496 cells, +32.1 ps
     - 33,319 cells, +62.4 ps
   * - 12
     - as 10, placement density 0.8
     - 30,715
     - 0.0
     - 31,470 cells, +11.2 ps
     - 33,196 cells, +5.0 ps

Trial 4 took its wire figure from run 10's routed top, whose signal wires
average 22.4 ohm/um over all layers against the platform's 32.3. The placer's
repair then spent more, not less, because the estimate brought the clock
within its reach.

The placer's own repair added 8,561 buffers in trial 1. Of these, setup
repair after the tree took out 3,512 and kept the slack, so about 40% never
paid for themselves. Design repair alone (trial 7) needs 5,519 buffers on
1,825 nets for slew and wire length, and setup repair at placement then takes
out 2,570 and puts in 2,333 where they pay, and resizes 17,998 cells.
Trial 8 takes this order. It places 28,107 cells and reaches global route
with +41.6 ps, where trial 1 had -20.5 ps.

Trial 9 shows that a fence for each pipe's settings registers costs more than
it saves. The registers are written from the AXI write data and read back
through the read multiplexer, so held above partitions 0 and 3 they stretch
the AXI paths across half the die. The worst path ran from ``u_pipe1`` to
``u_axil.s_axil_rdata[27]`` at -168.1 ps, setup repair added 17,219 buffers
without closing, and detailed placement failed. Without the fence, the
placer puts the registers of pipes 1 and 2 over their partitions (96% and
82% of their area in trial 8) and those of pipes 0 and 3 near the AXI logic
(31% and 0%). No unit is fenced.

Sign-off of trial 8
-------------------

Trial 8 was routed with no violation (+59.8 ps setup at SS, +10.5 ps hold
at FF), and the top's sign-off was run on it for placement, electrical,
slack, routing and clocks. It failed two items that the capture port buffers
had covered:

.. code-block:: text

   fail port_buffers: 2564 ports meet logic with no buffer or pad between:
     cap0_data[0], cap0_data[100], cap0_data[101], ... and 2559 more
   fail hold/shift/FF: -0.012562 ns (at least 0), cap3_data[207] to
     u_pipe3/cap_data[207]; 2348 of 11187 endpoints miss

Sign-off wants a buffer or pad at each port that switches, and it cannot see
the partition's own input buffer behind its pin. In the shift mode the
capture bits launch from the tester's mean clock, not from a copy of the
pipe's tree, and the partition's view asks 251 ps of hold at FF, which the
port buffer's 13 to 20 ps had covered. The capture port buffers went back
(trials 10 to 12). They fit the 3.24 um strip under the partitions at 24.7%,
so the outline stays.

Trial 10 places 29,706 cells, under the 30,000 of the specification, and
reached global route at -0.3 ps on the AXI read path from ``u_pipe0`` to
``u_axil.s_axil_rdata[23]``. Routed and extracted it ends at +45.4 ps, with
33,885 cells. Denser placement (trials 11 and 12) shortened the wires but
placed about 1,000 cells more. The flow takes trial 10's settings.

Trial 10, band report and capture hold
--------------------------------------

Trial 10 was routed with no violation and its band report read on the
routed top.

.. list-table::
   :header-rows: 1

   * - Region
     - Row area (um2)
     - Standard cells
     - Utilization
   * - pin strip
     - 2,407.7
     - 1,325
     - 6.9%
   * - queue band
     - 36,488.2
     - 29,982
     - 12.8%
   * - gap between queue pairs 1 and 2
     - 5,519.3
     - 16,257
     - 48.5%
   * - strip under the partitions
     - 613.3
     - 2,578
     - 24.7%

At the vertical cut over ``u_queue1.u_ram_lo`` (x = 244.2 um) 888 routed
wires use 48.0% of the 1,850 horizontal tracks that the macro leaves on M2,
M4 and M6. The busiest cut of the queue band (x = 283.4 um, in the gap) holds
2,026 wires on 35.1% of its tracks. Global routing had no overflow, with the
tightest spot at 122% beside ``u_queue1.u_ram_lo``. The 392 north port
buffers stand 11.8 um from their pins on average and at most 87.2 um (62 of
them reach the pin through a repair buffer), the 2,568 in the strip under the
partitions 1.6 um.

The capture ports' hold on the extracted routed top, timed from the launch
clocks as in the top's sign-off, is +30.4 ps at FF, +39.3 ps at TT and
+53.8 ps at SS (``make capture-hold``). Trial 8, without the port buffers,
had +17.1 ps at FF, and run 10 +30.6 ps.

.. list-table:: Trial 10 against run 10, the top
   :header-rows: 1

   * - Figure
     - Run 10
     - Trial 10
   * - die (um2)
     - 129,128
     - 106,366
   * - core height (um)
     - 224.37
     - 184.44
   * - cells synthesized, placed, final
     - 22,278, 36,945, 37,424
     - 22,278, 29,706, 33,885
   * - hold buffers
     - 3,807
     - 3,643
   * - routed wire length (um)
     - 688,126
     - 593,689
   * - sign-off's setup at SS and hold at FF (ps)
     - +46.0, +7.3
     - +48.1, +4.5
   * - top's own standard-cell power at TT, workload (mW)
     - 8.23
     - 8.10

The sign-off run of trial 10 for placement, power, electrical, slack and
routing passed and renewed the record's area, wire length and slack
figures. The power total there counts no partition power, because no
sign-off report of the partition lay in that build, so the record keeps
release 1.0.1's power figure.

.. image:: towhee_ptg_floorplan.png
   :width: 900

Trial 10's top as routed, drawn by ``make floorplan-picture``: the top's
logic gathers between the queue pairs of pipes 1 and 2, the queue logic
stands between and beside each pair, and the dashed strip along the north
edge is the pin strip.
