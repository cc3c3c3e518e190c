======================
Towhee-PTG integration
======================

The chip holds two instances of ``towhee_ptg``, each serving four of the eight
egress pipes. An instance takes the capture buses of its four pipes on its
south edge, under the partition of each pipe, and has its core clock, report
egress, AXI4-Lite slave and test ports on its north edge. The two instances
share no signal. Each has its own pipe clocks, core clock, resets, egress
stream, register port and scan chains. Behaviour at the ports is given in the
Towhee-PTG interface description and the Towhee-PTG specification, and the
figures below are taken from them.

Release 1.2.2 changed only where the top's placement leaves its port
buffers: one buffer (``egr_data[216]``'s) is moved again after
legalization. Figures named with run 19 below were measured on release
1.2.1's top layout. Run 20, the release run of release 1.2.2, laid out the
same partition and gave the same outlines, pins, clock insertion and skew,
IR drop and power to the rounding shown; it moved the top's setup, hold,
capture-port and interface margins by up to 10 ps. The cell counts and the
hold-buffer area below are run 20's; its other figures are in its record
(``runs/20_release.rst``) and the README, and are not repeated here.

Outlines and pins
=================

Both levels are hard blocks with all their pins on M5, placed R0. The
outlines, pins and macro places are those of release 1.1, and release 1.2.1
lays out both levels again within them. The figures below come from the
routed layouts of run 19.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Signal pins
     - Supply pins
     - Routing
   * - ``ptg_pipe``
     - 133.326 x 84.24 (11,231 um2), core margin 1.08 um
     - M5, 643 on the south edge at 0.192 um pitch, 485 on the north edge at
       0.24 um pitch
     - ``VDD``, ``VSS``: 25 M5 straps each, 0.12 um wide, pitch 5.4 um
     - M2 to M5, M1 rails
   * - ``towhee_ptg``
     - 570.024 x 186.60 (106,366 um2), core margin 1.08 um
     - M5, 2,572 on the south edge (643 under each partition), 404 on the
       north edge at 0.24 um pitch from x = 217.33 to 315.97 um
     - ``VDD``, ``VSS``: 15 M9 straps each, 1.6 um wide, pitch 43.2 um
     - M2 to M7, M8 and M9 for the power mesh

The partition's south pins carry ``cap_valid``, ``cap_data[639:0]``,
``pclk`` and ``prst_n`` in bit order with ``pclk`` at the middle. Its north
pins carry ``rec_*``, ``cfg_*``, ``sts_*``, ``cclk``, ``crst_n`` and the test
ports, with ``rec_*`` centred under the queue above. In the top the four
partitions sit in a row 4.32 um above the south edge with 10.96 um channels
between them, and each queue's macro pair stands 6.48 um above its
partition. The top's capture pins repeat the x positions of the partition
pins that they feed.

The top's core is 567.864 um by 184.44 um. From the south edge up it holds a
strip of rows under the partitions (3.24 um), the partitions (84.24 um), the
space to the queue macros (6.48 um), the macros (84.0 um) with their halo
(2.16 um), and a pin strip of rows (4.32 um) under the north pins
(Towhee-PTG specification, Top outline). The strip under the partitions holds
the capture port buffers and the four ``pclkN`` root buffers. The north pins
span more than the rows between the queue pairs of pipes 1 and 2, and the pin
strip gives rows to the port buffers of the pins that lie over a macro.

No unit is fenced. The arbiter, the assembly with its egress stage,
``ptg_aclk_gen`` and most of ``ptg_axil`` are placed in the gap between the
queue pairs of pipes 1 and 2, under the egress and AXI pins. The placer puts
77% to 86% of the area of the settings and status registers of pipes 1 and 2
over their partitions, while those of pipes 0 and 3 lie mostly beside the
AXI logic (9% and 0% over their partitions, run 19).

``make reports`` measures these regions on the placed and the routed top and
writes them to ``build/reports/bands.txt``. In run 19, routed, 890 wires
cross the vertical cut over ``u_queue1.u_ram_lo`` (x = 244.2 um) on 48.1% of
the 1,850 horizontal tracks that the macro leaves on M2, M4 and M6. The
busiest cut of the queue band (x = 284.1 um, in the gap) holds 1,887 wires on
32.7% of its tracks, and 702 nets cross the pin strip's south edge on no more
than 2.6% of the M3, M5 and M7 tracks. The 397 port buffers of the north pins
stand 3.05 um from their pins on average and 19.41 um at most, and the 2,568
in the strip under the partitions stand 1.58 um from theirs.

.. list-table:: Standard-cell utilization of the top's regions, run 19
   :header-rows: 1

   * - Region
     - y in the die (um)
     - Row area (um2)
     - Standard cells, routed
     - Cell area, routed (um2)
     - Utilization, placed
     - Utilization, routed
   * - pin strip
     - 181.20 to 185.49
     - 2,407.7
     - 1,256
     - 159.0
     - 6.2%
     - 6.6%
   * - queue band, from the partitions to the pin strip
     - 88.56 to 181.20
     - 36,488.2
     - 29,879
     - 4,712.3
     - 12.0%
     - 12.9%
   * - gap between queue pairs 1 and 2 (x = 254.75 to 315.79 um), in the
       queue band
     - 88.56 to 181.20
     - 5,519.3
     - 16,183
     - 2,660.6
     - 46.3%
     - 48.2%
   * - strip under the partitions
     - 1.08 to 4.32
     - 613.3
     - 2,575
     - 208.2
     - 24.7%
     - 34.0%

Row area is what the macros, the partitions and their halos leave, and the
cell area leaves out taps, end cells and fillers. The gap's rows and cells
are also counted in the queue band.

Keep-outs inside the top:

* Every partition and queue macro has a 2.16 um halo in which no cell is
  placed and the top's power grid puts no strap.
* The channels between the partitions hold no rows, because the tap step
  drops row pieces under 14 um. They carry the top's power straps and no
  cell.
* Over a partition the top routes only M6 and M7 and adds its own M6, M7 and
  M8 supply straps down to the partition's M5 pins. The partition's abstract
  blocks M1 to M5 over its whole outline.

At the chip the block is one hard macro. Its abstract blocks every routing
layer up to M9 over the outline except at the pins, so the chip routes no
signal across it and joins its supplies on the M9 straps.

Cells
=====

.. list-table:: Standard cells without taps, fillers and macros
   :header-rows: 1

   * - Level
     - Run
     - Synthesized
     - Placed
     - Routed
   * - ``ptg_pipe``, each
     - 19
     - 25,649
     - 27,849
     - 30,965
   * - ``towhee_ptg``, own cells
     - 20
     - 22,391
     - 28,699
     - 33,708
   * - block, top and four partitions
     - 20
     - 124,987
     - 140,095
     - 157,568

The placer keeps none of its own repair at the top. Design repair for slew
and wire length and then setup repair run at placement instead, and the top
places 29,706 cells against the specification's limit of 30,000 (36,945 in
release 1.0.1). Release 1.2's top, laid out at 888 ps, takes the setup
repair's own buffers out again where their paths keep more than 200 ps
(``place_buffer_recovery_slack`` in ``flow/towhee_ptg/settings.tcl``) and
places 28,699 cells (run 19). ``make added-cells`` counts the cells that each stage of the
top adds after synthesis, by the step that adds them and the nets that they
sit on, into ``build/reports/added_cells.txt``.

