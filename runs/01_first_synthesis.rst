Run 01: first synthesis and the FIFO depth
==========================================

Both levels were synthesized at full size with the slow corner (SS) of the
RVT and LVT libraries, `make synth-pipe` and `make synth-top`, the top with
the partition as a black box. The RTL was that of commit 2d460e4 with the
top's later egress and AXI changes still in progress.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
     - Timing estimate of synthesis
   * - ``ptg_pipe``, FIFO_DEPTH 6
     - 26,284
     - 10,131
     - met, 0 ps
   * - ``ptg_pipe``, FIFO_DEPTH 4
     - 25,268
     - 9,357
     - met, 1 ps
   * - ``towhee_ptg`` own logic
     - 27,355
     - 7,317
     - missed by 110 ps at ``egr_data``

Four partitions and the top come to 132,491 cells at depth 6 and 128,427 at
depth 4, before taps, clock trees and repair. Both are above the
planned 117,000 as placed, so depth 4 was chosen as the nearer one. At depth 4
the FIFO holds one record, and one pipe sends at most one record per 12 to 13
pclk cycles, which still covers the egress target with four pipes busy (one
report in 20 cycles from each).

The second CRC stage first missed the clock by about 1,000 ps, because the
RTL writes the CRC as a loop over bytes that came out as a chain. The CRC was
rewritten as parity masks and synthesis rebuilds its parity trees, after
which the worst partition path is the C6 decide loop.

The top's own logic is 27,355 cells against a plan of 17,000. The queue
write buffers, the header preparation for back-to-back reports and the cclk
copies of the settings account for most of the difference. The planned sizes
in the specification are corrected from the placed counts (run 03).
