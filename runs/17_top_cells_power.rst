Run 17: the top's placed cells and own power
============================================

Run 16 left two of release 1.2's targets missed at the top: its own placed
cells (30,259 against 30,000) and its own standard-cell power at TT on the
workload run (8.233 mW against 8.23 mW at 1.0625 GHz, 8.72 mW against
8.71 mW at 1.125 GHz). This run lays the top out again with three changes
to the flow, on a new machine with ``build/`` empty, and keeps the RTL, the
constraints, the outline, the pins and the partition. The partition's
layout was built again on this machine from the same files, and its
databases and views are byte for byte the same whether or not the changed
placement script is in its stamps (``cmp`` on ``6_final.odb``,
``final.def`` and ``ptg_pipe_fast.lib``); its sign-off runs at both grades
in this build passed with run 16's figures (+89.0 / +36.0 ps, 27.27 /
28.90 mW).

Every figure below is from the development build of the commit named with
it. The sign-off figures are from whole sign-off runs of both top
configurations with ``--record`` (not ``--release``, which refuses
``--record``), each on the partition's run of its grade in the same build.

Changes
-------

1. Placement (commit 6400737). The setup repair at placement puts in 1,982
   buffers of its own (``rebuffer*``), most of them on paths that keep
   hundreds of ps once it is done, 800 on the partitions' record outputs
   alone (run 15). Those whose paths keep more than 200 ps come out again
   (1,875), and design repair puts back what slew, load and wire length need
   (193 buffers). The top then places 28,544 cells (30,259 in run 16), 3_1
   reads +63.4 ps on the placement's constraints, global routing +19.7 ps on
   the flow's (-16.3 ps in run 16), and the final layout holds 32,716 cells
   (33,942).
2. Shift mode on the routed top (commit 0f443c7, stage ``6_2_shift``). The
   flow's constraints leave the scan outputs out, and design repair alone
   buffers them from ``u_pipe3``'s chains to the west pins. On the layout of
   change 1 the worst of them read -108.8 ps on the extracted wires in the
   shift mode (flat timing: -35.0 ps at SS). The buffers on the four short
   paths that are weaker than ``BUFx6f`` take that cell (28 cells), and
   they read +160.1 ps once routed again. The sign-off run of that layout
   without this stage also failed the capture ports' hold in the shift mode
   at FF (-2.1 ps, 192 of 2,564 ports under 0, 1,545 under 5 ps), which
   the flow's constraints leave out too (``set_false_path -hold`` from the
   capture ports). Each capture port under 8 ps of hold there has its port
   buffer taken to the next slower delay cell (2,253 to ``HB2xp67``, then 331
   to ``HB3xp67``). The 2,281 cells move only as far as legalization needs,
   with every other cell locked, and their 4,538 nets are routed again
   (0 violations, ``check_wiring`` 0 faults). The functional slack of the
   flow stays +21.4 ps.
3. Power recovery on the routed top (commits c09e745 and 42c1568, stage
   ``6_3_power``). A cell whose paths keep 45 ps of setup slack on the
   flow's constraints at every corner takes the next higher threshold
   voltage of the same cell, kept only while its paths keep 30 ps and the
   worst setup and hold slack stay as they were; a register also keeps 15 ps
   of hold at its data inputs. Clock gates, latches, the clock network,
   registers that drive a clock and cells that the flow's constraints do not
   time keep their cells. 1,061 cells went from SLVT to LVT and 1,698 from
   LVT to RVT, with no wire changed; SLVT fell to 0.7% of the top's cells.