Hand-off views
==============

``make views`` builds every view of both levels from their final databases
into ``build/views/LEVEL/``, after rebuilding the layouts if they are out of
date, and then reads each one back. Nothing built is committed. The corners
keep the flow's names in the files: ``slow``, ``typical`` and ``fast`` are
the PDK's SS, TT and FF. Each view is written by the router's OpenROAD
commands in a session of its own, with one corner loaded.

.. list-table::
   :header-rows: 1

   * - View
     - Files in ``build/views/LEVEL/``
     - Written by
     - Corner or mode
   * - GDS
     - ``LEVEL.gds``
     - ``flow/common/gds.py`` (KLayout), copied from the layout
     - all. The top's holds the partition's layout.
   * - LEF abstract
     - ``LEVEL.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
       (``flow/common/views_abstract.tcl``)
     - all
   * - Liberty timing model
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - ``write_timing_model`` (``flow/common/views.tcl``), on that corner's
       SPEF, from ``constraints/LEVEL_flow.sdc`` without the input driving
       cell. The top's is written with the partition's model of the same
       corner.
     - one corner a session
   * - Verilog netlist
     - ``LEVEL.v``, and ``LEVEL_power.v`` with the supply pins
     - ``write_verilog`` (``flow/common/views_netlist.tcl``), without fillers
     - all
   * - SPEF
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - ``extract_parasitics`` with the PDK's rules
       (``flow/common/views_spef.tcl``)
     - one corner a session. The PDK has one set of extraction rules, so the
       three files carry the same values, as sign-off's do.
   * - SDC
     - ``LEVEL_func_CORNER.sdc`` and ``LEVEL_shift_CORNER.sdc`` at
       1.0625 GHz, ``LEVEL_1125_func_CORNER.sdc`` at 1.125 GHz
     - ``write_sdc`` (``flow/common/views_sdc.tcl``) after reading
       ``constraints/LEVEL_MODE.sdc`` with the grade's ``PERIOD_PS`` on the
       routed database and that corner's SPEF
     - each mode at each corner, and the functional mode at each grade (the
       shift mode does not depend on the grade)

The committed constraints take the mean clock arrival at the port registers
from an SDC procedure of the sign-off installation, and the top's functional
constraints read the partition's launch latency per corner. The SDC views
carry both resolved: port delays name their reference register pin, and the
``pclkN_launch`` clocks carry their source latency as numbers (488.5 ps
early and 566.8 ps late for ``pclk0_launch`` at SS in run 19).
They differ between corners only in those numbers and in the register
chosen, so the integrator reads the file of the corner being timed.

The macros have typical views only, so the Liberty models and every timing
figure at SS and FF that passes through a queue or table macro is an
estimate, and so is every power and IR figure that includes them. The GDS
cells of the macros are empty, since the PDK draws no layout for them.

``write_timing_model`` leaves out the constraints' exceptions that use
``-through`` or ``-to``. The models are therefore tighter
than the layout on the crossings and the settings paths, which the level
times with its own constraints.

Read back
---------

``make views-readback`` reads each view in the tool that would use it and
writes ``build/views/readback.txt``. It fails on any mismatch, and
``make views-readback-fail`` shows each reading failing on a bad copy (a GDS
1 um too wide, a LEF without ``VSS``, a Liberty model without ``rec_ready``,
a SPEF one net short, an SDC naming a missing pin, a netlist with one supply
connection dropped, and fast figures no faster than slow). Below, both
columns are from the layouts of run 19.

