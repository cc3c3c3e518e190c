Run 11: cells that release 1.0.1's top adds after synthesis
============================================================

Release 1.0.1's top synthesizes to 22,278 cells and places at 36,945
(run 10). This run counts where the 14,667 placed cells and the later ones
come from, on run 10's own stage databases, with ``make added-cells``
(``scripts/added_cells.tcl`` lists each stage's cells, ``scripts/added_cells.py``
compares the stages). A cell that synthesis did not make is traced through the
other added cells to the net's source and sinks, and its net group is named
from what lies at the two ends. The step's reason comes from the name that the
step gives its cells. The placer's own repair names all of its buffers alike,
so for those the table gives the net groups only.

Cells by stage
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Added
     - Removed
     - Area (um2)
   * - synthesized (scan swap)
     - 22,278
     -
     -
     - 4,016.4
   * - global placement and its repair
     - 36,763
     - 14,524
     - 39
     - 5,206.9
   * - detailed placement, scan chains (Placed)
     - 36,945
     - 228
     - 46
     - 5,225.1
   * - clock tree
     - 37,474
     - 588
     - 59
     - 5,357.9
   * - repair after the tree
     - 35,385
     - 2,288
     - 4,377
     - 5,099.6
   * - global route (hold)
     - 37,422
     - 2,037
     - 0
     - 5,220.2
   * - final, after the trim
     - 37,424
     - 2
     - 0
     - 5,220.4

Cells added at placement, by step and net group
-----------------------------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Cells
     - Largest net groups
   * - placer's own repair
     - 9,610
     - ``ptg_axil`` registers to their logic 1,838, settings and status to and
       from the partitions 1,183, queue logic 1,088, partition outputs 975,
       queue read data to the beat multiplexer 899, queue write data and
       addresses 835, scan 684, assembly and queue logic 667, resets 584,
       egress 390
   * - port buffers
     - 2,877
     - capture ports to partition pins 2,564, egress 223, AXI 84
   * - design repair, wire length
     - 1,874
     - queue read data to the beat multiplexer 1,842
   * - design repair, slew
     - 244
     - ``ptg_axil`` 43, settings and status 33, scan 92 (at detailed placement)
   * - capacitance and fanout
     - 0
     -
   * - tie cells, scan lockups, gates and scan port buffers
     - 147
     - scan

The repair after the tree then removed 4,377 cells, 2,927 of the placer's
buffers, 1,193 of the wire-length buffers and 176 output port buffers,
and still met setup at +25.6 ps (4_2_repair). It added 412 buffers for setup,
54 for slew, 43 cells by remapping, and 1,770 hold buffers, 706 of them on the
queue macros' write data and addresses and 918 in the queue logic and the
assembly. Global routing added 2,037 more hold buffers in the same groups.
The clock tree added 588 cells.

Reading
-------

The fanout limit placed no buffer. Of the 11,728 repair buffers at placement,
5,535 sit on nets with one load and 4,572 on nets with two to eight, so they
serve distance and timing, not load. Only 516 sit on nets of more than 64
loads (the reset bypasses, the queues' ``tail_valid`` and ``scan_en``, whose
tree took 670).

Three causes follow from the table.

1. The 2,564 capture port buffers serve no load of the top's. Each capture
   port feeds one partition pin, which the partition buffers itself.
2. The placer's own repair spends for its estimate. The repair after the tree
   took out 4,120 of the placement's buffers and kept the slack, so about a
   third of them never paid for themselves.
3. The ``ptg_axil`` registers are fenced in the north band, while their logic
   is placed below it, and the settings and status wires of every pipe run
   up to them. These two groups took 3,021 of the placer's buffers.

The fixes of release 1.1 follow. The capture ports get no buffer, the placer
keeps none of its own repair and design repair and setup repair follow at
placement, and the north band goes, so the registers are placed by their
wires (run 12).

Not counted here: the hold buffers' reason per endpoint, and the cells of
the ECO stage, which added none in run 10.