Trials that did not stand
-------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - the scan outputs repaired before routing, in a stage under the shift
       mode's constraints with the placement's estimate
     - the repair, in a mode where every functional path has slack, resized
       3,543 cells and took out 399 buffers; global routing then read
       -17.1 ps on the flow's constraints
   * - the same with every cell off the scan outputs' paths held
     - 56 cells changed, but the layout that followed reached -8.3 ps on the
       token loop after routing (+21.4 ps without the stage); the placement
       and the routes after it moved
   * - the repair tool on the routed top under the shift mode's
       constraints, cells off the paths held
     - no cell changed (the repair found further steps not worth their area
       at the 5 ns period); the stage's floor check stopped the stage with
       the scan outputs at -109.0 ps, as it must
   * - the layout with changes 1 and 3 (logic cells only) and no shift-mode
       stage, sign-off at 1.0625 GHz
     - SIGNOFF FAIL on slack: hold in the shift mode at FF -2.1 ps at the
       capture ports (above); setup +3.2 ps, the block's power 161.34 mW
   * - changes 1 and 2, and 3 with logic cells only (commit 0f443c7),
       sign-off at both grades
     - SIGNOFF PASS at both grades, setup +38.6 / +21.8 ps, hold +6.7 ps;
       the top's own power 8.228 mW (met) and 8.718 mW (missed by
       0.008 mW): the slower capture port buffers switch with the capture
       data and took back most of what the threshold-voltage swaps saved

Result
------

Sign-off of both top configurations on the layout of commit 42c1568, each
with ``--record`` and the partition's run of its grade in the same build:

.. list-table::
   :header-rows: 1

   * - Item
     - Run 16
     - Run 17 at 1.0625 GHz
     - Run 17 at 1.125 GHz
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks (record not compared)
     - SIGNOFF PASS, 29 checks (record not compared)
   * - setup at SS
     - +20.7 ps
     - +38.6 ps (status path, ``u_pipe3``)
     - +21.6 ps (``u_pipe2/rec_valid`` to ``u_queue2``)
   * - hold, worst of both modes
     - +7.9 ps (FF)
     - +6.7 ps (FF)
     - +6.7 ps (FF)
   * - capture ports' hold at SS / TT / FF, shift mode
     - not taken
     - +43.9 / +24.4 / +9.7 ps
     - the same
   * - static IR drop, VDD / VSS
     - 0.96% / 1.02% (worst rail)
     - 0.85% / 0.84%
     - 0.90% / 0.89%
   * - routed wire length
     - 601,960 um
     - 600,972 um
     - 600,972 um
   * - cells placed / final
     - 30,259 / 33,942
     - 28,544 / 32,716
     - the same layout
   * - block power at TT, workload run
     - 161.37 / 170.94 mW
     - 161.35 mW
     - 170.92 mW
   * - top's own standard-cell power at TT
     - 8.233 / 8.72 mW
     - 8.208 mW (limit 8.23)
     - 8.696 mW (limit 8.71)

The top's own power is the run's ``power_mw`` less its ``macro_power_mw``
(the partitions' own runs and the queue macros). By the sign-off run's
per-instance power on this layout at 1.0625 GHz, the top's 7,423
registers (7,373 of them RVT) take 3.33 mW, its clock tree 2.22 mW, its
logic 1.54 mW and its 2,632 input port buffers, most of them on the capture
ports, 0.83 mW.

The project's checks on the same layout (development build, before the
register swaps of 42c1568 for ``make checks`` and ``make reports``, after
them for flat timing and the interfaces) passed: flat timing in both modes
at three corners at both grades (setup at SS +60.6 / +22.2 ps, hold at FF
+7.2 functional and +7.8 shift, capture ports +44.2 ps at FF), the
interfaces with the neighbours' trees at SS, TT and FF (least ``egr_ready``
+79.1 / +26.1 ps, AXI inputs +178.4 / +72.4 ps), clock insertion (worst
``pclk1`` 578.1 ps, cap 595) and skew (``cclk`` 55.1 ps), hold buffers
3.73%, SLVT 0.8%, port buffers within 20 um of their pins (north 19.98 um at
most), the capture-hold and path-group reports. The release run (run 18)
repeats all of them on this layout.

Not checked here
----------------

DRC ran on the 221 windows that the command drew. The figures of the queue
and table macros rest on their typical-only views and are estimates.