.. list-table::
   :header-rows: 1

   * - View
     - Read by
     - ``ptg_pipe``
     - ``towhee_ptg``
   * - GDS
     - KLayout
     - top cell ``ptg_pipe``, 133.326 x 84.240 um equal to the LEF, 195 cells
     - top cell ``towhee_ptg``, 570.024 x 186.600 um equal to the LEF, 271
       cells, 4 placements of ``ptg_pipe``
   * - LEF
     - OpenROAD, with the PDK's LEFs
     - 1,128 signal pins equal to the netlist's ports, ``VDD`` and ``VSS``,
       obstructions on M1 to M5
     - 2,976 signal pins equal to the netlist's ports, ``VDD`` and ``VSS``,
       obstructions on M1 to M9
   * - Liberty with LEF
     - OpenROAD, a fresh session linking two copies of the level as a
       Liberty cell in a generated chip netlist
     - pins equal to the LEF and netlist at each corner, clocks ``cclk`` and
       ``pclk``. ``cclk`` to ``rec_valid`` 183.1 / 118.5 / 81.1 ps, setup of
       ``rec_ready`` 314.1 / 217.3 / 165.0 ps at SS / TT / FF.
     - pins equal to the LEF and netlist at each corner, clocks ``cclk`` and
       ``pclk0`` to ``pclk3``. ``cclk`` to ``egr_valid`` 160.3 / 100.9 /
       63.6 ps, setup of ``egr_ready`` 111.2 / 82.2 / 65.0 ps.
   * - SPEF
     - OpenSTA, with the level's netlist
     - 31,892 nets in the file, every driven net with a load annotated
     - 39,091 nets in the file, every driven net with a load annotated
   * - SDC
     - OpenSTA, with the netlist, models and SPEF
     - no unmatched object. ``func`` worst setup / hold 72.8 / 17.4 ps at SS,
       hold 7.7 ps at FF. ``shift`` hold 12.9 ps at FF.
     - no unmatched object. ``func`` worst setup / hold 30.8 / 15.9 ps at
       SS, hold 9.6 ps at FF. ``shift`` hold 13.9 ps at FF.
   * - netlist with supplies
     - OpenROAD
     - 32,922 instances, each joined to ``VDD`` and ``VSS``
     - 42,602 instances, each joined to ``VDD`` and ``VSS``

