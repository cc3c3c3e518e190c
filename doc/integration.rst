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

Outlines and pins
=================

Both levels are hard blocks with all their pins on M5, placed R0. Release
1.1 keeps the partition of release 1.0.1 and lays out only the top again.
The partition's figures come from the routed layouts of run 10 (release
1.0.1, commit bc9d7c6), and the top's from those of run 12 (trial 10), which
run 13 repeats.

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
85% of the area of the settings and status registers of pipes 1 and 2 over
their partitions, while those of pipes 0 and 3 lie mostly beside the AXI
logic (31% and 0% over their partitions).

``make reports`` measures these regions on the placed and the routed top and
writes them to ``build/reports/bands.txt``. In run 12 (trial 10), routed,
888 wires cross the vertical cut over ``u_queue1.u_ram_lo`` (x = 244.2 um) on
48.0% of the 1,850 horizontal tracks that the macro leaves on M2, M4 and M6.
The busiest cut of the queue band (x = 283.4 um, in the gap) holds 2,026
wires on 35.1% of its tracks, and 718 nets cross the pin strip's south edge
on no more than 2.5% of the M3, M5 and M7 tracks. The 392 port buffers of the
north pins stand 11.8 um from their pins on average and 87.2 um at most, and
the 2,568 in the strip under the partitions stand 1.6 um from theirs.

.. list-table:: Standard-cell utilization of the top's regions, run 12 (trial 10)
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
     - 1,325
     - 165.5
     - 6.2%
     - 6.9%
   * - queue band, from the partitions to the pin strip
     - 88.56 to 181.20
     - 36,488.2
     - 29,982
     - 4,680.7
     - 12.2%
     - 12.8%
   * - gap between queue pairs 1 and 2 (x = 254.75 to 315.79 um), in the
       queue band
     - 88.56 to 181.20
     - 5,519.3
     - 16,257
     - 2,677.5
     - 47.4%
     - 48.5%
   * - strip under the partitions
     - 1.08 to 4.32
     - 613.3
     - 2,578
     - 151.6
     - 24.6%
     - 24.7%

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
     - 10
     - 25,408
     - 27,583
     - 30,184
   * - ``towhee_ptg``, own cells
     - 12 (trial 10)
     - 22,278
     - 29,706
     - 33,885
   * - block, top and four partitions
     - 10 and 12 (trial 10)
     - 123,910
     - 140,038
     - 154,621

The placer keeps none of its own repair at the top. Design repair for slew
and wire length and then setup repair run at placement instead, and the top
places 29,706 cells against the specification's limit of 30,000 (36,945 in
release 1.0.1). Release 1.2's top, laid out at 888 ps, takes the setup
repair's own buffers out again where their paths keep more than 200 ps
(``place_buffer_recovery_slack`` in ``flow/towhee_ptg/settings.tcl``) and
places 28,544 cells (run 17). ``make added-cells`` counts the cells that each stage of the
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
``pclkN_launch`` clocks carry their source latency as numbers (499.6 ps
early and 575.9 ps late for ``pclk0_launch`` at SS in run 12, trial 10).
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
connection dropped, and fast figures no faster than slow). Below, the
partition's column is from the layouts of run 10 and the top's from those of
run 12 (trial 10).

