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
82% of their area) and those of pipes 0 and 3 near the AXI logic (31% and
0%). No unit is fenced.

Trial 8, band report and capture hold
-------------------------------------

Trial 8 was routed (detailed route with no violation) and its band report
read on the routed top.

.. list-table::
   :header-rows: 1

   * - Region
     - Row area (um2)
     - Standard cells
     - Utilization
   * - pin strip
     - 2,407.7
     - 691
     - 3.6%
   * - queue band
     - 36,488.2
     - 30,882
     - 13.2%
   * - gap between queue pairs 1 and 2
     - 5,519.3
     - 16,587
     - 48.7%
   * - strip under the partitions
     - 613.3
     - 12
     - 0.3%

At the vertical cut over ``u_queue1.u_ram_lo`` (x = 244.2 um) 897 routed
wires use 48.5% of the 1,850 horizontal tracks that the macro leaves on M2,
M4 and M6. The busiest cut of the queue band (x = 282.9 um, in the gap) holds
2,000 wires on 34.6% of its tracks. The 396 north port buffers stand 12.3 um
from their pins on average and at most 105.6 um (80 of them reach the pin
through a repair buffer).

The capture ports' hold at FF is +17.1 ps on the extracted routed top
(+17.5 ps estimated at placement), +20.5 ps at TT and +28.0 ps at SS. In
run 10 it was +30.6 ps with the port buffers.

The flow takes trial 8's settings.