The slacks of the readback come from OpenSTA on the views and are a record of
what was read. The figures of record are sign-off's. A driven net without a
load has no wire and is counted but not judged (396 in the partition, the
dangling repair buffers and unused outputs, and 4 at the top, the
partitions' unread ``rec_eop``). Tap cells have no Liberty view and link as
black boxes, which is the one warning that the readback allows.

Hand-off reports
================

``make reports`` writes its reports from the final databases into
``build/reports/``. The hold-buffer area and the clock insertion of both
levels are given below, and the top's regions (``bands.txt``) under Outlines
and pins, each as text and as a table. The standard cells per level are in
``cell_counts.txt``, the cells that each stage of the top adds in
``added_cells.txt``, and the capture ports' hold in ``capture_hold.txt``,
given under Ports and budgets. It fails when a figure is over its limit or a
session's output is missing or cannot be read, and ``make reports-fail``
shows it failing on such inputs. The tables below come from the
layouts of run 19.

Hold buffers are the buffer instances that the router's hold repair names
``hold<N>``. Standard cells are each level's own, without macros,
partitions, tap cells and fillers.

.. list-table:: Hold-buffer area by level
   :header-rows: 1

   * - Level
     - Hold buffers
     - Hold-buffer area (um2)
     - Standard cells
     - Standard-cell area (um2)
     - Share
     - Budget
     - Verdict
   * - ``ptg_pipe``
     - 2,570
     - 166.34
     - 30,965
     - 5,310.50
     - 3.13%
     - under 8%
     - PASS
   * - ``towhee_ptg``
     - 3,503
     - 228.51
     - 33,708
     - 5,080.52
     - 4.50%
     - under 10%
     - PASS

Insertion is the nominal clock arrival at each sink from the block's clock
pin, one corner a session, on the extracted parasitics of each level.
``aclk`` is counted from the ``cclk`` pin. Across the hierarchy each
partition sink counts from the top's pin, which is the arrival at the
partition pin plus the partition's own insertion. The top's ``cclk`` figures
there also contain the top's own sinks, and the mean is taken over all sinks.

.. list-table:: Insertion delay from the block pin within each domain, skew limit 80 ps
   :header-rows: 1

   * - Level
     - Clock
     - Corner
     - Sinks
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Skew (ps)
     - Cap (ps)
     - Verdict
   * - ``ptg_pipe``
     - ``pclk``
     - SS
     - 9,079
     - 534.9
     - 545.4
     - 560.5
     - 25.6
     - 595
     - PASS
   * - ``ptg_pipe``
     - ``pclk``
     - TT
     - 9,079
     - 372.8
     - 382.2
     - 392.5
     - 19.7
     - 595
     - PASS
   * - ``ptg_pipe``
     - ``pclk``
     - FF
     - 9,079
     - 280.5
     - 290.0
     - 298.8
     - 18.3
     - 595
     - PASS
   * - ``ptg_pipe``
     - ``cclk``
     - SS
     - 290
     - 294.9
     - 304.2
     - 307.9
     - 13.0
     - 595
     - PASS
   * - ``ptg_pipe``
     - ``cclk``
     - TT
     - 290
     - 205.9
     - 212.1
     - 213.8
     - 7.9
     - 595
     - PASS
   * - ``ptg_pipe``
     - ``cclk``
     - FF
     - 290
     - 155.6
     - 160.2
     - 162.0
     - 6.3
     - 595
     - PASS
   * - ``towhee_ptg``
     - ``cclk``
     - SS
     - 5,960
     - 514.4
     - 543.9
     - 565.2
     - 50.9
     - 595
     - PASS
   * - ``towhee_ptg``
     - ``cclk``
     - TT
     - 5,960
     - 357.2
     - 377.9
     - 392.7
     - 35.4
     - 595
     - PASS
   * - ``towhee_ptg``
     - ``cclk``
     - FF
     - 5,960
     - 268.1
     - 285.1
     - 297.9
     - 29.8
     - 595
     - PASS
   * - ``towhee_ptg``
     - ``aclk``
     - SS
     - 1,506
     - 346.9
     - 369.9
     - 390.8
     - 43.9
     - 420
     - PASS
   * - ``towhee_ptg``
     - ``aclk``
     - TT
     - 1,506
     - 241.3
     - 258.5
     - 273.0
     - 31.8
     - 420
     - PASS
   * - ``towhee_ptg``
     - ``aclk``
     - FF
     - 1,506
     - 181.1
     - 196.1
     - 206.6
     - 25.5
     - 420
     - PASS

.. list-table:: Insertion delay from the top's pin across the hierarchy, skew limit 100 ps
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Skew (ps)
     - Cap (ps)
     - Verdict
   * - ``pclk0``
     - SS
     - 9,079
     - 562.9
     - 573.4
     - 588.5
     - 25.6
     - 595
     - PASS
   * - ``pclk0``
     - TT
     - 9,079
     - 392.1
     - 401.5
     - 411.8
     - 19.7
     - 595
     - PASS
   * - ``pclk0``
     - FF
     - 9,079
     - 295.1
     - 304.5
     - 313.4
     - 18.3
     - 595
     - PASS
   * - ``pclk1``
     - SS
     - 9,079
     - 562.8
     - 573.3
     - 588.4
     - 25.6
     - 595
     - PASS
   * - ``pclk1``
     - TT
     - 9,079
     - 392.1
     - 401.4
     - 411.7
     - 19.7
     - 595
     - PASS
   * - ``pclk1``
     - FF
     - 9,079
     - 295.1
     - 304.5
     - 313.3
     - 18.3
     - 595
     - PASS
   * - ``pclk2``
     - SS
     - 9,079
     - 562.8
     - 573.4
     - 588.4
     - 25.6
     - 595
     - PASS
   * - ``pclk2``
     - TT
     - 9,079
     - 392.1
     - 401.4
     - 411.8
     - 19.7
     - 595
     - PASS
   * - ``pclk2``
     - FF
     - 9,079
     - 295.1
     - 304.5
     - 313.3
     - 18.3
     - 595
     - PASS
   * - ``pclk3``
     - SS
     - 9,079
     - 562.9
     - 573.4
     - 588.5
     - 25.6
     - 595
     - PASS
   * - ``pclk3``
     - TT
     - 9,079
     - 392.1
     - 401.5
     - 411.8
     - 19.7
     - 595
     - PASS
   * - ``pclk3``
     - FF
     - 9,079
     - 295.1
     - 304.5
     - 313.4
     - 18.3
     - 595
     - PASS
   * - ``cclk``
     - SS
     - 7,120
     - 514.4
     - 543.4
     - 565.2
     - 50.9
     - 595
     - PASS
   * - ``cclk``
     - TT
     - 7,120
     - 357.2
     - 378.4
     - 392.7
     - 35.4
     - 595
     - PASS
   * - ``cclk``
     - FF
     - 7,120
     - 268.1
     - 286.2
     - 297.9
     - 29.8
     - 595
     - PASS

.. list-table:: Clock arrival at the partition pins
   :header-rows: 1

   * - Pin
     - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``u_pipe0/pclk``
     - ``pclk0``
     - 28.0
     - 19.3
     - 14.6
   * - ``u_pipe1/pclk``
     - ``pclk1``
     - 27.9
     - 19.2
     - 14.5
   * - ``u_pipe2/pclk``
     - ``pclk2``
     - 27.9
     - 19.2
     - 14.5
   * - ``u_pipe3/pclk``
     - ``pclk3``
     - 28.0
     - 19.3
     - 14.6
   * - ``u_pipe0/cclk``
     - ``cclk``
     - 237.4
     - 170.1
     - 132.0
   * - ``u_pipe1/cclk``
     - ``cclk``
     - 237.1
     - 169.9
     - 131.7
   * - ``u_pipe2/cclk``
     - ``cclk``
     - 236.6
     - 169.3
     - 131.2
   * - ``u_pipe3/cclk``
     - ``cclk``
     - 235.5
     - 168.2
     - 130.0

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period at 1.0625 GHz
     - Period at 1.125 GHz
     - Insertion delay from the block pin
   * - ``pclk0`` to ``pclk3``
     - south edge, under each partition
     - 941 ps
     - 888 ps
     - 595 ps
   * - ``cclk``
     - middle of the north edge
     - 941 ps
     - 888 ps
     - 595 ps
   * - ``aclk``
     - none, ``cclk`` divided by two inside the block
     - 1,882 ps
     - 1,776 ps
     - 420 ps, counted from the ``cclk`` pin

The block is signed off at two speed grades with one layout per level. The
configurations ``signoff/ptg_pipe.toml`` and ``signoff/towhee_ptg.toml``
judge it at 1.0625 GHz, and ``signoff/ptg_pipe_1125.toml`` and
``signoff/towhee_ptg_1125.toml`` at 1.125 GHz. The constraints are the same
files at both grades and take the period in ps from ``PERIOD_PS``, which each
configuration sets for its functional mode. The insertion delays, the skew
targets and the 5 ns test clock do not change with the grade. Every clock
must run throughout the functional mode, also that of an unused pipe.

The block's trees are built to these insertion delays, not only under them,
because the port budgets assume that the pipes' launch trees and the
neighbours' ``cclk`` trees are 595 ps long and the neighbours' ``aclk`` trees
420 ps long. A neighbour whose tree differs shifts the data window at the port
by the difference. Skew is held to 80 ps within a domain and 100 ps across
the hierarchy. The pipe clocks are asynchronous to each other and to ``cclk``.

``aclk`` has no port. The AXI master and any other ``aclk`` neighbour make
their own ``aclk`` by dividing ``cclk`` by two and align their dividers to
``aclk_phase``, which is registered on ``cclk`` and high in the ``cclk``
cycle that ends with a rising edge of ``aclk``. The block's divider runs on
through a reset of ``crst_n`` or ``s_axil_aresetn`` alone, and it is held,
with ``aclk`` stopped, only while both are low. After such a reset the
neighbours must realign to ``aclk_phase``. The two instances have dividers of
their own, and the phase of one says nothing about the other's.

Interface clock insertion
=========================

The port budgets assume that the neighbour's tree at each interface is as
long as the figure in the table of clocks above, and they count from the
register nearest the mean arrival of the interface's clock, which the SDC
views name as the reference pin of each port delay. The port registers are the
registers that the input ports reach first and those that launch the outputs,
on the interface's own clock. Clock gates are left out, as in the mean
arrival of the constraints.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Port registers
   * - capture, pipe N
     - ``capN_valid``, ``capN_data[639:0]``
     - ``pclkN``
     - 641 in partition N
   * - report egress
     - ``egr_valid``, ``egr_sop``, ``egr_eop``, ``egr_data[255:0]``, ``egr_ready``, ``aclk_phase``
     - ``cclk``
     - 268
   * - AXI4-Lite
     - ``s_axil_*`` except ``s_axil_aresetn``
     - ``aclk``
     - 169

``make interface-clocks`` measures them flat, on both levels' netlists and
SPEFs, one corner per session, into ``build/interface_clocks/``. The figures
below come from the layouts of run 19, with the constraints of 1.0625 GHz
(``build/interface_clocks/``; those of 1.125 GHz go to
``build/interface_clocks_1125/``). Insertion is the nominal arrival from the block's clock pin
(``aclk`` from the ``cclk`` pin), and the arrival midway between the early and
late derates differs from it by less than 1 ps. The figures are given at SS.
At TT and FF each figure is scaled by the ratio of the interface's own mean
insertion at that corner to that at SS, on the assumption that the
neighbours' trees are built from the same PDK cells and scale alike. The
gap is the figure less the mean.

Each side is given as the worst slack of the sign-off constraints and the
slack with the neighbour's tree at the figure. A tree of ours shorter than
the figure makes the outputs leave early, which costs the neighbour hold and
gives it setup, and data from a neighbour with the longer tree arrives late,
which costs our setup and gives hold. The neighbour's tree takes the same
derates as ours, late on the setup side and early on the hold side. The
signed-off AXI input slacks also include a reconvergence credit between the
reference register and the port registers (27.7 ps at SS, 18.6 ps at TT,
13.7 ps at FF) that a neighbour's tree does not get. The target fails when a
side misses at any corner, and it passes at all three.

.. list-table:: Capture, ``pclkN``
   :header-rows: 1

   * - Corner
     - Pipe
     - Mean insertion (ps)
     - Figure (ps)
     - Gap (ps)
     - Input setup, signed off / at figure (ps)
     - Input hold, signed off / at figure (ps)
   * - SS
     - 0
     - 558.4
     - 595.0
     - 36.6
     - +205.5 / +179.4
     - +87.2 / +135.9
   * - SS
     - 1
     - 558.3
     - 595.0
     - 36.7
     - +205.6 / +179.4
     - +87.0 / +135.9
   * - SS
     - 2
     - 558.3
     - 595.0
     - 36.7
     - +205.5 / +179.4
     - +87.2 / +136.0
   * - SS
     - 3
     - 558.4
     - 595.0
     - 36.6
     - +205.4 / +179.3
     - +82.4 / +131.2
   * - TT
     - 0
     - 390.9
     - 416.5
     - 25.6
     - +318.6 / +300.6
     - +63.1 / +95.2
   * - TT
     - 1
     - 390.8
     - 416.5
     - 25.7
     - +318.6 / +300.6
     - +63.1 / +95.2
   * - TT
     - 2
     - 390.8
     - 416.5
     - 25.7
     - +318.6 / +300.6
     - +63.1 / +95.2
   * - TT
     - 3
     - 390.9
     - 416.5
     - 25.6
     - +318.5 / +300.5
     - +63.2 / +95.3
   * - FF
     - 0
     - 295.8
     - 315.2
     - 19.4
     - +380.6 / +368.3
     - +48.0 / +70.9
   * - FF
     - 1
     - 295.8
     - 315.2
     - 19.4
     - +380.6 / +368.2
     - +48.0 / +70.9
   * - FF
     - 2
     - 295.8
     - 315.2
     - 19.4
     - +380.6 / +368.2
     - +48.0 / +70.9
   * - FF
     - 3
     - 295.8
     - 315.2
     - 19.4
     - +380.5 / +368.2
     - +48.1 / +70.9

.. list-table:: Report egress, ``cclk``
   :header-rows: 1

   * - Corner
     - Mean insertion (ps)
     - Figure (ps)
     - Gap (ps)
     - Input setup, signed off / at figure (ps)
     - Input hold, signed off / at figure (ps)
     - Output setup, signed off / at figure (ps)
     - Output hold, signed off / at figure (ps)
   * - SS
     - 526.4
     - 595.0
     - 68.6
     - +128.2 / +74.1
     - +46.1 / +115.7
     - +141.2 / +195.3
     - +129.7 / +60.2
   * - TT
     - 367.9
     - 415.8
     - 48.0
     - +231.7 / +194.0
     - +34.1 / +83.5
     - +260.0 / +297.7
     - +85.7 / +36.3
   * - FF
     - 279.4
     - 315.8
     - 36.4
     - +290.7 / +260.2
     - +28.2 / +65.4
     - +326.0 / +356.5
     - +58.9 / +21.7

.. list-table:: AXI4-Lite, ``aclk``
   :header-rows: 1

   * - Corner
     - Mean insertion (ps)
     - Figure (ps)
     - Gap (ps)
     - Input setup, signed off / at figure (ps)
     - Input hold, signed off / at figure (ps)
     - Output setup, signed off / at figure (ps)
     - Output hold, signed off / at figure (ps)
   * - SS
     - 354.6
     - 420.0
     - 65.4
     - +236.1 / +155.2
     - +67.7 / +103.0
     - +423.0 / +476.3
     - +111.4 / +48.5
   * - TT
     - 246.4
     - 291.9
     - 45.4
     - +416.5 / +363.3
     - +46.0 / +69.8
     - +595.0 / +629.7
     - +70.6 / +28.3
   * - FF
     - 184.8
     - 218.9
     - 34.1
     - +511.8 / +474.0
     - +33.6 / +49.3
     - +690.3 / +714.4
     - +45.7 / +16.4

Every interface closes with its neighbour at the figure at every corner. At
1.0625 GHz the least margin is 16.4 ps, on the AXI outputs' hold at FF, and
the least setup margin is 74.1 ps, on the egress input (``egr_ready``) at SS.
At 1.125 GHz the hold margins are the same and the setup margins are 53 ps
smaller: ``egr_ready`` +21.1 ps and the AXI inputs +49.2 ps at SS. The trees
should not be trimmed to the figures. The port registers' means lie 36.6 to
68.6 ps under them at SS, but the partitions' latest sink already lies
6.5 ps under the 595 ps cap (``pclk0``, 588.5 ps), so the skew of the trees
leaves no room to raise the capture means. The top's trim stage pads the
``cclk`` root and the ``aclk`` gate until the latest sink at the top's level
is within 560 to 590 ps and 380 to 418 ps, nominal at SS; in run 19 both lay
inside without padding (565.3 ps and 390.8 ps). Moving the egress and AXI
means onto their figures would take 68.6 ps more on the ``cclk`` root and
65.4 ps more on the ``aclk`` gate, which puts the latest sinks near 634 ps
and 456 ps, over the caps. The gaps are therefore left in place and are
covered by the slack above.

Ports and budgets
=================

Port budgets count from the mean clock arrival at the block's port registers.
Every input is taken as driven by ``BUFx4_ASAP7_75t_R`` and every output as
driving 4 fF. The budgets are the neighbours' and stay the same at both
grades, but for ``aclk_phase``, which takes half the period. Inside the
block the 1.125 GHz grade leaves 53 ps less on each ``pclkN`` and ``cclk``
port and 106 ps less on each AXI4-Lite port (specification, Budgets).

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Budget
   * - ``capN_valid``, ``capN_data[639:0]``
     - south, under partition N, in bit order
     - ``pclkN``
     - valid 330 ps and held 25 ps after the clock
   * - ``egr_valid``, ``egr_sop``, ``egr_eop``, ``egr_data[255:0]``
     - north
     - ``cclk``
     - output 425 ps
   * - ``egr_ready``
     - north
     - ``cclk``
     - input 425 ps
   * - ``s_axil_*``
     - north, west part
     - ``aclk``
     - 940 ps in and out
   * - ``aclk_phase``
     - middle of the north edge
     - ``cclk``
     - output half the period, 470 ps at 1.0625 GHz and 444 ps at 1.125 GHz
   * - ``prst_n0`` to ``prst_n3``, ``crst_n``, ``s_axil_aresetn``
     - south and north
     - asynchronous
     - none, each released through a synchronizer in every domain it enters
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - north, west part
     - ``tclk``
     - 1.5 ns of the 5 ns period, in and out
   * - ``test_mode``, ``scan_en``
     - north, west part
     - static
     - held by the chip in the functional mode and by the tester in shift

The top's capture pins repeat the x positions of the partition pins that they
feed, so each pipe's bus is routed straight up into its partition.
``crst_n``, ``cclk`` and ``aclk_phase`` stand at the middle of the north
edge, with the egress pins on either side of them.

Every port that switches has one port buffer at the top, the capture ports
included, because sign-off requires a buffer or pad at each. The capture
port buffers stand in the strip under the partitions, under their pins. The
flow repairs no hold on the capture ports, since the top's constraints time
them against the capture flops inside the partition's timing view.
``make capture-hold`` reads their worst hold at each corner on the placed
and the routed top into ``build/reports/capture_hold.txt``, and
``make reports`` runs it too.

.. list-table:: Worst hold of the capture ports, functional mode, run 19
   :header-rows: 1

   * - Layout
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - placed, wires estimated from placement
     - +56.4
     - +42.3
     - +30.4
   * - routed, extracted
     - +78.3
     - +61.6
     - +46.3

Resets
======

Every reset is active low, asserted asynchronously and released through a
two-flop synchronizer in each domain that it enters. The logic behind a
synchronizer leaves reset at the third edge of its own clock after the
release. The clocks must run while a reset is held, and a reset must stay low
for at least 16 ``cclk`` cycles (8 ``aclk`` cycles) at the nominal clock
rates. ``test_mode`` must be low in the functional mode, because it bypasses
the reset synchronizers.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Clears
     - Carries on
   * - ``prst_nN``
     - Partition N's pclk logic: capture and lookup pipeline, live flops and
       epochs, tick counter, record builder with its sequence number and drop
       count, status counters and setting shadows. At most one accepted
       record is lost, and queue N discards a record that it has partly
       received (``DISCARDS``). ``STATUS`` bit N reads 1 while it is held.
     - The flow table macros keep their contents, which the cleared live
       flops hide. The other pipes, the queues and the AXI port.
   * - ``crst_n``
     - The top's ``cclk`` logic: queues and their contents, token counts,
       round-robin pointer, assembly with its IP ID and sequence counters,
       egress stage, ``REPORTS`` and ``DISCARDS``, and each partition's FIFO
       read side. ``egr_valid`` falls at the first ``cclk`` edge, so a
       report in flight ends without its eop beat. Records in the FIFOs are
       lost.
     - Flow tables, pipe counters, registers, ``aclk``, ``aclk_phase`` and
       the AXI port.
   * - ``s_axil_aresetn``
     - The register file, to its reset values. The AXI valid and ready
       outputs fall at once, and a transfer in progress ends without a
       response. ``cfg_valid`` to every partition falls at once and rises
       at ``aclk`` edge 3 after the release, and the partitions reload the
       reset values.
     - ``cclk`` logic and the pipes. A report already granted is completed
       with the header that it took after its grant. The last grant is at
       the first ``aclk`` edge after the assertion, with the header from
       before the reset, and with ``CTRL.enable`` cleared no later report is
       granted.

The ``aclk`` divider is held, with ``aclk`` stopped, only while ``crst_n``
and ``s_axil_aresetn`` are both low. ``aclk`` has its last edge at most seven
``cclk`` edges after both are low, and its first edge after the hold at most
five ``cclk`` edges after either is released. It runs on through either
alone, and the neighbours realign to ``aclk_phase`` after both have been low.

The six resets may be released in any order, and each alone may be asserted
at any time in traffic with the effects above. At power-up they are held
together and released in the order that the testbench uses:

#. ``crst_n``, then ``s_axil_aresetn`` a few ``cclk`` cycles later.
#. The registers are programmed (template, token rates and depths, filter
   settings, start values) and ``CTRL.enable`` is set, while the pipes are
   still held.
