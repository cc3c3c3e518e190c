Run 04: partition to GDS and its whole sign-off
===============================================

The partition was carried from its detailed placement through the clock
trees, repair in both modes, routing on M1 to M5, fill, an ECO stage, GDS and
its views (`make layout-pipe`), and the whole sign-off was run on it twice
(``signoff run signoff/ptg_pipe.toml``, runs 2 and 7 of the flow's own
numbering). Both runs used the depth-4 RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off run 2
     - Sign-off run 7
   * - setup slack, func, SS (ps)
     - +57.9
     - +89.0
   * - hold slack, func, SS / TT / FF (ps)
     - +25.0 / +14.9 / +8.3
     - +21.9 / +10.5 / +2.3
   * - hold slack, shift, SS / FF (ps)
     - -191.4 / -105.0
     - -97.8 / -57.3
   * - port skew (ps)
     - 325 (over 250 in shift)
     - 232
   * - placed cells, cell area
     - 30,299, 5,259 um2
     - 30,185, 5,251 um2
   * - router violations, DRC
     - 0, 0
     - 0, 0
   * - static IR drop (limit 1.0%)
     - 0.39%
     - 0.34%
   * - power on the workload
     - 27.2 mW
     - 27.3 mW
   * - mutants (all / control)
     - 83.3% / 80.0%
     - 100% / 95.0%
   * - failing checks
     - mutants, gatesim, structure, crossings, slack, clocks, record
     - slack, record

Run 2 failed the gate-level simulation from a random start (``AXI ready or
valid high in reset``) because the testbench drove every reset low from time
zero, so no falling edge cleared the asynchronous synchronizers; each reset now
falls just after time zero. The scan lockup latches were missing from the
structure and crossings lists, and the mutants bar was missed by one mutant
before the testbench's later tests.

Both runs fail the output hold check of ``rec_data`` in the shift mode
(``u_fifo.out_data[97]$_DFF_P_/QN to rec_data[97]``, 259 of 392 endpoints).
In the shift mode one clock, ``tclk``, reaches both of the partition's trees,
and the port budgets count from the mean arrival of all port registers. The
``rec_*`` registers are on the partition's ``cclk`` tree (about 290 ps at SS,
so that the top's tree can reach the 595 ps cap) while the capture registers
are on the ``pclk`` tree (about 530 ps), so the outputs change about 100 ps
before the mean. The functional mode meets hold at every corner. Run 7 raised
the ``cclk`` tree and halved the miss; the rest needs hold delay on the
``rec_*`` outputs, which the functional setup budget of those outputs (470 ps)
allows.

``record`` fails because ``runs/signoff.csv`` has no row yet; it is written
with ``--record`` once the level passes.

The project's own checks on this database (`make checks`): hold buffers 2.73%
of standard-cell area (budget under 8%), SLVT 1.0% of 30,185 cells, pclk
insertion 514 to 548 ps at SS (cap 595 ps) with 33.7 ps of skew, cclk 281 to
296 ps with 14.2 ps of skew.