.. list-table::
   :header-rows: 1

   * - View
     - Read by
     - ``ptg_pipe``
     - ``towhee_ptg``
   * - GDS
     - KLayout
     - top cell ``ptg_pipe``, 133.326 x 84.240 um equal to the LEF, 196 cells
     - top cell ``towhee_ptg``, 570.024 x 186.600 um equal to the LEF, 281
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
       ``pclk``. ``cclk`` to ``rec_valid`` 195.2 / 126.6 / 85.9 ps, setup of
       ``rec_ready`` 275.1 / 196.6 / 150.8 ps at SS / TT / FF.
     - pins equal to the LEF and netlist at each corner, clocks ``cclk`` and
       ``pclk0`` to ``pclk3``. ``cclk`` to ``egr_valid`` 157.0 / 99.8 /
       65.4 ps, setup of ``egr_ready`` 174.4 / 120.5 / 92.5 ps.
   * - SPEF
     - OpenSTA, with the level's netlist
     - 31,120 nets in the file, every driven net with a load annotated
     - 39,286 nets in the file, every driven net with a load annotated
   * - SDC
     - OpenSTA, with the netlist, models and SPEF
     - no unmatched object. ``func`` worst setup / hold 78.8 / 21.8 ps at SS,
       hold 2.6 ps at FF. ``shift`` hold 13.5 ps at FF.
     - no unmatched object. ``func`` worst setup / hold 44.0 / 20.5 ps at
       SS, hold 5.3 ps at FF. ``shift`` hold 11.8 ps at FF.
   * - netlist with supplies
     - OpenROAD
     - 32,141 instances, each joined to ``VDD`` and ``VSS``
     - 42,777 instances, each joined to ``VDD`` and ``VSS``