#. ``prst_n0`` to ``prst_n3``, in any order. Each partition loads its
   settings at its own release.

The first transfer on each interface after each release is given in the
specification's section Resets, and the exact records lost to a pipe reset in
the interface description's section Records lost to a pipe reset.

Test mode and scan
==================

In the shift mode ``test_mode`` and ``scan_en`` are both 1 and the tester
drives one shift clock (``tclk``, 200 MHz, 5 ns) on all five clock ports,
``pclk0`` to ``pclk3`` and ``cclk``. The ``aclk`` clock gate passes every
edge while ``test_mode`` is 1, and every other clock gate is enabled by
``scan_en``. The reset synchronizers are not scanned and are bypassed by the
reset ports, so the tester holds all six resets high. ``scan_in`` and
``scan_out`` have 1.5 ns of the 5 ns period in and out, counted from the mean
``cclk`` arrival.

Each instance has 16 chains, ``scan_in[K]`` to ``scan_out[K]``, and every
flop except the reset synchronizers' is on one. A change of clock tree within
a chain always passes a lockup latch (``DLLx1_ASAP7_75t_R``), and no chain
ends on the first stage of a synchronizer.

.. list-table::
   :header-rows: 1

   * - Segment of chain K, in shift order
     - Clock
     - Flops
   * - top, ``aclk`` flops
     - ``cclk`` pin, through the ``aclk`` gate
     - 93
   * - lockup latch
     - ``cclk``
     -
   * - top, ``cclk`` flops
     - ``cclk``
     - 370 or 371
   * - lockup latch beside the partition's scan pin, then an AND gate on
       ``scan_en``
     - ``cclk``
     -
   * - partition K/4, chain K mod 4, ``cclk`` flops
     - ``cclk``
     - 71
   * - lockup latch
     - ``cclk``
     -
   * - partition K/4, chain K mod 4, pclk flops
     - ``pclk(K/4)``
     - 2,267 or 2,268
   * - lockup latch, then ``scan_out[K]``
     - ``pclk(K/4)``
     -

A chain is 2,801 to 2,803 flops long (2,338 or 2,339 inside the partition)
with four lockup latches, so a load takes 2,803 shift cycles, 14.0 us at
200 MHz. ``scan_out[K]`` is launched by the falling edge of the partition's
clock through the last latch, which is open while that clock is low. In the
functional mode ``scan_out`` is cut from timing, since only the tester reads
it.

The chains are stitched by the layout and exist only in the routed netlists
(``scan_chains.txt`` of each level lists them by clock). ``make scan-shift``
shifts a pattern through every chain of both levels' routed netlists with the
simulator. All 4 partition chains and all 16 top chains passed on the
layouts of run 19. The shift mode's timing is signed off at SS, TT and FF
with the functional mode. In run 19 sign-off gives the top's worst shift
setup as +210.6 ps, at ``scan_out[8]`` at SS, and its hold as +24.6, +16.1
and +7.9 ps at SS, TT and FF.

The flow's constraints leave out both the scan outputs (a false path) and
the capture ports' hold (``set_false_path -hold``), and in the shift mode
sign-off judges the capture ports' hold against the partition's view at the
top's mean ``tclk`` arrival. Release 1.2's top therefore repairs both under
the shift mode's sign-off constraints on the routed layout (stage
``6_2_shift``, ``flow/towhee_ptg/shift_eco.tcl``): buffers on a scan
output's path that keeps under 60 ps take ``BUFx6f``, and a capture port's
port buffer under 8 ps of hold takes the next slower delay cell
(``HB1xp67``, ``HB2xp67``, ``HB3xp67``), with every other cell locked and
only the changed nets routed again. The stage stops if a scan output keeps
under 30 ps once routed. In run 19 it took the worst scan output from
-69.0 ps to +108.0 ps on the extracted wires, and the port buffers of 2,463
capture ports one delay cell slower, 1,444 of them a second. Sign-off of run
19 gives the top's shift hold as +24.6, +16.1 and +7.9 ps at SS, TT and FF,
the capture ports' +34.0, +18.5 and +7.9 ps. No ATPG pattern set or fault
coverage figure is produced here.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V, with no power
domain, switch or retention.