The slacks of the readback come from OpenSTA on the views and are a record of
what was read. The figures of record are sign-off's. A driven net without a
load has no wire and is counted but not judged (499 in the partition, the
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
shows it failing on such inputs. In the tables below the partition's rows
come from the layouts of run 10 and the top's from those of run 12
(trial 10).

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
     - 2,159
     - 143.50
     - 30,184
     - 5,250.56
     - 2.73%
     - under 8%
     - PASS
   * - ``towhee_ptg``
     - 3,643
     - 239.96
     - 33,885
     - 4,997.81
     - 4.80%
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
     - 514.6
     - 532.3
     - 548.3
     - 33.7
     - 595
     - PASS
   * - ``ptg_pipe``
     - ``pclk``
     - TT
     - 9,079
     - 360.6
     - 372.3
     - 384.2
     - 23.6
     - 595
     - PASS
   * - ``ptg_pipe``
     - ``pclk``
     - FF
     - 9,079
     - 271.9
     - 281.7
     - 291.8
     - 19.9
     - 595
     - PASS
   * - ``ptg_pipe``
     - ``cclk``
     - SS
     - 290
     - 281.4
     - 290.9
     - 295.6
     - 14.2
     - 595
     - PASS
   * - ``ptg_pipe``
     - ``cclk``
     - TT
     - 290
     - 198.6
     - 205.7
     - 207.7
     - 9.1
     - 595
     - PASS
   * - ``ptg_pipe``
     - ``cclk``
     - FF
     - 290
     - 151.3
     - 157.3
     - 159.4
     - 8.1
     - 595
     - PASS
   * - ``towhee_ptg``
     - ``cclk``
     - SS
     - 5,957
     - 532.3
     - 567.7
     - 585.3
     - 53.0
     - 595
     - PASS
   * - ``towhee_ptg``
     - ``cclk``
     - TT
     - 5,957
     - 371.1
     - 395.4
     - 409.6
     - 38.5
     - 595
     - PASS
   * - ``towhee_ptg``
     - ``cclk``
     - FF
     - 5,957
     - 280.1
     - 299.1
     - 311.3
     - 31.2
     - 595
     - PASS
   * - ``towhee_ptg``
     - ``aclk``
     - SS
     - 1,506
     - 364.6
     - 379.1
     - 392.2
     - 27.6
     - 420
     - PASS
   * - ``towhee_ptg``
     - ``aclk``
     - TT
     - 1,506
     - 253.0
     - 263.7
     - 276.5
     - 23.5
     - 420
     - PASS
   * - ``towhee_ptg``
     - ``aclk``
     - FF
     - 1,506
     - 190.4
     - 199.5
     - 213.8
     - 23.4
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
     - 544.3
     - 562.0
     - 578.0
     - 33.7
     - 595
     - PASS
   * - ``pclk0``
     - TT
     - 9,079
     - 381.1
     - 392.8
     - 404.7
     - 23.6
     - 595
     - PASS
   * - ``pclk0``
     - FF
     - 9,079
     - 287.4
     - 297.2
     - 307.3
     - 19.9
     - 595
     - PASS
   * - ``pclk1``
     - SS
     - 9,079
     - 544.3
     - 562.0
     - 578.0
     - 33.7
     - 595
     - PASS
   * - ``pclk1``
     - TT
     - 9,079
     - 381.1
     - 392.8
     - 404.7
     - 23.6
     - 595
     - PASS
   * - ``pclk1``
     - FF
     - 9,079
     - 287.4
     - 297.2
     - 307.3
     - 19.9
     - 595
     - PASS
   * - ``pclk2``
     - SS
     - 9,079
     - 544.3
     - 562.0
     - 578.0
     - 33.7
     - 595
     - PASS
   * - ``pclk2``
     - TT
     - 9,079
     - 381.1
     - 392.8
     - 404.7
     - 23.6
     - 595
     - PASS
   * - ``pclk2``
     - FF
     - 9,079
     - 287.4
     - 297.2
     - 307.3
     - 19.9
     - 595
     - PASS
   * - ``pclk3``
     - SS
     - 9,079
     - 544.3
     - 562.0
     - 578.0
     - 33.7
     - 595
     - PASS
   * - ``pclk3``
     - TT
     - 9,079
     - 381.1
     - 392.8
     - 404.7
     - 23.6
     - 595
     - PASS
   * - ``pclk3``
     - FF
     - 9,079
     - 287.4
     - 297.2
     - 307.3
     - 19.9
     - 595
     - PASS
   * - ``cclk``
     - SS
     - 7,117
     - 532.3
     - 566.1
     - 585.3
     - 53.0
     - 595
     - PASS
   * - ``cclk``
     - TT
     - 7,117
     - 371.1
     - 395.3
     - 409.6
     - 38.5
     - 595
     - PASS
   * - ``cclk``
     - FF
     - 7,117
     - 280.1
     - 299.5
     - 311.3
     - 31.2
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
     - 29.7
     - 20.5
     - 15.5
   * - ``u_pipe1/pclk``
     - ``pclk1``
     - 29.7
     - 20.5
     - 15.5
   * - ``u_pipe2/pclk``
     - ``pclk2``
     - 29.7
     - 20.5
     - 15.5
   * - ``u_pipe3/pclk``
     - ``pclk3``
     - 29.7
     - 20.5
     - 15.5
   * - ``u_pipe0/cclk``
     - ``cclk``
     - 268.2
     - 190.2
     - 145.8
   * - ``u_pipe1/cclk``
     - ``cclk``
     - 267.1
     - 189.1
     - 144.7
   * - ``u_pipe2/cclk``
     - ``cclk``
     - 266.8
     - 188.8
     - 144.3
   * - ``u_pipe3/cclk``
     - ``cclk``
     - 265.9
     - 187.9
     - 143.4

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
below come from the top's layouts of run 12 (trial 10) with the partition's
of run 10. Insertion is the nominal arrival from the block's clock pin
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
reference register and the port registers (26.1 ps at SS, 17.5 ps at TT,
13.0 ps at FF) that a neighbour's tree does not get. The target fails when a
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
     - 539.5
     - 595.0
     - 55.5
     - +248.1 / +204.0
     - +57.7 / +120.8
   * - SS
     - 1
     - 539.5
     - 595.0
     - 55.5
     - +248.2 / +204.1
     - +57.5 / +120.6
   * - SS
     - 2
     - 539.5
     - 595.0
     - 55.5
     - +248.2 / +204.1
     - +57.6 / +120.7
   * - SS
     - 3
     - 539.5
     - 595.0
     - 55.5
     - +239.0 / +194.8
     - +60.7 / +123.8
   * - TT
     - 0
     - 377.4
     - 416.2
     - 38.8
     - +346.6 / +315.8
     - +44.4 / +86.3
   * - TT
     - 1
     - 377.4
     - 416.2
     - 38.8
     - +346.7 / +315.9
     - +44.2 / +86.1
   * - TT
     - 2
     - 377.4
     - 416.2
     - 38.8
     - +346.7 / +315.9
     - +44.4 / +86.3
   * - TT
     - 3
     - 377.4
     - 416.2
     - 38.8
     - +341.7 / +310.9
     - +43.7 / +85.6
   * - FF
     - 0
     - 285.3
     - 314.7
     - 29.4
     - +398.7 / +376.6
     - +32.8 / +63.2
   * - FF
     - 1
     - 285.4
     - 314.7
     - 29.4
     - +398.8 / +376.7
     - +32.8 / +63.2
   * - FF
     - 2
     - 285.3
     - 314.7
     - 29.4
     - +398.8 / +376.7
     - +32.8 / +63.2
   * - FF
     - 3
     - 285.3
     - 314.7
     - 29.4
     - +396.0 / +373.9
     - +32.4 / +62.8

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
     - 553.1
     - 595.0
     - 41.9
     - +45.3 / +16.4
     - +59.7 / +107.7
     - +229.7 / +258.6
     - +108.0 / +60.0
   * - TT
     - 387.8
     - 417.2
     - 29.4
     - +180.4 / +157.8
     - +36.7 / +69.8
     - +313.2 / +335.9
     - +71.2 / +38.0
   * - FF
     - 295.4
     - 317.8
     - 22.4
     - +253.1 / +234.5
     - +22.7 / +49.4
     - +353.4 / +372.0
     - +49.6 / +22.9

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
     - 371.2
     - 420.0
     - 48.8
     - +103.7 / +33.9
     - +56.4 / +86.8
     - +394.8 / +438.5
     - +150.3 / +93.8
   * - TT
     - 256.9
     - 290.7
     - 33.8
     - +328.1 / +281.9
     - +37.6 / +57.5
     - +575.7 / +604.3
     - +96.7 / +59.3
   * - FF
     - 192.9
     - 218.3
     - 25.4
     - +444.8 / +412.5
     - +26.6 / +40.5
     - +676.2 / +695.5
     - +66.4 / +39.4

Every interface closes with its neighbour at the figure, and the least
margin is 16.4 ps on the egress input setup (``egr_ready``) at SS. The trees
should not be trimmed to the figures. The means lie 42 to 56 ps under them at
SS, but the latest sinks already lie within 10 to 28 ps of the 595 ps and
420 ps caps, so the skew of the trees leaves no room to raise the mean to the
figure without going over the caps. The top's trim stage pads the ``cclk``
root and the ``aclk`` gate until the latest sink is within 560 to 590 ps and
380 to 418 ps, nominal at SS, and both are inside (585.3 ps and 392.2 ps).
Moving the egress and AXI means onto their figures would take 41.9 ps more on
the ``cclk`` root and 48.8 ps more on the ``aclk`` gate, which puts the
latest sinks near 627 ps and 441 ps. The gaps are therefore left in place
and are covered by the slack above.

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

.. list-table:: Worst hold of the capture ports, run 12 (trial 10)
   :header-rows: 1

   * - Layout
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - placed, wires estimated from placement
     - +58.4
     - +40.7
     - +31.8
   * - routed, extracted
     - +53.8
     - +39.3
     - +30.4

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
       with the header that it took at its grant. With ``CTRL.enable``
       cleared no new report is granted.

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
layouts of run 12 (trial 10), whose partition is that of run 10. The shift
mode's timing is signed off at SS, TT and FF with the functional mode.

In run 13 sign-off gives the top's worst shift
slacks as +2,086 ps of setup between registers and +110.4 ps at ``scan_out``
at SS, and hold +20.2, +11.5 and +4.5 ps at SS, TT and FF.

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
under 30 ps once routed. In run 17 it took the worst scan output from
-108.8 ps to +160.1 ps on the extracted wires, and 2,253 capture ports'
buffers to ``HB2xp67``, 331 of them on to ``HB3xp67``. Sign-off of run 18
gives the top's shift hold as +28.5, +16.6 and +6.7 ps at SS, TT and FF, the
capture ports' +43.9, +24.4 and +9.7 ps. No ATPG pattern set or fault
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

.. list-table:: Static IR drop, partition from run 10, top from run 13
   :header-rows: 1

   * - Level
     - ``VDD``
     - ``VSS``
     - Limit
   * - ``ptg_pipe``
     - 0.31% (2.15 mV)
     - 0.34% (2.41 mV)
     - 1.0%
   * - ``towhee_ptg``, own grid
     - 0.85% (5.94 mV)
     - 0.75% (5.26 mV)
     - 1.5%

The worst drops of the two levels added give at most 1.19% (0.34% + 0.85%),
against the block's 2.5%.

Power comes from sign-off's analysis of the testbench's sustained workload
run (``test=workload``, all four pipes at full rate, 6.1 us) on the routed
netlists at TT, mode ``func``. The activity comes from a simulation without
cell delays, so glitch power is left out. The macros' power is only what their
typical-only Liberty models and the specification's fixed figures for IR
analysis (2.5 mW a queue macro, 1.2 mW a table macro) give, so every figure
that includes them is an estimate.

.. list-table:: Power at TT on the workload run, partition from run 10, top from run 13
   :header-rows: 1

   * - Part
     - Power (mW)
   * - one partition, standard cells
     - 13.18
   * - one partition, two table macros (estimate)
     - 14.09
   * - one partition
     - 27.27
   * - top, own standard cells
     - 8.10
   * - top, eight queue macros (estimate)
     - 44.07
   * - four partitions
     - 109.08
   * - whole block
     - 161.24

.. list-table:: Power at TT on the workload run, release 1.2 (run 18), both grades
   :header-rows: 1

   * - Part
     - 1.0625 GHz (mW)
     - 1.125 GHz (mW)
   * - one partition
     - 27.27
     - 28.90
   * - top, own standard cells
     - 8.21
     - 8.70
   * - top, eight queue macros (estimate, Liberty and the fixed figures)
     - 44.06
     - 46.64
   * - four partitions
     - 109.08
     - 115.58
   * - whole block
     - 161.35
     - 170.92

The top's own power fell from 8.233 and 8.72 mW (run 16) once the routed
top's logic cells and registers with setup slack to spare took a higher
threshold voltage (stage ``6_3_power``, ``flow/towhee_ptg/power.tcl``). The
capture ports' slower port buffers of the shift-mode ECO switch with the
capture data and take back part of that.

Open items
==========

Both levels end in SIGNOFF PASS with an empty pending list (run 13). The items below
are open for the chip team, each with what stands in for it.

.. list-table::
   :header-rows: 1

   * - Item
     - Best figure and cause
     - Stand-in
   * - Size against the customer's estimate of about 117,000 cells
     - 140,038 cells placed and 154,621 routed for the block (partition from
       run 10, top from run 12, trial 10). The top's placed netlist adds
       port, repair and long-wire buffers to its 22,278 synthesized cells,
       and routing adds trees and hold buffers.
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
     - Sign-off's deck ran on 36 of the partition's 126 windows in each of
       three draws (run 09's, which run 10 drew again, and seeds 2 and 3 on
       run 09's build, in Run 09: release 1.0, section Further DRC windows),
       and all passed. The top's deck ran on 221 of its 1,102 windows in
       run 13, and all passed. The draws' overlap was not measured. Markers
       in rules that stock blocks break too (up to 11 in the partition, 18
       at the top) are not judged.
     - None beyond the further draws.
   * - Tree means under the insertion figures
     - The port registers' means lie 42 to 56 ps under the 595 and 420 ps
       figures at SS, while the latest sinks lie 10 to 28 ps under the caps
       (run 12, trial 10).
     - ``make interface-clocks``: every interface closes with the
       neighbours' trees at their figures (least +16.4 ps).
   * - Test patterns
     - No ATPG pattern set or fault coverage is produced.
     - ``make scan-shift`` shifts every chain of both routed netlists.
   * - Chip-level supply drop
     - Sign-off feeds each level from ideal sources at its pins.
     - The chip's own drop to the M9 straps must stay outside the 2.5%.