The partition has M1 and M2 rails on every row and M5 straps, 0.12 um wide
at a pitch of 5.4 um, which are its supply pins. Its table macros join the M5
straps from their M4 pins. The top has the same rails and M5 straps, M6
straps every 10.8 um, M7 every 21.6 um, M8 every 10.8 um and M9 every
43.2 um, each M8 and M9 strap 1.6 um wide. The M9 straps are the top's
supply pins. Over each partition the top has its own stack down to the
partition's M5 pins: an M8 strap pair every 6.0 um, an M7 pair over every M5
pin pair and M6 straps every 10.8 um, with a pair across the middle of the
pins. Each queue macro has an M5 and an M7 pair over the middle of its M4
supply pins.

Static IR drop is limited to 2.5% per rail for the block. Because the drops
of the two levels add, the limit is shared as 1.0% inside each partition and
1.5% at the top, which is 7.0 mV and 10.5 mV at 0.7 V. Sign-off feeds the
partition over its M5 pins and the top over its M9 pins as ideal sources. The
chip must therefore bring both rails to every M9 strap with its own drop
outside these figures.

.. list-table:: Static IR drop at 1.0625 GHz, run 19
   :header-rows: 1

   * - Level
     - ``VDD``
     - ``VSS``
     - Limit
   * - ``ptg_pipe``
     - 0.31% (2.15 mV)
     - 0.33% (2.30 mV)
     - 1.0%
   * - ``towhee_ptg``, own grid
     - 0.86% (6.02 mV)
     - 0.75% (5.24 mV)
     - 1.5%

The worst drops of the two levels added give at most 1.19% (0.33% + 0.86%),
and at 1.125 GHz 1.26% (0.35% + 0.91%), against the block's 2.5%.

Power comes from sign-off's analysis of the testbench's sustained workload
run (``test=workload``, all four pipes at full rate, 6.1 us) on the routed
netlists at TT, mode ``func``. The activity comes from a simulation without
cell delays, so glitch power is left out. The macros' power is only what their
typical-only Liberty models and the specification's fixed figures for IR
analysis (2.5 mW a queue macro, 1.2 mW a table macro) give, so every figure
that includes them is an estimate.

.. list-table:: Power at TT on the workload run, release 1.2.1 (run 19), both grades
   :header-rows: 1

   * - Part
     - 1.0625 GHz (mW)
     - 1.125 GHz (mW)
   * - one partition, standard cells
     - 13.55
     - 14.36
   * - one partition, two table macros (estimate)
     - 14.09
     - 14.93
   * - one partition
     - 27.64
     - 29.29
   * - top, own standard cells
     - 8.19
     - 8.68
   * - top, eight queue macros (estimate, Liberty and the fixed figures)
     - 44.06
     - 46.63
   * - four partitions
     - 110.57
     - 117.16
   * - whole block
     - 162.81
     - 172.47

The top's own power is held under its limits once the routed top's logic
cells and registers with setup slack to spare take a higher threshold
voltage (stage ``6_3_power``, ``flow/towhee_ptg/power.tcl``). The
capture ports' slower port buffers of the shift-mode ECO switch with the
capture data and take back part of that.

Open items
==========

Both levels end in SIGNOFF PASS at both grades with an empty pending list
(run 19). The items below
are open for the chip team, each with what stands in for it.

.. list-table::
   :header-rows: 1

   * - Item
     - Best figure and cause
     - Stand-in
   * - Size against the customer's estimate of about 117,000 cells
     - 140,095 cells placed and 157,568 routed for the block (run 20). The
       top's placed netlist adds port, repair and long-wire buffers to its
       22,391 synthesized cells, and routing adds trees and hold buffers.
     - None. No function was cut or padded.
   * - Macro models
     - The queue and table macros have typical views only, and no drawn
       layout in the PDK.
     - Their timing takes twice the derate at SS and FF, and their power is
       a fixed figure for IR analysis. Every figure through them is an
       estimate, and their GDS cells are empty.
   * - Surviving mutant on ``aclk_gen``'s start flag
     - Sets the flag one cycle early.
     - ``make mutant-proof`` proves it equal to the RTL at every output.
   * - Surviving mutant on the record FIFO's ``peer_reset_last``
     - Held at 0, it drops the cycle for which the FIFO's read side keeps
       following the write count after the pipe's reset flag falls. That
       cycle guards against a count clear that reaches the read side a cycle
       after the flag, which two-edge synchronizers never give, so the
       sign-off bench cannot reach it.
     - ``make settle`` runs the testbench with synchronizers that settle an
       edge late, and its run test=reset_overlap fails on a copy patched with
       the mutant for every seed.
   * - First write after the AXI reset with a late release
     - The AW and W ready register toggles while the valids wait in reset, so
       a write is accepted at ``aclk`` edge 5 instead of 4 when the reset
       synchronizer takes the release at its third edge.
     - None needed for AXI, which allows the delay. The specification states
       it under Crossings.
   * - DRC coverage
     - On the layouts of run 19, sign-off's deck ran on 36 of the
       partition's 126 windows and on 221 of the top's 1,102 windows, each
       at both grades with the same draw, and found no violation. The rest
       of each die was not checked on these layouts. Markers in rules that
       stock blocks break too (12 rules in the partition, 18 at the top) are
       not judged.
     - None beyond the further draws.
   * - Tree means under the insertion figures
     - The port registers' means lie 36.6 to 68.6 ps under the 595 and
       420 ps figures at SS, while the latest sink lies 6.5 ps under its cap
       (``pclk0``, 588.5 ps, run 19).
     - ``make interface-clocks``: every interface closes with the
       neighbours' trees at their figures at both grades and every corner
       (least setup +21.0 ps, ``egr_ready`` at 1.125 GHz; least hold
       +16.7 ps, AXI outputs at FF; run 20).
   * - Test patterns
     - No ATPG pattern set or fault coverage is produced.
     - ``make scan-shift`` shifts every chain of both routed netlists.
   * - Chip-level supply drop
     - Sign-off feeds each level from ideal sources at its pins.
     - The chip's own drop to the M9 straps must stay outside the 2.5%.
